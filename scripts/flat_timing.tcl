package require json

set start [clock milliseconds]

proc stop {text} {
  puts "FLAT TIMING FAIL: $text"
  exit 2
}

# INPUTS
foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_NETLISTS FLAT_TOP FLAT_SPEF FLAT_SDC FLAT_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set tile ""
if {[info exists ::env(FLAT_TILE)]} {
  set tile [string trim $::env(FLAT_TILE)]
}
set files [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_SDC) $::env(FLAT_REPORT)]
if {$tile ne ""} {
  if {![info exists ::env(FLAT_TILE_SPEF)] || [string trim $::env(FLAT_TILE_SPEF)] eq ""} {
    stop "FLAT_TILE_SPEF is not set"
  }
  lappend files $::env(FLAT_TILE_SPEF)
}
foreach file $files {
  if {![file readable $file] || [file size $file] == 0} {
    stop "$file cannot be read"
  }
}
if {[info exists ::env(FEP_SCAN_FREE)]} {
  stop "FEP_SCAN_FREE is set, which frees scan_en in the functional constraints"
}

# MESSAGES
# Every line that a step prints must be one that we expect. The kit's Liberty
# has timing groups on output ports, which the flow and sign-off silence too.
suppress_msg 1212

# A netlist written from the database can hold taps, fillers and decaps,
# which have no Liberty view and no signal pin, so a black box is right.
set accepted {
  {^Warning 198: .* module (TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_[RLS]L? not found\. Creating black box for \S+\.$}
}
# Paths between clk and reg_clk are bounded by set_max_delay, so they need no
# common period.
lappend accepted {^Warning 1010: No common period was found between clocks (clk and reg_clk|reg_clk and clk)\.$}
# The scan enable's own constraints launch it from a virtual clock, which the
# session's set_propagated_clock on every clock names.
lappend accepted {^Warning 450: .*, virtual clock scan_clk can not be propagated\.$}
set unread {}

proc captured {step script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "$step: $message"
  }
  return $text
}

proc known {line} {
  global accepted
  foreach pattern $accepted {
    if {[regexp $pattern $line]} {
      return 1
    }
  }
  return 0
}

proc quiet {step script} {
  global unread
  foreach line [split [captured $step $script] \n] {
    if {[string trim $line] ne "" && ![known $line]} {
      lappend unread "$step: $line"
    }
  }
}

# DIVIDER
# Sign-off writes its SPEF with the divider |, because the flat names of a
# final netlist hold slashes, and OpenSTA reads such names from Verilog only
# with the slash escaped. flat_spef.awk rewrites each file to the divider /
# with every slash in a name escaped, as the netlists give it.
set spef_files [list $::env(FLAT_SPEF)]
if {$tile ne ""} {
  lappend spef_files $::env(FLAT_TILE_SPEF)
}
foreach file $spef_files {
  set channel [open $file]
  set divider ""
  while {[gets $channel line] >= 0 && ![regexp {^\*(D_NET|PORTS|NAME_MAP)} $line]} {
    regexp {^\*DIVIDER\s+(\S)$} $line -> divider
  }
  close $channel
  if {$divider ne "/"} {
    stop "$file has the divider '$divider', and the netlists are read with /"
  }
}

