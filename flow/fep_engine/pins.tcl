source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set side [tile_side]

# Spreads ports over an edge segment from low to high, on every other track,
# the layers taking turns, centred on the segment.
proc place_edge_pins {ports edge low high layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set width [[$block getDieArea] xMax]
  set height [[$block getDieArea] yMax]
  set pin_length 240
  set vertical_edge [expr {$edge in {west east}}]
  set slots {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$vertical_edge} {
      lassign [$grid getGridPatternY 0] start count step
    } else {
      lassign [$grid getGridPatternX 0] start count step
    }
    set tracks {}
    for {set track [expr {$start + (($low - $start) / $step + 1) * $step}]} {$track < $high} {incr track [expr {2 * $step}]} {
      lappend tracks $track
    }
    set need [expr {([llength $ports] + [llength $layers] - 1) / [llength $layers]}]
    if {$need > [llength $tracks]} {
      error "$edge edge: [llength $ports] pins do not fit between [ord::dbu_to_microns $low] and [ord::dbu_to_microns $high] um"
    }
    set first [expr {([llength $tracks] - $need) / 2}]
    lappend slots [list $name [$layer getWidth] [lrange $tracks $first [expr {$first + $need - 1}]]]
  }
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {$index % [llength $layers]}]] layer pin_width tracks
    set track [lindex $tracks [expr {$index / [llength $layers]}]]
    switch $edge {
      west  { set location [list [expr {$pin_length / 2}] $track] }
      east  { set location [list [expr {$width - $pin_length / 2}] $track] }
      south { set location [list $track [expr {$pin_length / 2}]] }
      north { set location [list $track [expr {$height - $pin_length / 2}]] }
    }
    if {$vertical_edge} {
      set size [list $pin_length $pin_width]
    } else {
      set size [list $pin_width $pin_length]
    }
    place_pin -pin_name $port -layer $layer \
      -location [lmap value $location {ord::dbu_to_microns $value}] \
      -pin_size [lmap value $size {ord::dbu_to_microns $value}]
    incr index
  }
}

# PORT GROUPS
set west {}
set east {}
set south {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  switch -glob $name {
    pair_* { lappend west $name }
    axis_* - dec_* { lappend east $name }
    reg_* { lappend south $name }
    default { lappend north $name }
  }
}

# CHANNEL MOUTHS
place_edge_pins [lsort -dictionary $west] west $side [expr {$height - $side}] {M4 M6}
place_edge_pins [lsort -dictionary $east] east $side [expr {$height - $side}] {M4 M6}

# SPINE ENDS
place_edge_pins [lsort -dictionary $south] south $side [expr {$width - $side}] {M5}
place_edge_pins [lsort -dictionary $north] north $side [expr {$width - $side}] {M5}
puts "Pins: [llength $west] west, [llength $east] east, [llength $south] south, [llength $north] north"
