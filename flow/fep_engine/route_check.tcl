source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_check.spef
write_spef $spef
read_spef $spef
file delete $spef $::env(DESIGN_NAME).totCap

# MISSES
puts "Routed, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

set clock_pins 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max_rise] > $::env(FEP_ROUTE_CLOCK_PIN_SLEW)} {
    incr clock_pins
  }
}
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
utl::report [format "Clock pins over %s ps: %d, setup %.1f ps, hold %.1f ps" \
  $::env(FEP_ROUTE_CLOCK_PIN_SLEW) $clock_pins $setup $hold]

set channel [open $::env(FEP_ROUTE_MISSES) w]
puts $channel [list set route_misses [list clock_pins $clock_pins setup $setup hold $hold]]
close $channel
