# CLOCK PINS ON THE TRUNK
# The tree left a few clock pins far out on trunk nets, where extraction put
# their transition at up to 128 ps against 60 ps (the register port's
# core_req and two clock gates of the stream output). Each clock pin over the
# bar at the slow corner gets a clock buffer of its own beside it.
#
# A pin farther than max_distance (um, Manhattan) from the driver of its net
# gets one too, whatever its estimated transition. In run release-1 the tree
# left three registers of the stream output 65 to 70 um from their leaf
# buffers, where every other sink lay within 48 um. The estimate put one of
# them at 49.5 ps and extraction at 84.1 ps (the estimate's median error on
# the other 3,759 clock pins was 2%), so the route repair had to buffer it on
# the routed top, where its new clock nets were timed by estimate and the
# flop's hold came out 15.6 ps short of the repair's figure after the new
# route (runs/top_closure.rst, section Clock pins far from their driver).
proc buffer_clock_pins {limit prefix {max_distance ""}} {
  set block [ord::get_db_block]
  set pin_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set distance 0.0
    if {$max_distance ne ""} {
      lassign [$iterm getAvgXY] found x y
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lassign [$other getAvgXY] found driver_x driver_y
          set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
        }
      }
    }
    if {$slew <= $limit && ($max_distance eq "" || $distance <= $max_distance)} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set buffer [odb::dbInst_create $block $pin_buffer "${prefix}_$count"]
    set local [odb::dbNet_create $block "${prefix}_net_$count"]
    $local setSigType CLOCK
    $buffer setLocation [expr {$x - 2 * [$pin_buffer getWidth]}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local
    $iterm connect $local
    utl::report [format "%s: %.1f ps, %.1f um from the driver of %s, buffered" [get_full_name $pin] $slew \
      $distance [$net getName]]
    incr count
  }
  global_connect
  utl::report "$count clock pins buffered"
}
