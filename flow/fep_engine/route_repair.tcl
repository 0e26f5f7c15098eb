# EXTRACTED PARASITICS
# Repair after the tree and global routing judges wires by estimate, and the
# routed top missed setup by 10 ps and hold by 9 ps once extracted. So the
# routed wires are extracted and every corner is timed with them.
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
define_process_corner -ext_model_index 0 X

proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  file delete $::env(DESIGN_NAME).totCap
}

proc report_routed {title} {
  puts "$title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

extract_routed $spef
report_routed "Routed, before repair"

# MISSES
source flow/fep_engine/clock_pins.tcl
set clock_pins 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max_rise] > $::env(FEP_ROUTE_CLOCK_PIN_SLEW)} {
    incr clock_pins
  }
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
utl::report [format "Clock pins over %s ps: %d, setup %.1f ps, hold %.1f ps" \
  $::env(FEP_ROUTE_CLOCK_PIN_SLEW) $clock_pins [expr {$setup * 1e12}] [expr {$hold * 1e12}]]

# REPAIR
# New cells are legalized into the gaps that fill cells take later. The
# router's second call starts from the routed wires, and needs guides for the
# new nets from an incremental global route, or it leaves them open.
if {$clock_pins || $setup < $::env(ROUTE_SETUP_MARGIN) * 1e-12 || $hold < $::env(ROUTE_HOLD_MARGIN) * 1e-12} {
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  global_route -start_incremental
  buffer_clock_pins $::env(FEP_ROUTE_CLOCK_PIN_SLEW) route_clock_pin_buffer
  repair_timing -setup -hold -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
    -sequence "unbuffer,sizeup,swap,buffer" -skip_gate_cloning
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt -verbose 1
  extract_routed $spef
  report_routed "Routed, after repair"
} else {
  utl::report "Nothing to repair"
}
file delete $spef
