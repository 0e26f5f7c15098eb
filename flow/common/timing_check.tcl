# The flow's view of a routed database, as the ECO reads it: one extraction
# for both corners, read again after the constraints. Used to measure how far
# the flow's figures lie from sign-off's.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set spef $::env(FEP_CHECK_DIR)/check.spef
set ::env(FEP_ECO_START) $::env(FEP_CHECK_DB)
set ::env(FEP_ECO_SPEF) $spef
exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  flow/common/eco_extract.tcl >@ stdout 2>@ stderr
read_db $::env(FEP_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
foreach sdc $::env(FEP_CHECK_SDC) {
  source $sdc
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# REPORTS
foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    utl::report "WORST $check $corner"
    report_checks -path_delay $delay -corner $corner -group_path_count 30 -endpoint_path_count 1 \
      -format end -digits 1
  }
}
file delete $spef
