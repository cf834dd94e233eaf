# Lists what the final database holds, for comparison with the views written from it.
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(FINAL)/rfs.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set out [open $::env(READBACK)/database.txt w]
set physical 0
set instances 0
foreach inst [$block getInsts] {
  incr instances
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} { incr physical }
}
puts $out "instances $instances"
puts $out "physical_only $physical"
set signal 0
set supply 0
set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    incr supply
    continue
  }
  incr signal
  if {[$net getWire] ne "NULL"} { lappend routed [$net getName] }
}
puts $out "signal_nets $signal"
puts $out "supply_nets $supply"
puts $out "routed_nets [llength $routed]"
puts $out "ports [llength [$block getBTerms]]"
puts $out [format "die %.3f %.3f" [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}]]
foreach grid [$block getTrackGrids] {
  if {[[$grid getTechLayer] getName] ne "M7"} continue
  set xs [$grid getGridX]
  puts $out [format "m7_tracks %.3f %.3f %d" [expr {[lindex $xs 0] / double($dbu)}] \
    [expr {([lindex $xs 1] - [lindex $xs 0]) / double($dbu)}] [llength $xs]]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out [format "pin %s %s %.3f %.3f %.3f %.3f" [$bterm getName] [[$box getTechLayer] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
}
close $out

set out [open $::env(READBACK)/routed_nets.txt w]
puts $out [join $routed \n]
close $out
