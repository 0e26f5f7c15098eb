# PORT HOLD AGAINST FLAT TIMING
# Read by the flow's repair on the routed top only, after the functional
# constraints. The top's own constraints count port budgets from the mean
# clock arrival at its own registers. Flat timing also counts the tiles'
# registers, which the tree reaches earlier (20 ps at FF, 50 ps at SS in the
# flat run of top-route-ports), so there the budgets start 22 ps earlier at FF
# and inputs to the spine's port registers lose that much hold. The repair
# therefore takes clk inputs as changing 25 ps before the budget's start.
set flat_lead 25
set_input_delay -min -$flat_lead {*}$core_side [get_ports {pair_valid pair_data*}]
set_input_delay -min -$flat_lead {*}$core_side [get_ports {axis_tready dec_ready}]
set_input_delay -min -$flat_lead {*}$core_side [get_ports [list rst_n scan_en {*}$core_scan_in]]