# LIBERTY
# The kit's clock gates carry a when condition on their falling clock arc,
# under which OpenSTA loses the gated clocks in the shift mode, and their
# registers go untimed. Sign-off reads the SEQ files with that condition
# removed, and so do we, from copies in FLAT_LIB_DIR.
set conditions 0
set libs {}
foreach lib $::env(FLAT_LIBS) {
  set channel [open $lib rb]
  if {[file extension $lib] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set count [regsub -all {(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count} {
    if {![info exists ::env(FLAT_LIB_DIR)] || $::env(FLAT_LIB_DIR) eq ""} {
      stop "FLAT_LIB_DIR is not set"
    }
    file mkdir $::env(FLAT_LIB_DIR)
    set lib [file join $::env(FLAT_LIB_DIR) [file rootname [file tail $lib]]]
    if {[file extension $lib] ne ".lib"} {
      append lib .lib
    }
    set channel [open $lib w]
    puts -nonewline $channel $text
    close $channel
    incr conditions $count
  }
  lappend libs $lib
}
if {!$conditions} {
  stop "no clock gate condition was found in the Liberty files"
}

# DESIGN
quiet "Liberty" {
  foreach lib $libs {
    read_liberty $lib
  }
}
quiet "netlists" {
  foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
  }
  link_design $top
}

# Every tile copy must be linked to the tile's netlist, never to a Liberty
# model of it.
set copies {}
if {$tile ne ""} {
  if {[llength [get_lib_cells -quiet */$tile]]} {
    stop "a Liberty view of $tile was read, so its copies would not be timed by their own cells"
  }
  foreach cell [get_cells -quiet -filter "ref_name == $tile" *] {
    if {![get_property $cell is_hierarchical]} {
      stop "[get_full_name $cell] is not linked to the netlist of $tile"
    }
    lappend copies $cell
  }
  if {![llength $copies]} {
    stop "$top holds no copy of $tile"
  }
}

# PARASITICS
quiet "parasitics of $top" {
  read_spef $::env(FLAT_SPEF)
}
foreach copy $copies {
  set name [get_full_name $copy]
  quiet "parasitics of $name" {
    read_spef -path $name $::env(FLAT_TILE_SPEF)
  }
}

# CONSTRAINTS
# As in sign-off, the SDC is read after the tree, so that port budgets count
# from the mean clock arrival. In a flat run that mean also takes in the
# registers inside the tiles.
set ::clock_tree_built 1
quiet "constraints" {
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
}

# TIMING
# WNS is given as the worst slack, which is positive where timing is met.
set ps 1e-12
quiet "timing" {
  set setup_wns [expr {[sta::worst_slack_cmd max] / $ps}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] / $ps}]
  set hold_wns [expr {[sta::worst_slack_cmd min] / $ps}]
  set hold_tns [expr {[sta::total_negative_slack_cmd min] / $ps}]
}
foreach check {setup hold} {
  if {abs([set ${check}_wns]) > 1e9} {
    stop "no $check check was timed"
  }
}

# SCAN ENABLE
# With FLAT_SCAN_EN naming the scan enable port, and constraints that free it
# and launch it from a clock of the shift period, the session also judges
# the paths from that port: their worst setup and hold slack, and every scan
# enable pin (SE) of a cell, which must be the end of a timed path from it.
set scan_en ""
if {[info exists ::env(FLAT_SCAN_EN)]} {
  set scan_en [string trim $::env(FLAT_SCAN_EN)]
}
if {$scan_en ne ""} {
  set scan_port [get_ports -quiet $scan_en]
  if {[llength $scan_port] != 1} {
    stop "$top has no port $scan_en"
  }
  set enables {}
  foreach pin [get_pins -hierarchical -quiet */SE] {
    if {![get_property $pin is_hierarchical]} {
      lappend enables [get_full_name $pin]
    }
  }
  if {![llength $enables]} {
    stop "no scan enable pin was found"
  }
  set scan_ends {}
  set scan_wns {max "" min ""}
  quiet "paths from $scan_en" {
    foreach side {max min} {
      foreach end [find_timing_paths -from $scan_port -path_delay $side -group_path_count 1000000 \
          -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
        set pin [get_full_name [get_property $end endpoint]]
        set slack [expr {[get_property $end slack] * [sta::unit_scale time] / $ps}]
        if {[dict get $scan_wns $side] eq "" || $slack < [dict get $scan_wns $side]} {
          dict set scan_wns $side $slack
        }
        if {$side eq "max"} {
          dict set scan_ends $pin 1
        }
      }
    }
  }
  foreach side {max min} {
    if {[dict get $scan_wns $side] eq ""} {
      stop "no [expr {$side eq "max" ? "setup" : "hold"}] path from $scan_en was timed"
    }
  }
  set scan_untimed {}
  foreach pin $enables {
    if {![dict exists $scan_ends $pin]} {
      lappend scan_untimed $pin
    }
  }
}

