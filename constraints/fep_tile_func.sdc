# CLOCK
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# MODE
# Shift is off in functional operation. The flow exports FEP_SCAN_FREE to leave
# scan_en free, so that hold repair also sees the scan paths.
if {![info exists ::env(FEP_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only at the shift period, where the shift constraints
  # time it, so the flow does not repair its setup at the core period.
  set_false_path -setup -from [get_ports scan_en]
}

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
set input_budget 600
set output_budget 600

# DISPATCH
set_input_delay -max $input_budget {*}$outside [get_ports disp_*]
set_input_delay -min 0 {*}$outside [get_ports disp_*]

# SWEEP
set_input_delay -max $input_budget {*}$outside [get_ports {red_valid red_addr*}]
set_input_delay -min 0 {*}$outside [get_ports {red_valid red_addr*}]
set_output_delay -max $output_budget {*}$outside [get_ports {red_done red_lower* red_upper* red_scale_*}]
set_output_delay -min 0 {*}$outside [get_ports {red_done red_lower* red_upper* red_scale_*}]

# TABLE ACCESS
set_input_delay -max $input_budget {*}$outside [get_ports {cfg_valid cfg_we cfg_table cfg_addr* cfg_wdata*}]
set_input_delay -min 0 {*}$outside [get_ports {cfg_valid cfg_we cfg_table cfg_addr* cfg_wdata*}]
set_output_delay -max $output_budget {*}$outside [get_ports {cfg_done cfg_rdata*}]
set_output_delay -min 0 {*}$outside [get_ports {cfg_done cfg_rdata*}]

# STATUS
set_output_delay -max $output_budget {*}$outside [get_ports tile_idle]
set_output_delay -min 0 {*}$outside [get_ports tile_idle]

# RESET AND TEST
# scan_en and scan_in come unregistered from the top's north pins, which have
# half the cycle outside, so the top keeps 800 ps for them. rst_n comes from
# the top's register beside its north pin and crosses up to half the top to
# the tile's pin, and inside it reaches only the register beside that pin, so
# it takes the same budget.
set test_budget 800
set_input_delay -max $test_budget {*}$outside [get_ports {rst_n scan_en scan_in*}]
set_input_delay -min 0 {*}$outside [get_ports {rst_n scan_en scan_in*}]
set_output_delay -max $test_budget {*}$outside [get_ports scan_out*]
set_output_delay -min 0 {*}$outside [get_ports scan_out*]
