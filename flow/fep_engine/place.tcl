source flow/common/checks.tcl

# SUPPLIES
# Port buffers and the placer's repair buffers come after the grid.
global_connect
check_supplies
