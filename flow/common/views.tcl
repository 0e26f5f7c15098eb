# One corner a session: with two loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the level above.
set view_corner $::env(CORNERS)
set views $::env(FEP_VIEWS)
set name $::env(DESIGN_NAME)

# The views rest on the constraints that sign-off reads.
if {[info exists ::env(FEP_SCAN_FREE)]} {
  error "FEP_SCAN_FREE is set, which frees scan_en in the functional constraints"
}

# DESIGN
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FEP_VIEW_DB)
read_sdc $::env(FEP_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS AND CLOCKS
# A database from the clock tree on has a real tree, so its latency goes into
# the arcs. The source latency stays out, as the level above provides it.
set spef [file rootname $::env(FEP_VIEW_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} [file tail $::env(FEP_VIEW_DB)]]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -library_name ${name}_$view_corner -cell_name $name $views/${name}_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}
