# A copy of a database in which the first spare XOR2 has its VSS pin taken off VSS.
read_db $::env(INPUT)
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [string match XOR2* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
}
set names [lsort $names]
if {![llength $names]} { error "no spare XOR2 in $::env(INPUT)" }
set gate [$block findInst [lindex $names 0]]
set pin [$gate findITerm VSS]
if {[$pin getNet] eq "NULL"} { error "[$gate getName]/VSS is already open" }

# odb refuses to edit a dont_touch instance (ODB-0370), so the flag is lifted for the edit and set
# again after it, leaving the supply pin as the copy's only fault.
$gate setDoNotTouch 0
puts "[$gate getName]/VSS taken off [[$pin getNet] getName]"
$pin disconnect
$gate setDoNotTouch 1
write_db $::env(OUTPUT)
