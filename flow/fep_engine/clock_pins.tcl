# CLOCK PINS ON THE TRUNK
# The tree left a few clock pins far out on trunk nets, where extraction put
# their transition at up to 128 ps against 60 ps (the register port's
# core_req and two clock gates of the stream output). Each clock pin over the
# bar at the slow corner gets a clock buffer of its own beside it.
proc buffer_clock_pins {limit prefix} {
  set block [ord::get_db_block]
  set pin_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max_rise]
    if {$slew <= $limit} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set buffer [odb::dbInst_create $block $pin_buffer "${prefix}_$count"]
    set local [odb::dbNet_create $block "${prefix}_net_$count"]
    $local setSigType CLOCK
    $buffer setLocation [expr {$x - 2 * [$pin_buffer getWidth]}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $local
    $iterm connect $local
    utl::report [format "%s: %.1f ps on %s, buffered" [get_full_name $pin] $slew [$net getName]]
    incr count
  }
  global_connect
  utl::report "$count clock pins buffered"
}
