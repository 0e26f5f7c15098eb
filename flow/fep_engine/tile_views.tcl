# One corner a session: with two loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set view_corner $::env(CORNERS)
set views $::env(FEP_VIEWS)

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FEP_TILE_DB)
read_sdc $::env(FEP_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS AND CLOCKS
# A database from the clock tree on has a real tree, so its latency goes into
# the arcs. The source latency stays out, as the top's tree provides it.
estimate_parasitics -placement
if {[regexp {^[4-6]_} [file tail $::env(FEP_TILE_DB)]]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name fep_tile_$view_corner -cell_name fep_tile $views/fep_tile_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/fep_tile.lef
}
