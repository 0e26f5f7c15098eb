# CLOCK
# Second stepping: hold uncertainty rises to 10 ps, setup stays at 35 ps.
set_clock_uncertainty -hold 10 [get_clocks clk]

# The 130 ps bar on data nets is in fep_tile_eco_slew.sdc, which the flow reads
# and sign-off does not.
