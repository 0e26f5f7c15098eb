source flow/common/checks.tcl
check_constraints $::env(FEP_SDC_FILE)

# The early sign-off run reads the top as a netlist.
write_verilog $::env(RESULTS_DIR)/1_synth.v
