source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# DESIGN AND PARASITICS
# The start database keeps its wires. Both corners read the one extraction,
# as sign-off does, and read it again after the constraints, whose port loads
# are otherwise timed without it.
set spef $::env(RESULTS_DIR)/6_eco_start.spef
set ::env(FEP_ECO_SPEF) $spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  flow/common/eco_extract.tcl >@ stdout 2>@ stderr
read_db $::env(FEP_ECO_START)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

read_parasitics $spef
set ::clock_tree_built 1
foreach sdc $::env(FEP_ECO_SDC) {
  source $sdc
}
if {[env_var_exists_and_non_empty FEP_ECO_REPAIR_SDC]} {
  source $::env(FEP_ECO_REPAIR_SDC)
}
set_propagated_clock [all_clocks]
read_parasitics $spef

proc report_state {label} {
  utl::report [format "ECO %s: setup %.1f ps, hold %.1f ps" $label \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

report_state "start"

# START STATE
# Placement and masters of every cell, so that only new and resized cells are
# legalized and rerouted.
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
remove_fillers
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Repair keeps the extracted parasitics of the nets it leaves alone and
# estimates the nets it changes from their placement. Without a source set,
# repair_design judges every net by wire load and repairs nothing; global
# routes exist only for the nets that the incremental route has touched.
est::set_parasitics_src placement

# Clock pins far out on trunk nets get a buffer of their own, where the
# caller allows the tree to change.
if {[env_var_exists_and_non_empty FEP_ECO_CLOCK_PIN_SLEW]} {
  source flow/fep_engine/clock_pins.tcl
  buffer_clock_pins $::env(FEP_ECO_CLOCK_PIN_SLEW) eco_clock_pin_buffer
}

# FROZEN CLOCK TREE
# The tree's nets and its buffers keep their cells and sizes. Clock gates
# stay free, because a dont_touch gate also bars buffers on its enable.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
      set_dont_touch [get_cells [$inst getName]]
      incr clock_cells
    }
  }
}
utl::report "$clock_cells clock buffers kept"

# Worst transition at any pin of each signal net over the limit, in the
# parasitics of the moment.
proc slew_misses {limit} {
  set misses {}
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
      continue
    }
    set worst 0
    foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
      foreach property {slew_max_rise slew_max_fall} {
        set slew [get_property $pin $property]
        if {$slew ne "" && $slew > $worst} {
          set worst $slew
        }
      }
    }
    if {$worst > $limit} {
      lappend misses [list $net $worst]
    }
  }
  return $misses
}

set buffer_ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}

# The next drive strength for the driver of each net in the list, where the
# driver is a buffer; other drivers are left to the named next step. A net
# that crosses a module boundary is listed under both names, and its driver
# is sized once. Returns the number of buffers sized.
proc size_up_drivers {misses ladder next_step} {
  set sized 0
  set done {}
  foreach miss $misses {
    lassign $miss net worst
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {[dict exists $done [get_full_name $cell]]} {
      continue
    }
    dict set done [get_full_name $cell] 1
    set master [get_property $cell ref_name]
    if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_[RLS]+)$} $master -> size flavour]} {
      utl::report [format "%s: %.1f ps, driven by %s, left to %s" [get_full_name $net] $worst $master $next_step]
      continue
    }
    set next [lindex $ladder [expr {[lsearch -exact $ladder $size] + 1}]]
    if {$next eq ""} {
      continue
    }
    replace_cell $cell ${next}_$flavour
    utl::report [format "%s: %.1f ps, %s sized from %s to %s" [get_full_name $net] $worst \
      [get_full_name $cell] $master ${next}_$flavour]
    incr sized
  }
  return $sized
}

