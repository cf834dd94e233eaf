# ROUTE THE NEW AND CHANGED NETS
# Every net on a new cell loses its wire and is routed again, globally here and in detail by the
# base's eco_route.tcl, which holds the trunk with its new stubs. Nets that the stub stage took up
# to clear the stubs' pin windows have no wire either and are routed with them.
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl
source $::env(FLOW_DIR)/scripts/clock_nets.tcl
set block [ord::get_db_block]

set trunk [trunk_nets {clk pclk}]
foreach net $trunk { $net setSpecial }
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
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
global_route -end_incremental
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr unrouted }
}
foreach net $trunk { $net clearSpecial }
puts "eco1 route: [dict size $changed] nets on new cells, $unrouted signal nets without wire to be routed"
write_db $::env(ECO_PLACED)
