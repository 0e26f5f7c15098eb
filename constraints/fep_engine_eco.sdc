# CLOCKS
# Second stepping: hold uncertainty rises to 10 ps, setup stays at 35 ps.
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# The 130 ps bar on data nets is in fep_engine_eco_slew.sdc, which the flow reads
# and sign-off does not.
