# A copy of a database in which the first spare NAND2 has one input taken off its group's tie net.
read_db $::env(INPUT)
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [string match NAND2* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
}
set names [lsort $names]
if {![llength $names]} { error "no spare NAND2 in $::env(INPUT)" }
set gate [$block findInst [lindex $names 0]]

# odb refuses to edit a dont_touch instance or a pin of a dont_touch net (ODB-0370, ODB-0372), so
# both flags are lifted for the edit and set again after it, leaving the input as the copy's only
# fault.
foreach iterm [$gate getITerms] {
  if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  puts "[$gate getName]/[[$iterm getMTerm] getName] taken off [$net getName]"
  $gate setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch 1
  $gate setDoNotTouch 1
  break
}
write_db $::env(OUTPUT)
