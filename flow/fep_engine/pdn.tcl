# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND CHANNELS
# The tiles block M1 to M6, so the rails and the M5 and M6 stripes stop at
# their edges, while M7 to M9 run over the whole die.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# Each tile draws its 26 mW through its M6 pins, which the drop analysis
# loads at the tile's centre line. With M7 at 10.8 um and M8 and M9 at
# 1.6 um every 21.6 um, that put the tile centres 21.8 mV down against the
# top's 14 mV. M7 carries almost no signal, so its straps are twice as dense,
# and M8 and M9 are as wide as the rules allow at half the pitch (9.3 mV).
# The bump columns stay over straps of their own rail.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.448 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.2 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 and V8 cuts at the default pitch break the spacing rules of the deck,
# although the flow's own checks pass them.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILES
# Each tile's M6 supply pins are joined from the M7 straps above them. The
# spine's M6 stripes end at their last M7 strap, which lay 0.1 um from the
# east tiles' pin edge and left the routes into those pins no room, so the
# stripes keep the rows' halo from every tile.
define_pdn_grid -name tiles -macro -cells fep_tile -voltage_domains CORE -grid_over_boundary \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# FRAME BANKS
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid banks -layers {M4 M5}
