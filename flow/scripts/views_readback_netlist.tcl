# Links a hand-off netlist on its own and, where given, times it with the hand-off constraints
# and parasitics.
source $::env(FLOW_DIR)/scripts/views_corner.tcl
read_verilog $::env(NETLIST)
link_design rfs
set block [ord::get_db_block]

set out [open $::env(READBACK_FILE) w]
set physical 0
foreach inst [$block getInsts] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} { incr physical }
}
set signal 0
set supply 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { incr supply } else { incr signal }
}
puts $out "instances [llength [$block getInsts]]"
puts $out "physical_only $physical"
puts $out "signal_nets $signal"
puts $out "supply_nets $supply"
puts $out "ports [llength [$block getBTerms]]"

if {[info exists ::env(MODE_SDC)]} {
  if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    report_parasitic_annotation -report_unannotated > $::env(READBACK_FILE).annotation
  }
  read_sdc $::env(MODE_SDC)
  puts $out "clocks [llength [all_clocks]]"
  set propagated 0
  foreach clock [all_clocks] {
    if {[get_property $clock is_propagated]} { incr propagated }
  }
  puts $out "propagated $propagated"
  puts $out [format "setup_wns %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $out [format "hold_wns %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
}
close $out
