source flow/common/checks.tcl

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
