array set option $argv
foreach key {-tile-synth -tile-final -engine-synth -engine-final} {
  if {![info exists option($key)]} {
    puts stderr "$key is not given"
    exit 2
  }
  if {![file readable $option($key)]} {
    puts stderr "cannot read $option($key)"
    exit 2
  }
}

# A unit is listed with its own instances when it holds at least a fifth of
# the top's cells. An instance under 1% stays in its parent's row.
set split_share 0.2
set keep_share 0.01
set tile_count 4

# NETLISTS
# Every module keeps its instances as master and name. Attributes sit on lines
# of their own, and every instance statement starts on a line of its own.
proc read_netlist {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set modules [dict create]
  set module ""
  foreach line [split $text \n] {
    if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)} $line -> name]} {
      set module [string trimleft $name \\]
      dict set modules $module {}
      continue
    }
    if {[regexp {^\s*endmodule\M} $line]} {
      set module ""
      continue
    }
    if {$module eq "" || ![regexp {^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]} {
      continue
    }
    if {$master in {module input output inout wire reg assign}} {
      continue
    }
    dict lappend modules $module [list [string trimleft $master \\] [string trimleft $name \\]]
  }
  return $modules
}

proc is_cell {master} {
  return [regexp {_ASAP7_75t_(R|L|SL)$} $master]
}

proc cell_kind {master} {
  switch -regexp -- $master {
    {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} {return flops}
    {^(BUF|HB)} {return buffers}
    {^TIE} {return ties}
    default {return logic}
  }
}

# Standard cells of a module and everything below it, as instance path,
# master and flat name. Flat names join the path with /, as the flow does.
proc flatten {modules module {path {}}} {
  set cells {}
  foreach entry [dict get $modules $module] {
    lassign $entry master name
    if {[is_cell $master]} {
      lappend cells [list $path $master [join [concat $path [list $name]] /]]
    } elseif {[dict exists $modules $master]} {
      lappend cells {*}[flatten $modules $master [concat $path [list $name]]]
    }
  }
  return $cells
}

# The top module of a netlist is the one that no other module instantiates.
proc top_of {modules} {
  set used [dict create]
  dict for {module entries} $modules {
    foreach entry $entries {
      dict set used [lindex $entry 0] 1
    }
  }
  set tops {}
  foreach module [dict keys $modules] {
    if {![dict exists $used $module]} {
      lappend tops $module
    }
  }
  if {[llength $tops] != 1} {
    error "netlist has [llength $tops] top modules: $tops"
  }
  return [lindex $tops 0]
}

proc cells_of {file} {
  global cells_read
  if {![info exists cells_read($file)]} {
    set modules [read_netlist $file]
    set cells_read($file) [flatten $modules [top_of $modules]]
  }
  return $cells_read($file)
}

proc thousands {number} {
  set text ""
  while {$number >= 1000} {
    set text [format ",%03d" [expr {$number % 1000}]]$text
    set number [expr {$number / 1000}]
  }
  return $number$text
}

proc header_row {labels} {
  return "   * - [join $labels "\n     - "]"
}

proc table_row {label values} {
  return [header_row [concat [list $label] [lmap value $values {thousands $value}]]]
}

# LEVELS FROM SYNTHESIS TO ROUTING
# A routed cell whose flat name is in the synthesized netlist came from
# synthesis, even if it was resized. The others are named by the flow step
# or the project's script that added them.
proc added_kind {master name} {
  set leaf [lindex [split $name /] end]
  if {[cell_kind $master] eq "ties"} {
    return ties
  }
  if {[regexp {^(clkbuf|clkload|delaybuf|sram_clkbuf|clock_pin_buffer|route_clock_pin_buffer)} $name] ||
      [regexp {^delaybuf_} $leaf]} {
    return "clock tree"
  }
  switch -regexp -- $leaf {
    {^hold[0-9]+$} {return "hold buffers"}
    {^((input|output)[0-9]+|scan_(in|out)_buffer_[0-9]+)$} {return "port buffers"}
    {^(place|wire|rebuffer|load_slew|max_length)[0-9]+$} {return "repair buffers"}
    default {return "other added cells"}
  }
}

