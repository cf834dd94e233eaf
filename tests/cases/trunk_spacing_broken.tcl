# A copy of a database with the tree built, in which the second load of the first trunk net with
# two or more cell loads is moved to abut the first, so that their allowances touch.
read_db $::env(INPUT)
set block [ord::get_db_block]
source [file join [file dirname [info script]] ../../scripts/clock_network.tcl]

dict for {name entry} [dict get [clock_network clk] nets] {
  lassign $entry net kind
  if {$kind ne "trunk"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] < 2} continue
  lassign $loads first second
  set box [$first getBBox]
  $second setOrient [$first getOrient]
  $second setLocation [$box xMax] [$box yMin]
  $second setPlacementStatus PLACED
  puts "[$second getName] moved to abut [$first getName] on $name"
  break
}
write_db $::env(OUTPUT)
