source flow/common/checks.tcl
check_constraints $::env(FEP_SDC_FILE)
