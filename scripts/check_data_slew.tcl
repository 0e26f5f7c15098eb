proc stop {text} {
  puts "DATA SLEW CHECK FAIL: $text"
  exit 2
}

# INPUTS
foreach name {CHECK_DB CHECK_SDC CHECK_LIBS CHECK_CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
foreach file [concat $::env(CHECK_DB) $::env(CHECK_SDC) $::env(CHECK_LIBS)] {
  if {![file readable $file]} {
    stop "$file cannot be read"
  }
}
set corner $::env(CHECK_CORNER)
set bar 130.0
if {[info exists ::env(CHECK_SLEW_BAR_PS)] && $::env(CHECK_SLEW_BAR_PS) ne ""} {
  set bar $::env(CHECK_SLEW_BAR_PS)
}
if {![string is double -strict $bar] || $bar <= 0} {
  stop "CHECK_SLEW_BAR_PS is '$bar', not a time in ps"
}
set listed 10

# DESIGN AT ONE CORNER
# As in sign-off, the constraints come before the parasitics, whose reduced
# models a later set_load would not reach.
suppress_message STA 1212
if {[catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_db $::env(CHECK_DB)
  set ::clock_tree_built 1
  foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
  }
} message]} {
  stop $message
}
set design [[ord::get_db_block] getName]
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off writes its SPEF with the divider | for a database that it has
# flattened, so each SPEF is read with its own divider. An entry that names
# nothing in the database means the two do not belong together.
set estimated 0
set spef_misses 0
if {[info exists ::env(CHECK_SPEF)] && [string trim $::env(CHECK_SPEF)] ne ""} {
  set spef $::env(CHECK_SPEF)
  if {![file readable $spef] || [catch {exec grep -m1 {^\*DIVIDER} $spef} header]} {
    stop "$spef cannot be read"
  }
  sta::set_path_divider [lindex $header 1]
  sta::redirect_string_begin
  set failed [catch {read_spef $spef} message]
  set text [sta::redirect_string_end]
  sta::set_path_divider /
  if {$failed} {
    stop $message
  }
  set spef_misses [regexp -all -line {^\[WARNING STA-16(48|50)\]} $text]
  set parasitics "extracted ([file tail $spef])"
} elseif {[info exists ::env(CHECK_ESTIMATE)] && $::env(CHECK_ESTIMATE) eq "1"} {
  if {![info exists ::env(CHECK_SET_RC)] || [catch {source $::env(CHECK_SET_RC)} message]} {
    stop "an estimate was asked for, and there is no wire RC to estimate with"
  }
  estimate_parasitics -placement
  set estimated 1
  set parasitics "ESTIMATED FROM PLACEMENT, NOT EXTRACTED"
} else {
  stop "CHECK_SPEF is not set, and no estimate was asked for (CHECK_ESTIMATE=1)"
}

set scale [expr {[sta::unit_scale time] / 1e-12}]

# DRIVERS AND LOADS
# Loads are the far ends of each driver's wire arcs in the timing graph, so a
# net is seen whole however the hierarchy splits its name.
proc loads {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "wire"} {
        lappend found [[$edge to] pin]
      }
    }
    $edges finish
  }
  return [lsort -unique $found]
}

set drivers {}
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_driver]} {
    lappend drivers $pin
  }
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[$pin is_driver]} {
    lappend drivers $pin
  }
}

# Tie cells have no arc, so their nets never switch and carry no transition.
proc tied {pin} {
  if {[$pin is_top_level_port]} {
    return 0
  }
  set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
  expr {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}}
}

proc slew {pin} {
  global scale
  if {[catch {get_property $pin slew_max} value] || ![string is double -strict $value]} {
    return ""
  }
  expr {$value * $scale}
}

# ANNOTATION
# The report lists each driver without parasitics, and under a partly
# annotated driver the loads that miss. Either leaves its net without a
# computed transition.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set bare {}
set counts {}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pins [get_pins -quiet $name]
    foreach port [get_ports -quiet $name] {
      lappend pins [sta::get_port_pin $port]
    }
    if {[llength $pins] != 1} {
      stop "the annotation report names $name, which is not one pin"
    }
    dict set bare [lindex $pins 0] 1
  } elseif {[regexp {^  \S+$} $line] || [string trim $line] eq ""} {
    continue
  } else {
    stop "unread line from the annotation report: $line"
  }
}
if {[dict size $counts] != 2} {
  stop "the annotation report cannot be read"
}