# Transition at a net's driver and at its worst load pin, in the parasitics
# of the moment.
proc pin_slew {pin} {
  set worst 0
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# DRIVER-BOUND NETS
# Where the driver, not the wire, sets a net's transition, the transition
# follows the net's capacitance, and the new route of every signal net moves
# that too. In run release-5, u_link_rx/_061_ (the QN of an SDFHx1, 44 um to
# two loads) had 114.7 ps at SS on the first stepping's extraction, under the
# bar less the 10% margin; the ECO changed no cell on it, and after the new
# route its wire had 9.4 fF instead of 7.2 fF and the net 142.6 ps, 1.24
# times as much. So a net over the bar less a margin of its own, and whose
# worst load sees less than wire_min more than the driver, has its driver
# sized to the next drive strength of the same cell: same function, same
# threshold voltage. A size is barred by the don't-use list only through a
# pattern that the cell itself does not match, so that a scan flop (barred
# from synthesis as a family) may take its next size. Returns the number of
# cells sized.
proc drive_strength {token} {
  if {![regexp {^x(p?)([0-9]+)(?:p([0-9]+))?(f?)$} $token -> fraction whole part fast]} {
    return ""
  }
  set value [expr {$fraction eq "p" ? double("0.$whole") : $whole + ($part eq "" ? 0.0 : double("0.$part"))}]
  return [expr {$value + ($fast eq "f" ? 0.001 : 0.0)}]
}

proc next_drive {master} {
  if {![regexp {^([A-Z0-9]+?)(xp?[0-9]+(?:p[0-9]+)?f?)_(ASAP7_75t_[RLS]+)$} $master -> stem token flavour]} {
    return ""
  }
  set own [drive_strength $token]
  set barred {}
  foreach pattern $::env(DONT_USE_CELLS) {
    if {![string match $pattern $master]} {
      lappend barred $pattern
    }
  }
  set best ""
  foreach cell [get_lib_cells -quiet */${stem}x*_$flavour] {
    set name [get_name $cell]
    if {![regexp "^${stem}(xp?\[0-9\]+(?:p\[0-9\]+)?f?)_$flavour\$" $name -> other]} {
      continue
    }
    set strength [drive_strength $other]
    if {$strength eq "" || $strength <= $own || ($best ne "" && $strength >= $best_strength)} {
      continue
    }
    set ok 1
    foreach pattern $barred {
      if {[string match $pattern $name]} {
        set ok 0
      }
    }
    if {$ok} {
      set best $name
      set best_strength $strength
    }
  }
  return $best
}

proc size_up_driver_bound {limit wire_min} {
  set sized 0
  set done {}
  foreach miss [slew_misses $limit] {
    lassign $miss net worst
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set db_inst [sta::sta_to_db_inst $cell]
    if {[dict exists $done [get_full_name $cell]] || $db_inst eq "NULL" || [$db_inst isDoNotTouch]} {
      continue
    }
    dict set done [get_full_name $cell] 1
    set driver_slew [pin_slew $driver]
    if {$worst - $driver_slew >= $wire_min} {
      continue
    }
    set master [get_property $cell ref_name]
    set next [next_drive $master]
    if {$next eq ""} {
      utl::report [format "%s: %.1f ps, driver %s has no larger size" [get_full_name $net] $worst $master]
      continue
    }
    replace_cell $cell $next
    utl::report [format "%s: %.1f ps (driver %.1f ps), %s sized from %s to %s" [get_full_name $net] $worst \
      $driver_slew [get_full_name $cell] $master $next]
    incr sized
  }
  return $sized
}

# LOADS SPLIT BEHIND A BUFFER
# On long nets with many loads the wire, not the driver, sets the worst
# transition, and the new route moves that part most. In run
# release-2-eco-slew, u_sweep/u_reduce/u_scale_low/net5263 (34 loads) had
# 85.3 ps at its driver and 125.6 ps at its worst load on the start's
# extraction; after the new route the driver, sized up, gave 71.2 ps and the
# worst load 136.0 ps, so the wire's part grew from 40.3 to 64.8 ps. Two
# more nets over 123 ps after the route grew by 1.45 and 2.0 times
# (runs/eco.rst, section Third data-transition attempt). A net with at
# least four loads whose wire's part is at least wire_min, and whose driver
# transition plus the given factor times its wire's part exceeds the limit,
# gets a buffer at the centre of its farther half of loads, which then hang
# on the buffer. Nets whose driver sets the transition are left to the
# sizing rounds and the repair, as before. The new buffer's nets are
# estimated from placement by the repair that follows.
#
# A split puts a buffer stage on the far loads' paths, and the repair then
# judges it on estimated wires. In run release-11 the top's ECO split
# u_dispatch/raw_write[2] (driver 88.7 ps, worst load 110.7 ps, 23 loads)
# and put 12 loads behind a BUFx4 of 67.6 ps at SS; the estimate gave
# +11.1 ps and sign-off -18.6 ps on g_bank[0] wd_in[41]
# (runs/make_signoff.rst, section The top's second stepping in run
# release-11). So a net whose driver has less setup slack than slack_min
# (ps) is not split: its driver takes the next drive strength of the same
# cell, which adds no stage, or, with no larger size, the net is left as it
# is. Returns the number of nets split.
proc driver_setup_slack {driver} {
  set slack [get_property $driver slack_max]
  if {![string is double -strict $slack]} {
    return 1e30
  }
  return $slack
}

proc split_wire_nets {limit factor wire_min slack_min} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set candidates {}
  foreach net [get_nets -hierarchical *] {
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [$db_net isDoNotTouch]} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $driver] != 1 || [llength $loads] < 4} {
      continue
    }
    set driver_slew [pin_slew $driver]
    set worst 0
    foreach pin $loads {
      set worst [expr {max($worst, [pin_slew $pin])}]
    }
    set wire [expr {$worst - $driver_slew}]
    if {$wire >= $wire_min && $driver_slew + $factor * $wire > $limit} {
      lappend candidates [list $net $driver $loads $driver_slew $worst]
    }
  }
  utl::report [format "wire-bound transition: %d nets over %.0f ps with %.1f times a wire's part of %.0f ps or more" \
    [llength $candidates] $limit $factor $wire_min]
  set split 0
  foreach candidate $candidates {
    lassign $candidate net driver loads driver_slew worst
    set slack [driver_setup_slack $driver]
    if {$slack < $slack_min} {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set next [next_drive $master]
      if {$next eq "" || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
        utl::report [format "%s: driver %.1f ps, worst load %.1f ps, setup slack %.1f ps, not split, driver %s kept" \
          [get_full_name $net] $driver_slew $worst $slack $master]
      } else {
        replace_cell $cell $next
        utl::report [format "%s: driver %.1f ps, worst load %.1f ps, setup slack %.1f ps, not split, %s sized from %s to %s" \
          [get_full_name $net] $driver_slew $worst $slack [get_full_name $cell] $master $next]
      }
      continue
    }
    set driver_term [sta::sta_to_db_pin $driver]
    lassign [$driver_term getAvgXY] ok dx dy
    if {!$ok} {
      continue
    }
    set placed {}
    foreach pin $loads {
      set term [sta::sta_to_db_pin $pin]
      lassign [$term getAvgXY] ok x y
      if {$ok} {
        lappend placed [list [expr {abs($x - $dx) + abs($y - $dy)}] $x $y $pin]
      }
    }
    set placed [lsort -real -index 0 $placed]
    set far [lrange $placed [expr {[llength $placed] / 2}] end]
    set cx 0
    set cy 0
    set far_pins {}
    foreach load $far {
      lassign $load distance x y pin
      set cx [expr {$cx + $x}]
      set cy [expr {$cy + $y}]
      lappend far_pins $pin
    }
    set cx [expr {$cx / [llength $far]}]
    set cy [expr {$cy / [llength $far]}]
    set driver_master [get_property [get_cells -of_objects $driver] ref_name]
    if {![regexp {_(ASAP7_75t_[RLS]+)$} $driver_master -> flavour]} {
      set flavour ASAP7_75t_L
    }
    set cell BUFx4_$flavour
    if {[regexp {^(BUFx[0-9]+f?_ASAP7_75t_[RLS]+)$} $driver_master]} {
      set cell $driver_master
    }
    # The buffer joins the driver's module, under a name made unique there.
    # Net and pins go as objects, since bus names read as patterns.
    set buffer [insert_buffer -buffer_cell $cell -net $net -load_pins $far_pins \
      -buffer_name eco_split -net_name eco_split_net]
    set inst [$block findInst [get_full_name $buffer]]
    if {$inst eq "NULL"} {
      error "ECO: no buffer was inserted on [get_full_name $net]"
    }
    set name [$inst getName]
    incr split
    $inst setLocation [expr {int($cx)}] [expr {int($cy)}]
    $inst setPlacementStatus PLACED
    utl::report [format "%s: driver %.1f ps, worst load %.1f ps, %d of %d loads behind %s (%s) at %.1f %.1f um" \
      [get_full_name $net] $driver_slew $worst [llength $far] [llength $loads] $name $cell \
      [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
  }
  return $split
}

# DATA TRANSITION
# repair_design reads only the design-wide transition limit, not the one for
# data paths, so the data bar is set design-wide while it runs. Clock nets
# are untouchable here, and the constraints are read again afterwards.
#
# repair_design estimates every net that it visits from its placement, and
# the estimate reads long nets short. In run release-2-eco10 of the top it
# read u_stream_out/net6173 (35 loads) at 104.1 ps against 123.8 ps
# extracted, over the bar less the margin, and left it; after the new route
# it came out at 134.4 ps. So first, on the extraction alone, buffers that
# drive a net over the bar less the margin take the next drive strength of
# their family, round by round. A new size changes no wire, so the extraction
# is read again after each round.
set slew_limit [expr {[env_var_exists_and_non_empty FEP_ECO_DATA_SLEW] ? \
  $::env(FEP_ECO_DATA_SLEW) * (1 - $::env(FEP_ECO_SLEW_MARGIN) / 100.0) : 0}]
if {[env_var_exists_and_non_empty FEP_ECO_DATA_SLEW]} {
  set_max_transition $::env(FEP_ECO_DATA_SLEW) [current_design]
  for {set round 1} {$round <= 3} {incr round} {
    set misses [slew_misses $slew_limit]
    utl::report [format "extracted transition, round %d: %d nets over %.0f ps" $round [llength $misses] $slew_limit]
    if {[size_up_drivers $misses $buffer_ladder "repair_design"] == 0} {
      break
    }
    read_parasitics $spef
  }
  if {[env_var_exists_and_non_empty FEP_ECO_DRIVER_MARGIN]} {
    set driver_limit [expr {$::env(FEP_ECO_DATA_SLEW) * (1 - $::env(FEP_ECO_DRIVER_MARGIN) / 100.0)}]
    set sized [size_up_driver_bound $driver_limit $::env(FEP_ECO_WIRE_MIN)]
    utl::report [format "extracted transition: %d drivers of driver-bound nets over %.0f ps sized" $sized $driver_limit]
  }
  split_wire_nets $slew_limit $::env(FEP_ECO_WIRE_FACTOR) $::env(FEP_ECO_WIRE_MIN) $::env(FEP_ECO_SPLIT_SLACK)
}
repair_design -slew_margin $::env(FEP_ECO_SLEW_MARGIN) -cap_margin $::env(FEP_ECO_SLEW_MARGIN) -verbose

# Buffers that still drive a net over the bar less the margin, mostly
# towards output ports, take the next drive strength of their family. The
# new route moves such nets too: on the tile, an output under 130 ps before the
# ECO came out at 136.4 ps without the margin.
if {[env_var_exists_and_non_empty FEP_ECO_DATA_SLEW]} {
  # Output ports take at least a BUFx3. The new route of the whole tile took
  # one output, under 117 ps before the ECO, to 136.4 ps behind its BUFx2.
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^BUFx2_(ASAP7_75t_[RLS]+)$} [[$inst getMaster] getName] -> flavour]} {
        replace_cell [get_cells [$inst getName]] BUFx3_$flavour
        utl::report "[$bterm getName]: [$inst getName] sized from BUFx2_$flavour to BUFx3_$flavour"
      }
    }
  }

  for {set round 1} {$round <= 3} {incr round} {
    if {[size_up_drivers [slew_misses $slew_limit] $buffer_ladder "repair_timing"] == 0} {
      break
    }
  }
  foreach sdc [concat $::env(FEP_ECO_SDC) [expr {[env_var_exists_and_non_empty FEP_ECO_REPAIR_SDC] ? $::env(FEP_ECO_REPAIR_SDC) : ""}]] {
    source $sdc
  }
  set_propagated_clock [all_clocks]
}
# PORT WINDOWS
# Inputs whose paths sit in a narrow window between hold at FF and setup at
# SS are repaired for hold first, alone, with a setup margin of their own;
# then their nets are held while the rest of the design is repaired with the
# usual margins, and let go again. The new route of every signal net makes
# such paths slower than the repair's estimate of the nets that it changes:
# in run release-5 the 80 pair link inputs of the top gained 7 to 27 ps of
# hold at FF and lost 6 to 50 ps of setup at SS in the route repair, and
# pair_data[43] came out at -3.4 ps at sign-off where the repair had
# estimated it at +16.8 ps. The window is wide enough for the hold target
# and a setup margin of the repair's 10 ps plus that 20 ps loss
# (runs/make_signoff.rst, section Run release-5). The held nets are those
# from the ports through any logic up to the first register or block, so
# that a gate on the way (the synchronous reset's gate ahead of rx_valid)
# takes no hold buffer at the usual margin either.
proc window_nets {patterns} {
  set nets {}
  set names {}
  set queue {}
  foreach port [get_ports $patterns] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    lappend queue {*}[get_nets -quiet [$net getName]]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set name [get_full_name $net]
    if {[dict exists $names $name]} {
      continue
    }
    dict set names $name 1
    lappend nets $net
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set master [[sta::sta_to_db_inst $cell] getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
        continue
      }
      foreach output [get_pins -of_objects $cell -filter "direction==output"] {
        lappend queue {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  return $nets
}

set held_window_nets {}
if {[env_var_exists_and_non_empty FEP_ECO_WINDOW_PORTS]} {
  repair_timing -hold -setup_margin $::env(FEP_ECO_WINDOW_SETUP_MARGIN) -hold_margin $::env(FEP_ECO_HOLD_MARGIN) -verbose
  set held_window_nets [window_nets $::env(FEP_ECO_WINDOW_PORTS)]
  if {[llength $held_window_nets] == 0} {
    error "ECO: no net behind the window ports $::env(FEP_ECO_WINDOW_PORTS)"
  }
  set_dont_touch $held_window_nets
  report_state [format "window ports repaired for hold with a %s ps setup margin, %d nets held" \
    $::env(FEP_ECO_WINDOW_SETUP_MARGIN) [llength $held_window_nets]]
}

repair_timing -setup -hold -setup_margin $::env(FEP_ECO_SETUP_MARGIN) -hold_margin $::env(FEP_ECO_HOLD_MARGIN) \
  -sequence "sizeup,swap,buffer" -skip_gate_cloning -verbose
if {[llength $held_window_nets]} {
  unset_dont_touch $held_window_nets
}

report_state "repaired, on estimated wires for the changed nets"

# The worst hold endpoints on this estimate, for comparison with the same
# endpoints after the new route (make engine-repair-check, tile-eco-check).
set estimate_report $::env(REPORTS_DIR)/6_eco_hold_estimate.rpt
file delete $estimate_report
foreach corner $::env(CORNERS) {
  set channel [open $estimate_report a]
  puts $channel "WORST hold $corner"
  close $channel
  report_checks -path_delay min -corner $corner -group_path_count 30 -endpoint_path_count 1 \
    -format end -digits 1 >> $estimate_report
}

# PLACEMENT
# Unchanged cells are locked, so that only new and resized cells move.
set changed_insts {}
set locked_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed_insts $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_insts $inst
  }
}
detailed_placement
foreach inst $locked_insts {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# REROUTE
# Every net on a new, resized or moved cell gets new guides from the
# incremental global route. The router, started afresh on a routed database,
# stopped at 350 spacing markers between the clock tree's wires, which carry
# a double-spacing rule, and the rails; so every net loses its wires and is
# routed again from its guides, as in the flow's own route.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName]} {
    lassign [dict get $start_cells $name] master location orient
    if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
      continue
    }
    incr moved
    if {[lsearch -exact $changed_insts $inst] < 0} {
      lappend changed_insts $inst
    }
  }
}
set touched {}
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
utl::report [format "%d cells changed (%d moved without a new master), %d nets rerouted" \
  [llength $changed_insts] $moved [dict size $touched]]
