# CLOCKS
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 5 [get_clocks {clk reg_clk}]

# MODE
# Scan shift: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so their delays take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fake*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fake*]

# DESIGN LIMITS
set_max_transition 180 [current_design]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]
set budget [expr {0.5 * $period}]

# PAIR LINK, BENNETT STREAM AND DECISIONS
set core_inputs [get_ports {pair_valid pair_data* axis_tready dec_ready}]
set core_outputs [get_ports {pair_credit axis_tvalid axis_tdata* axis_tlast dec_valid dec_data*}]
set_input_delay -max $budget {*}$core_side $core_inputs
set_input_delay -min 0 {*}$core_side $core_inputs
set_output_delay -max $budget {*}$core_side $core_outputs
set_output_delay -min 0 {*}$core_side $core_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_err}]
set_input_delay -max $budget {*}$register_side $register_inputs
set_input_delay -min 0 {*}$register_side $register_inputs
set_output_delay -max $budget {*}$register_side $register_outputs
set_output_delay -min 0 {*}$register_side $register_outputs

# REGISTER PORT CROSSING
# The chains never mix the clocks, so the crossings are bounded as in
# functional operation, to one functional clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The handshake holds the crossing data for several cycles of both clocks, so
# no hold check applies between them.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# RESET AND TEST
# Chains 0 to 19 shift on clk. Chain 20 holds the register port's flops and
# shifts on reg_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay -max $budget {*}$core_side [get_ports [list rst_n {*}$core_scan_in]]
set_input_delay -min 0 {*}$core_side [get_ports [list rst_n {*}$core_scan_in]]
set_output_delay -max $budget {*}$core_side [get_ports $core_scan_out]
set_output_delay -min 0 {*}$core_side [get_ports $core_scan_out]
set_input_delay -max $budget {*}$register_side [get_ports {scan_in[20]}]
set_input_delay -min 0 {*}$register_side [get_ports {scan_in[20]}]
set_output_delay -max $budget {*}$register_side [get_ports {scan_out[20]}]
set_output_delay -min 0 {*}$register_side [get_ports {scan_out[20]}]
