source [file join [file dirname [info script]] geometry.tcl]

# TILE SIDE
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set side [tile_side]
set channel_limit [expr {10 * $dbu}]
puts "Tile side [ord::dbu_to_microns $side] um"

# TRACKS ON A TRIAL DIE
# The die is drawn once here only to read the track grid. The flow draws it
# again from DIE_AREA and CORE_AREA below.
set height [expr {2 * $side + $channel_limit}]
set width [expr {$height * 4 / 3}]
set trial [list 0 0 [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
initialize_floorplan -die_area $trial -core_area $trial -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# CHANNEL HEIGHT
# The upper tiles are mirror images of the lower ones, and a mirrored M4 or M6
# pin lands on a track only for some die heights. We take the widest channel
# up to 10 um that puts every pin of the upper row on track.
set probe [lindex [instances_of fep_tile] 0]
$probe setOrient [tile_orient 1 0]
set channel $channel_limit
set fewest -1
for {set trial_channel $channel_limit} {$trial_channel > $channel_limit - 200} {incr trial_channel -1} {
  $probe setLocation 0 [expr {$side + $trial_channel}]
  set misses [off_track_pins $probe]
  if {$fewest < 0 || $misses < $fewest} {
    set fewest $misses
    set channel $trial_channel
  }
  if {$misses == 0} {
    break
  }
}
$probe setPlacementStatus NONE
if {$fewest > 0} {
  utl::error FLW 501 "$fewest pins of each upper tile stay off track"
}

# OUTLINE
# The core starts one row above the die edge. A rail on the edge itself would
# lose all its vias.
set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
set height [expr {2 * $side + $channel}]
set width [expr {($height * 4 + 1) / 3}]
set ::env(DIE_AREA) [lmap value [list 0 0 $width $height] {ord::dbu_to_microns $value}]
set ::env(CORE_AREA) [lmap value [list 0 $row_height $width [expr {$height - $row_height}]] {ord::dbu_to_microns $value}]
puts "Channel [ord::dbu_to_microns $channel] um, die $::env(DIE_AREA)"
