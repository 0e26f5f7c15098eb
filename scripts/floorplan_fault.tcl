# Writes a copy of a placed database with one deliberate floorplan fault: the
# window table turned to face its pins outward, and one signal pin moved to
# the opposite edge. The floorplan check must fail on it.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

set die [$block getDieArea]
set bterm [$block findBTerm clk]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set layer [$box getTechLayer]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [$die xMin] [$die yMin] [expr {[$die xMin] + $height}] [expr {[$die yMin] + $width}]
$bpin setPlacementStatus PLACED

write_db $::env(FAULT_DB)
