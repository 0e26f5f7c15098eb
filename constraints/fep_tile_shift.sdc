# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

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
set outside [at_mean_arrival clk]
set budget 5000

# DISPATCH, SWEEP AND TABLE ACCESS
set inputs [get_ports {disp_* red_valid red_addr* cfg_valid cfg_we cfg_table cfg_addr* cfg_wdata*}]
set outputs [get_ports {red_done red_lower* red_upper* red_scale_* cfg_done cfg_rdata* tile_idle}]
set_input_delay -max $budget {*}$outside $inputs
set_input_delay -min 0 {*}$outside $inputs
set_output_delay -max $budget {*}$outside $outputs
set_output_delay -min 0 {*}$outside $outputs

# RESET AND TEST
set_input_delay -max $budget {*}$outside [get_ports {rst_n scan_in*}]
set_input_delay -min 0 {*}$outside [get_ports {rst_n scan_in*}]
set_output_delay -max $budget {*}$outside [get_ports scan_out*]
set_output_delay -min 0 {*}$outside [get_ports scan_out*]