# TRANSITIONS BY NET
# Each net takes the worst of rise and fall at its driver and every load.
set data {}
set clocks {}
set marked {clock 0 data 0}
set tie_nets 0
set unloaded 0
set unannotated {}
set uncomputed {}
foreach driver $drivers {
  set sinks [loads $driver]
  if {![llength $sinks]} {
    incr unloaded
    continue
  }
  if {[tied $driver]} {
    incr tie_nets
    continue
  }
  set name [get_full_name $driver]
  if {[dict exists $bare $driver]} {
    lappend unannotated $name
  }
  set worst ""
  set worst_pin ""
  foreach pin [concat [list $driver] $sinks] {
    set value [slew $pin]
    if {$value eq "" || $value <= 0.0} {
      lappend uncomputed [get_full_name $pin]
      continue
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst eq ""} {
    continue
  }
  set net [$driver net]
  set net_name [expr {$net eq "NULL" ? $name : [get_full_name $net]}]
  set record [list $worst $net_name $name $worst_pin]
  if {[sta::is_clock $driver]} {
    lappend clocks $record
  } else {
    lappend data $record
  }
  set db_pin [expr {[$driver is_top_level_port] ? [sta::sta_to_db_port [$driver port]] : [sta::sta_to_db_pin $driver]}]
  if {$db_pin ne "NULL" && [$db_pin getNet] ne "NULL" && [[$db_pin getNet] getSigType] eq "CLOCK"} {
    dict incr marked [expr {[sta::is_clock $driver] ? "clock" : "data"}]
  }
}
set data [lsort -real -decreasing -index 0 $data]
set clocks [lsort -real -decreasing -index 0 $clocks]

# FIGURES
set rows {}
set faults 0
proc row {figure value bar verdict} {
  global rows faults
  if {$verdict eq "FAIL"} {
    incr faults
  }
  lappend rows [list $figure $value $bar $verdict]
}

set over 0
foreach record $data {
  if {[lindex $record 0] > $bar} {
    incr over
  }
}
if {[llength $data]} {
  set worst_data [lindex $data 0 0]
  row "worst data-net transition (ps)" [format %.1f $worst_data] [format %.1f $bar] \
    [expr {$worst_data <= $bar ? "pass" : "FAIL"}]
} else {
  row "worst data-net transition (ps)" "none" [format %.1f $bar] FAIL
}
row "data nets over the bar" $over 0 [expr {$over ? "FAIL" : "pass"}]
row "loaded nets without parasitics" [llength $unannotated] 0 [expr {[llength $unannotated] ? "FAIL" : "pass"}]
row "SPEF entries not in the database" $spef_misses 0 [expr {$spef_misses ? "FAIL" : "pass"}]
row "pins without a transition" [llength $uncomputed] 0 [expr {[llength $uncomputed] ? "FAIL" : "pass"}]
if {[llength $clocks]} {
  row "worst clock-net transition (ps)" [format %.1f [lindex $clocks 0 0]] "reference" -
} else {
  row "clock nets found" 0 "at least one" FAIL
}

# REPORT
if {$estimated} {
  puts "WARNING: PARASITICS ESTIMATED FROM PLACEMENT, NOT EXTRACTED. THIS RESULT DOES NOT COUNT FOR SIGN-OFF."
}
puts "transitions of $design at the $corner corner, propagated clocks, parasitics $parasitics"
puts "database: $::env(CHECK_DB)"
puts "constraints: $::env(CHECK_SDC)"
puts [format "nets: %d data, %d clock, %d tied, %d drivers without load" \
  [llength $data] [llength $clocks] $tie_nets $unloaded]
puts [format "marked CLOCK in the database: %d clock nets, %d data nets" [dict get $marked clock] [dict get $marked data]]
set format "%-34s %10s %10s  %s"
puts [format $format figure value bar verdict]
foreach row $rows {
  puts [format $format {*}$row]
}

puts "worst data nets (transition in ps, net, driver, worst pin):"
foreach record [lrange $data 0 [expr {$listed - 1}]] {
  lassign $record value net driver pin
  puts [format "  %7.1f  %s  %s  %s" $value $net $driver $pin]
}
if {[llength $clocks]} {
  lassign [lindex $clocks 0] value net driver pin
  puts [format "worst clock net: %.1f ps, %s, %s, %s" $value $net $driver $pin]
}
foreach name [lrange $unannotated 0 4] {
  puts "without parasitics: $name"
}
foreach name [lrange $uncomputed 0 4] {
  puts "no transition: $name"
}
puts "data nets: every loaded net whose driver lies outside the timer's clock network, ties aside"

if {[info exists ::env(CHECK_FIGURES)] && $::env(CHECK_FIGURES) ne ""} {
  set file [open $::env(CHECK_FIGURES) w]
  puts $file [list design $design corner $corner estimated $estimated bar $bar \
    worst_data [lindex $data 0 0] over $over worst_clock [lindex $clocks 0 0]]
  close $file
}

set verdict [expr {$faults ? "FAIL" : "PASS"}]
if {$estimated} {
  append verdict " (PARASITICS ESTIMATED)"
}
puts "DATA SLEW CHECK $verdict"
exit [expr {$faults ? 1 : 0}]
