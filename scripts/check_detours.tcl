# DETOURS OF ONE ROUTED DATABASE
# Global and detailed route of every net against its pins' box, with the
# limits that stop the flow's repair and ECO stages (flow/common/detours.tcl).
# Prints one line for each net over a limit and a PASS or FAIL line for each
# kind, and exits 1 on any such net, 2 when the database cannot be read.
if {![info exists ::env(CHECK_DB)] || ![file readable $::env(CHECK_DB)]} {
  puts "DETOUR CHECK FAIL: CHECK_DB must name one readable database"
  exit 2
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  puts "DETOUR CHECK FAIL: $::env(CHECK_DB): $message"
  exit 2
}
source flow/common/detours.tcl
set faults 0
set guides [guide_detours $::detour_guide_limit]
foreach row $guides {
  puts [format "FAIL global route %s %.1f um outside its pins' box" {*}$row]
}
puts [format "%-8s global route: %d nets more than %d um outside their pins' box  %s" \
  [[ord::get_db_block] getName] [llength $guides] $::detour_guide_limit [expr {[llength $guides] ? "FAIL" : "PASS"}]]
set routes [route_detours $::detour_route_limit $::env(CHECK_LENGTHS)]
foreach row $routes {
  puts [format "FAIL detailed route %s %.1f um routed, half perimeter %.1f um" {*}$row]
}
puts [format "%-8s detailed route: %d nets longer than twice their half perimeter plus %d um  %s" \
  [[ord::get_db_block] getName] [llength $routes] $::detour_route_limit [expr {[llength $routes] ? "FAIL" : "PASS"}]]
exit [expr {[llength $guides] + [llength $routes] ? 1 : 0}]
