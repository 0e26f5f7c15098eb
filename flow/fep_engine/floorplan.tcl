source flow/common/checks.tcl
source flow/common/scan_swap.tcl

# SCAN FLOPS
if {![swap_scan_flops scan_en]} {
  error "no flop was swapped for a scan flop"
}

# CONSTRAINTS
check_constraints $::env(FEP_SDC_FILE)
