# A copy of a database with faults that the rule audit must report: a new flop abutting the right
# side of the first flop in the block, an M7 supply strap across the third reserved band, and, on
# a routed database, an M7 signal wire across the sixth.
read_db $::env(INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set die [$block getDieArea]

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set neighbour [odb::dbInst_create $block [$inst getMaster] padding_fault_flop]
  $neighbour setOrient [$inst getOrient]
  $neighbour setLocation [$box xMax] [$box yMin]
  $neighbour setPlacementStatus PLACED
  puts "padding_fault_flop abuts [$inst getName]"
  break
}

set centre [expr {[$die xMin] + 2.5 * [$die dx] / 8}]
set strap [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $strap $m7 [expr {round($centre) - 50}] [$die yMin] [expr {round($centre) + 50}] [$die yMax] STRIPE
puts "VSS strap on M7 at x [expr {$centre / 1000.0}] um"

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
  set centre [expr {round([$die xMin] + 5.5 * [$die dx] / 8)}]
  set net [odb::dbNet_create $block band_fault_wire]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $m7 ROUTED
  $encoder addPoint $centre [expr {[$die yMin] + 1000}]
  $encoder addPoint $centre [expr {[$die yMin] + 5000}]
  $encoder end
  puts "signal wire on M7 at x [expr {$centre / 1000.0}] um"
}
write_db $::env(OUTPUT)
