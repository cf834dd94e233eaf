# A copy of a database in which every other LVT logic cell is swapped for its SLVT twin, which
# puts the SLVT share over the limit.
read_db $::env(INPUT)
set db [ord::get_db]
set swapped 0
set turn 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [string match TAPCELL* $base]} continue
  if {[incr turn] % 2} continue
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "swapped $swapped cells to SLVT"
write_db $::env(OUTPUT)
