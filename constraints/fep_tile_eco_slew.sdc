# DESIGN LIMITS
# Second stepping: data nets must switch within 130 ps. The clock tree is
# frozen from the first stepping, so clock nets keep its 180 ps bar, which
# the design-wide limit of the base constraints already sets.
#
# The ECO stage reads this file; sign-off and the hand-off constraints do not.
# OpenSTA holds the pins of propagated clock nets to a -data_path limit as
# well: in the top's ECO it held three clock gates' output nets of the frozen
# tree (133 to 157 ps at SS, built under 180 ps) to 130 ps, though the same
# timer counts their drivers in the clock network. So the data-only bar is
# measured by make check-data-slew, and sign-off judges the 180 ps bar.
set_max_transition 130 -data_path [all_clocks]
