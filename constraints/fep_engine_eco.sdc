# CLOCKS
# Second stepping: hold uncertainty rises to 10 ps, setup stays at 35 ps.
set_clock_uncertainty -hold 10 [get_clocks {clk reg_clk}]

# DESIGN LIMITS
# Data nets must switch within 130 ps. The clock tree is frozen from the first
# stepping, so clock nets keep its 180 ps bar, which the design-wide limit of
# the base constraints already sets.
set_max_transition 130 -data_path [all_clocks]
