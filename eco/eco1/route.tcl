# ROUTE THE NEW AND CHANGED NETS
# Every net on a new cell loses its wire and is routed again, globally here and in detail by the
# base's eco_route.tcl, which holds the trunk with its new stubs.
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl
source $::env(FLOW_DIR)/scripts/clock_nets.tcl
source $::env(FLOW_DIR)/scripts/trunk_hold.tcl
set block [ord::get_db_block]

set trunk [trunk_nets {clk pclk}]
foreach net $trunk { $net setSpecial }
set_routing_layers -signal M2-M7 -clock M2-M7
# The nets on new cells are routed globally alone: every other net is made special for the pass, with
# its guides held aside. The incremental router was tried first and gave the new nets no guide, since
# they were connected before it started watching, and the detailed router then left them open.
set changed {}
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco1] eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  $net setSpecial
  lappend others $net
}
set held_guides [hold_guides $others]
foreach net [dict values $changed] { $net clearGuides }
global_route -allow_congestion -verbose
restore_guides $held_guides
foreach net $others { $net clearSpecial }
set guided 0
foreach net [dict values $changed] {
  if {[llength [$net getGuides]]} { incr guided }
}
if {$guided != [dict size $changed]} { error "[expr {[dict size $changed] - $guided}] changed nets have no route guide" }
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
foreach net $trunk { $net clearSpecial }
puts "eco1 route: [dict size $changed] nets on new cells, each with a route guide, $unrouted signal nets without wire to be routed"
write_db $::env(ECO_PLACED)
