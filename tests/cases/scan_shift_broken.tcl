# A copy of the placed database with two scan faults that the scan shift simulation must report:
# the first flop of chain 5 has its scan enable tied low, and the first clock gate has its test
# enable tied low.
read_db $::env(INPUT)
set block [ord::get_db_block]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] scan_fault_tie]
set low [odb::dbNet_create $block scan_fault_low]
[$tie findITerm L] connect $low

set head ""
foreach iterm [[[$block findBTerm {scan_in[5]}] getNet] getITerms] {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { set head [$iterm getInst] }
}
[$head findITerm SE] disconnect
[$head findITerm SE] connect $low
puts "scan enable of [$head getName] tied low"

foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect $low
    puts "test enable of [$inst getName] tied low"
    break
  }
}
write_db $::env(OUTPUT)