global_route -end_incremental

# GLOBAL ROUTE
# The changed nets take their guides from the incremental global route and
# every other net keeps its own, so that the new route follows the start's.
# Where the incremental route sends a net far outside its pins' box, every
# net takes its guides from a global route of the whole design instead, with
# the flow's arguments, layer adjustment and clock layers.
#
# In run release-9 the incremental route of the top's 1,355 changed nets in
# the route repair gave 34 of the pair link's nets at its west mouth guides
# round one of the two west tiles, 218 to 232 um outside the box of their
# pins, and the detailed route followed them (u_link_rx/_090_: 3.3 um before
# the repair, 471.5 um after). The global route of every net on the same
# repaired placement ended with no overflow and no net more than 9.7 um
# outside its pins' box. In run release-10, which took that route in the
# second stepping's ECO as well, where the incremental route had been
# enough, the ECO's estimate of setup +11.2 ps at SS became -34.7 ps at
# sign-off on the frame banks' write data: a new route of every net moves
# every net's timing, not only the changed nets' (run record make signoff
# over both steppings, sections Detours of the route repair and Run
# release-10).
source flow/common/detours.tcl
proc stop_on_detours {kind found} {
  if {[llength $found] == 0} {
    return
  }
  set report $::env(REPORTS_DIR)/6_eco_detours.rpt
  set channel [open $report w]
  foreach row $found {
    puts $channel "$kind $row"
  }
  close $channel
  write_db $::env(RESULTS_DIR)/6_eco_detours.odb
  error "ECO: [llength $found] nets detour in the $kind route, listed in $report"
}
set detoured [guide_detours $::detour_guide_limit]

