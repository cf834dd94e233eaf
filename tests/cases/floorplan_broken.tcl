# A copy of the placed database with four floorplan faults that the floorplan check must report:
# data bank 0 turned to face away from its channel, pu_valid moved to the east edge, the first
# reserved M7 band removed, and the die made one site row taller than the contract.
read_db $::env(INPUT)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64" && [regexp {u_data_store\D*0\D} [string map {\\ ""} [$inst getName]]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

set pin [lindex [[$block findBTerm pu_valid] getBPins] 0]
set box [$pin getBBox]
set die [$block getDieArea]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm pu_valid]]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 192}] 60000 [$die xMax] 60024
$pin setPlacementStatus "FIRM"

set first ""
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] ne "M7"} continue
  if {$first eq "" || [[$obstruction getBBox] xMin] < [[$first getBBox] xMin]} { set first $obstruction }
}
odb::dbObstruction_destroy $first

set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 270}]]

write_db $::env(OUTPUT)
