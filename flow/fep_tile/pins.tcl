# PIN REGION
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins_low [expr {[$die yMin] / double($dbu) + 2.0}]
# 22 um holds the 338 pins only with both M4 and M6 in use.
set pins_high [expr {$pins_low + 22.0}]

# PIN GROUPS
# Each interface stays together with its buses in bit order, starting at the
# corner that faces the spine.
set groups {
  disp_*
  {red_valid red_addr*}
  {red_done red_lower* red_upper* red_scale_*}
  {cfg_valid cfg_we cfg_table cfg_addr* cfg_wdata*}
  {cfg_done cfg_rdata*}
  {clk rst_n tile_idle scan_en scan_in* scan_out*}
}
set signals {}
foreach group $groups {
  set names [lsort -dictionary [lmap port [get_ports $group] { get_full_name $port }]]
  set_io_pin_constraint -group -order -pin_names $names
  lappend signals {*}$names
}

set missing [lmap port [get_ports *] { expr {[get_full_name $port] in $signals ? [continue] : [get_full_name $port]} }]
if {[llength $missing]} {
  error "ports outside every pin group: $missing"
}

# REGION
set_io_pin_constraint -region right:$pins_low-$pins_high -pin_names $signals
