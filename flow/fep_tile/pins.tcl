set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# PIN GROUPS
# Each interface stays together with its buses in bit order, starting at the
# corner that faces the spine.
set groups {
  disp_*
  {red_valid red_addr*}
  {red_done red_lower* red_upper* red_scale_*}
  {cfg_valid cfg_we cfg_table cfg_addr* cfg_wdata*}
  {cfg_done cfg_rdata*}
  {clk rst_n tile_idle scan_en scan_in* scan_out*}
}
set signals {}
foreach group $groups {
  lappend signals {*}[lsort -dictionary [lmap port [get_ports $group] { get_full_name $port }]]
}

set missing [lmap port [get_ports *] { expr {[get_full_name $port] in $signals ? [continue] : [get_full_name $port]} }]
if {[llength $missing]} {
  error "ports outside every pin group: $missing"
}

# SLOTS
# Every other track of M4 and M6, from 2 um below the north-east corner down.
# The IO placer could not fit the groups into its sections at this end of the
# edge (PPL-0086), so the pins are placed here one by one, in the order above.
set pins_high [expr {[$die yMax] - 2000}]
set pins_low [expr {$pins_high - 22000}]
set slots {}
foreach name {M4 M6} {
  set layer [$tech findLayer $name]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] start count step
  set width [$layer getWidth]
  set length [expr {2 * int(ceil(max(2 * $width, [$layer getArea] * 1e6 / $width) / 2.0))}]
  set track [expr {$start + ($pins_high - $start) / $step * $step}]
  for {} {$track - $width / 2 >= $pins_low} {incr track [expr {-2 * $step}]} {
    lappend slots [list $track $name $width $length]
  }
}
set slots [lsort -integer -decreasing -index 0 $slots]
if {[llength $slots] < [llength $signals]} {
  error "[llength $signals] pins do not fit into [llength $slots] slots on the east edge"
}

# EAST EDGE
foreach port $signals slot [lrange $slots 0 [llength $signals]-1] {
  lassign $slot track layer width length
  place_pin -pin_name $port -layer $layer \
    -location [list [ord::dbu_to_microns [expr {[$die xMax] - $length / 2}]] [ord::dbu_to_microns $track]] \
    -pin_size [list [ord::dbu_to_microns $length] [ord::dbu_to_microns $width]]
}
utl::report "Placed [llength $signals] pins between [ord::dbu_to_microns [lindex $slots [llength $signals]-1 0]] and [ord::dbu_to_microns [lindex $slots 0 0]] um"