set origins {"from synthesis" "port buffers" "repair buffers" "clock tree" "hold buffers" ties "other added cells"}
set rows [dict create]
foreach level {tile engine} {
  set synthesized [cells_of $option(-$level-synth)]
  set names [dict create]
  set buffers_and_ties 0
  foreach cell $synthesized {
    lassign $cell path master name
    dict set names $name 1
    incr buffers_and_ties [expr {[cell_kind $master] in {buffers ties}}]
  }
  dict set rows $level synthesized [llength $synthesized]
  dict set rows $level "synthesized, buffers and ties aside" [expr {[llength $synthesized] - $buffers_and_ties}]
  foreach origin $origins {
    dict set rows $level "routed, $origin" 0
  }
  set routed [cells_of $option(-$level-final)]
  foreach cell $routed {
    lassign $cell path master name
    set origin [expr {[dict exists $names $name] ? "from synthesis" : [added_kind $master $name]}]
    dict set rows $level "routed, $origin" [expr {[dict get $rows $level "routed, $origin"] + 1}]
  }
  dict set rows $level "routed, all" [llength $routed]
}

puts ".. list-table:: Cells by level, from synthesis to routing"
puts "   :header-rows: 1"
puts ""
puts [header_row [list cells tile "top's own logic" "all ($tile_count tiles and top)"]]
foreach label [dict keys [dict get $rows tile]] {
  set tile [dict get $rows tile $label]
  set engine [dict get $rows engine $label]
  if {$tile == 0 && $engine == 0} {
    continue
  }
  puts [table_row $label [list $tile $engine [expr {$tile_count * $tile + $engine}]]]
}
puts ""

# TOP'S OWN LOGIC BY UNIT
# Each cell counts in its own unit and in every unit above it.
set kinds {flops logic buffers ties}
set count [dict create]
set children [dict create]
foreach cell [cells_of $option(-engine-synth)] {
  lassign $cell path master
  set unit ""
  dict incr count "$unit|[cell_kind $master]"
  foreach name $path {
    set parent $unit
    set unit [expr {$unit eq "" ? $name : "$unit/$name"}]
    dict incr count "$unit|[cell_kind $master]"
    if {![dict exists $children $parent] || $unit ni [dict get $children $parent]} {
      dict lappend children $parent $unit
    }
  }
}

proc counts_of {unit} {
  global count kinds
  set values {}
  foreach kind $kinds {
    lappend values [expr {[dict exists $count "$unit|$kind"] ? [dict get $count "$unit|$kind"] : 0}]
  }
  return $values
}

proc total_of {unit} {
  return [tcl::mathop::+ {*}[counts_of $unit]]
}

proc by_size {units} {
  return [lsort -command {apply {{first second} {
    expr {[total_of $second] - [total_of $first]}
  }}} $units]
}

proc listed_children {unit} {
  global children keep_share
  set listed {}
  if {[dict exists $children $unit]} {
    foreach child [dict get $children $unit] {
      if {[total_of $child] >= $keep_share * [total_of ""]} {
        lappend listed $child
      }
    }
  }
  return $listed
}

# An expanded unit's own row leaves out the instances listed below it.
proc own_row {label unit listed} {
  set own [counts_of $unit]
  foreach child $listed {
    set own [lmap value $own part [counts_of $child] {expr {$value - $part}}]
  }
  return [table_row $label [concat $own [tcl::mathop::+ {*}$own]]]
}

proc unit_rows {unit} {
  global split_share
  set listed [expr {[total_of $unit] >= $split_share * [total_of ""] ? [listed_children $unit] : {}}]
  set rows [list [own_row "``$unit``" $unit $listed]]
  foreach child [by_size $listed] {
    lappend rows {*}[unit_rows $child]
  }
  return $rows
}

puts ".. list-table:: The top's own logic by unit, synthesized"
puts "   :header-rows: 1"
puts ""
puts [header_row [concat unit $kinds cells]]
foreach unit [by_size [dict get $children ""]] {
  puts [join [unit_rows $unit] \n]
}
puts [own_row "top module itself" "" [dict get $children ""]]
puts [table_row all [concat [counts_of ""] [total_of ""]]]
