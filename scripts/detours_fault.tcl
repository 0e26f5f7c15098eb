# Writes a copy of a routed top with one planted detour: pair_data[0] gains
# a wire and a guide that run 100 um north from its pins' box. The detour
# check must fail on that net, in both kinds of route.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set net [$block findNet {pair_data[0]}]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  puts "DETOUR FAULT: no routed net pair_data\[0\] in $::env(CHECK_DB)"
  exit 2
}
set box [$net getTermBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [$box yMin]
set m3 [$tech findLayer M3]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $m3 ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 100000}]
$encoder end
set rect [odb::Rect]
$rect init $x $y [expr {$x + 1000}] [expr {$y + 100000}]
odb::dbGuide_create $net $m3 $m3 $rect 0
write_db $::env(FAULT_DB)