# ANNOTATION
# The report lists each driver without parasitics under its count, and under
# a partly annotated driver the loads that miss. A driver that reaches no load
# is counted apart, since only a loaded net has a delay to annotate.
proc loads {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} {
      continue
    }
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr count
      }
    }
    $edges finish
  }
  return $count
}

proc driver {name} {
  set pins [get_pins -quiet $name]
  foreach port [get_ports -quiet $name] {
    lappend pins [sta::get_port_pin_error port $port]
  }
  if {[llength $pins] != 1} {
    stop "the annotation report names $name, which is not one pin"
  }
  return [lindex $pins 0]
}

set text [captured "annotation" {
  report_parasitic_annotation -report_unannotated
}]
set counts {}
set section ""
set listed {}
set missing {}
set unloaded 0
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    dict set counts $section $count
    dict set listed $section 0
  } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
    dict incr listed $section
    if {[loads [driver $name]]} {
      lappend missing $name
    } else {
      incr unloaded
    }
  } elseif {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} {
    continue
  } elseif {[string trim $line] ne ""} {
    stop "unread line from the annotation report: $line"
  }
}
if {[dict size $counts] != 2 || $counts ne $listed} {
  stop "the annotation report cannot be read"
}

# HIERARCHICAL FIGURES
# Sign-off's run of the top times each tile by its Liberty view.
set report $::env(FLAT_REPORT)
set channel [open $report]
if {[catch {json::json2dict [read $channel]} hierarchical] || ![dict exists $hierarchical figures]} {
  stop "$report has no figures"
}
close $channel

proc figure {key} {
  global hierarchical report
  if {![dict exists $hierarchical figures $key]} {
    return ""
  }
  set value [dict get $hierarchical figures $key]
  if {![string is double -strict $value]} {
    stop "$report gives $key as '$value'"
  }
  return [expr {$value * 1000.0}]
}

# BOUNDARY PATHS
proc worst_path {pins side} {
  set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return ""
  }
  return [lindex $ends 0]
}

set boundary {}
set worst_boundary {max "" min ""}
foreach copy $copies {
  set name [get_full_name $copy]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $copy] {
    switch [get_property $pin direction] {
      input {lappend inputs $pin}
      output {lappend outputs $pin}
    }
  }
  foreach {direction pins} [list into $inputs out $outputs] {
    foreach side {max min} {
      set end ""
      quiet "boundary paths" {
        set end [worst_path $pins $side]
      }
      if {$end eq ""} {
        lappend boundary [list $name $direction $side "no path" "" ""]
        continue
      }
      set slack [expr {[get_property $end slack] * [sta::unit_scale time] / $ps}]
      lappend boundary [list $name $direction $side [format %.1f $slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      set previous [dict get $worst_boundary $side]
      if {$previous eq "" || $slack < [lindex $previous 0]} {
        dict set worst_boundary $side [list $slack $pins]
      }
    }
  }
}

# Paths on either side are printed in full, and a warning among them must be
# one that we expect.
set paths ""
foreach side {max min} {
  set worst [dict get $worst_boundary $side]
  if {$worst eq ""} {
    continue
  }
  set text [captured "boundary paths" {
    report_checks -through [lindex $worst 1] -path_delay $side -format full_clock_expanded \
      -fields {slew capacitance} -digits 1
  }]
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      if {![known $line]} {
        lappend unread "boundary paths: $line"
      }
      continue
    }
    append paths $line \n
  }
}

# RESULTS
set rows {}
set faults 0
proc row {what flat reference bar verdict} {
  global rows faults
  if {$verdict eq "FAIL"} {
    incr faults
  }
  set difference ""
  if {$reference ne ""} {
    set difference [format %.1f [expr {$flat - $reference}]]
    set reference [format %.1f $reference]
  }
  if {[string is double -strict $flat] && ![string is integer -strict $flat]} {
    set flat [format %.1f $flat]
  }
  lappend rows [list $what $flat $reference $difference $bar $verdict]
}

proc judge {value} {
  expr {$value >= 0 ? "pass" : "FAIL"}
}

