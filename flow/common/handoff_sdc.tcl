# The mode's constraints are written out resolved, so that the port delays
# carry the routed clock arrivals as numbers.

# The views rest on the constraints that sign-off reads.
if {[info exists ::env(FEP_SCAN_FREE)]} {
  error "FEP_SCAN_FREE is set, which frees scan_en in the functional constraints"
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(FEP_VIEW_DB)
read_spef [file rootname $::env(FEP_VIEW_DB)].spef
set ::clock_tree_built 1
foreach sdc $::env(FEP_MODE_SDC) {
  read_sdc $sdc
}
write_sdc -no_timestamp $::env(FEP_HANDOFF_SDC)
