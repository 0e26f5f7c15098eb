# MISSES ON EXTRACTED WIRES
# Repair after the tree and global routing judges wires by estimate, and the
# routed top missed setup by 10 ps and hold by 9 ps once extracted. Extraction
# drops the router's patches from the database, so the routed top is judged
# in a session of its own, and this session extracts only to repair.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
set misses_file $::env(RESULTS_DIR)/5_2_route_misses.tcl
file delete $misses_file
set ::env(FEP_ROUTE_MISSES) $misses_file
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  flow/fep_engine/route_check.tcl >@ stdout 2>@ stderr
source $misses_file
file delete $::env(RESULTS_DIR)/5_2_route_drt.odb

# REPAIR
# New cells are legalized into the gaps that fill cells take later. The
# router's second call routes the whole design again from its wires, which
# also restores the patches, and needs guides for the new nets from an
# incremental global route, or it leaves them open.
if {[dict get $route_misses clock_pins] || [dict get $route_misses setup] < $::env(ROUTE_SETUP_MARGIN) \
      || [dict get $route_misses hold] < $::env(ROUTE_HOLD_MARGIN)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
  write_spef $spef
  read_spef $spef
  file delete $spef $::env(DESIGN_NAME).totCap

  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  global_route -start_incremental
  source flow/fep_engine/clock_pins.tcl
  buffer_clock_pins $::env(FEP_ROUTE_CLOCK_PIN_SLEW) route_clock_pin_buffer
  repair_timing -setup -hold -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
    -sequence "unbuffer,sizeup,swap,buffer" -skip_gate_cloning
  detailed_placement
  check_placement -verbose
  global_route -end_incremental

  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_repair_drc.rpt -verbose 1
} else {
  utl::report "Nothing to repair"
}