foreach check {setup hold} {
  set key ${check}_slack_${mode}_${corner}_ns
  set reference [figure $key]
  if {$reference eq ""} {
    stop "$report has no figure $key"
  }
  set wns [set ${check}_wns]
  set tns [set ${check}_tns]
  row "$check WNS" $wns $reference "at least 0" [judge $wns]
  row "$check TNS" $tns [figure ${check}_tns_${mode}_${corner}_ns] "at least 0" [judge $tns]
}
if {$scan_en ne ""} {
  set wns [dict get $scan_wns max]
  row "$scan_en setup WNS" $wns "" "at least 0" [judge $wns]
  set wns [dict get $scan_wns min]
  row "$scan_en hold WNS" $wns "" "at least 0" [judge $wns]
  row "scan enables" [llength $enables] "" "no bar" -
  row "scan enables untimed" [llength $scan_untimed] "" 0 [expr {[llength $scan_untimed] ? "FAIL" : "pass"}]
}
row "unannotated drivers" [llength $missing] "" 0 [expr {[llength $missing] ? "FAIL" : "pass"}]
row "unloaded drivers" $unloaded "" "no bar" -
row "unread lines" [llength $unread] "" 0 [expr {[llength $unread] ? "FAIL" : "pass"}]

# REPORT
puts "flat timing of $top, mode $mode, corner $corner, propagated clocks"
puts "Liberty: [llength $libs] files of the $corner corner, $conditions clock gate conditions removed"
puts "netlists: $::env(FLAT_NETLISTS)"
puts "parasitics of $top: $::env(FLAT_SPEF)"
if {$tile ne ""} {
  puts "parasitics of $tile: $::env(FLAT_TILE_SPEF) at [join [lmap copy $copies {get_full_name $copy}] {, }]"
}
puts "constraints: $::env(FLAT_SDC)"
puts "hierarchical figures: $report"
foreach name [lsort [array names ::clock_arrival::chosen]] {
  puts "port budgets of [join [split $name ,] { count from }]"
}
puts ""

set format "%-20s %10s %18s %16s  %-11s %s"
puts [format $format figure "flat (ps)" "hierarchical (ps)" "difference (ps)" bar verdict]
foreach row $rows {
  puts [format $format {*}$row]
}
foreach name [lrange $missing 0 19] {
  puts "unannotated: $name"
}
if {$scan_en ne ""} {
  foreach name [lrange $scan_untimed 0 19] {
    puts "scan enable untimed: $name"
  }
  foreach side {max min} {
    set text [captured "paths from $scan_en" {
      report_checks -from $scan_port -path_delay $side -format full_clock_expanded -digits 1
    }]
    puts ""
    foreach line [split $text \n] {
      if {[regexp {^(Warning|Error)} $line] && ![known $line]} {
        puts "unread: paths from $scan_en: $line"
        incr faults
      } elseif {[string trim $line] ne ""} {
        puts $line
      }
    }
  }
}
foreach line [lrange $unread 0 19] {
  puts "unread: $line"
}

if {[llength $boundary]} {
  puts ""
  puts "worst path through each tile boundary, max for setup and min for hold"
  set format "%-18s %-5s %-4s %10s  %s -> %s"
  puts [format $format copy pins side "slack (ps)" startpoint endpoint]
  foreach line $boundary {
    puts [format $format {*}$line]
  }
  puts ""
  puts -nonewline $paths
}

# WORST ENDPOINTS
# The worst endpoints of the whole design, wherever they lie.
foreach side {max min} {
  set text [captured "worst endpoints" {
    report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  }]
  puts ""
  puts "worst endpoints, [expr {$side eq "max" ? "setup" : "hold"}]"
  foreach line [split $text \n] {
    if {[regexp {^(Warning|Error)} $line]} {
      continue
    }
    if {[string trim $line] ne ""} {
      puts $line
    }
  }
}

puts ""
puts "session time [expr {([clock milliseconds] - $start) / 1000}] s"
if {$faults} {
  puts "FLAT TIMING FAIL: $faults of [llength $rows] rows"
  exit 1
}
puts "FLAT TIMING PASS"
