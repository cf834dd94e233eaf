# A copy of a database with the tree built, in which the second load of the first trunk net with
# two or more cell loads is moved into the row above the first, with its input pin over the first's,
# so that their pin windows meet.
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
  $second setPlacementStatus PLACED
  $second setOrient [$first getOrient]
  set first_pin [[lindex [lmap iterm [$first getITerms] {expr {[$iterm getNet] eq $net ? $iterm : [continue]}}] 0] getBBox]
  set second_pin [[lindex [lmap iterm [$second getITerms] {expr {[$iterm getNet] eq $net ? $iterm : [continue]}}] 0] getBBox]
  set shift [expr {[$first_pin xMin] - [$second_pin xMin]}]
  set second_box [$second getBBox]
  $second setLocation [expr {[$second_box xMin] + $shift}] [expr {[$box yMin] + [$box getDY]}]
  puts "[$second getName] moved into the row above [$first getName], pin over pin, on $name"
  break
}
write_db $::env(OUTPUT)