set routed_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr routed_nets
  }
}
utl::report "$routed_nets nets lose their wires"

if {[llength $detoured]} {
  utl::report [format "incremental global route: %d nets detour, so every net is routed again globally" \
    [llength $detoured]]
  source $::env(FASTROUTE_TCL)
  if {![env_var_exists_and_non_empty GLOBAL_ROUTE_ARGS]} {
    error "ECO: GLOBAL_ROUTE_ARGS, the flow's global route arguments, is not set"
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  # A net whose guides still reach far outside its pins' box stops the
  # stage before the detailed route (flow/common/detours.tcl, LIMITS).
  stop_on_detours global [guide_detours $::detour_guide_limit]
}

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
foreach {name flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer \
    DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[env_var_exists_and_non_empty $name]} {
    lappend route_args $flag $::env($name)
  }
}
# The router can stop on a pin that it finds without an access point, on a
# net that the ECO did not touch (DRT-1231). That net loses its wires too, and
# the route runs again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 4 || ![regexp {Pin (\S+) does not have access point} $route_log -> pin_name]} {
    error $message
  }
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $inst_name]]
  }
  set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
  utl::report "Route attempt $attempt stopped at $pin_name, net [$net getName] is routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

# A routed net much longer than the half perimeter of its pins' box stops
# the stage (flow/common/detours.tcl, LIMITS).
stop_on_detours detailed [route_detours $::detour_route_limit $::env(REPORTS_DIR)/6_eco_wire_length.csv]

# FILL
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
foreach sdc $::env(FEP_ECO_SDC) {
  source $sdc
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
