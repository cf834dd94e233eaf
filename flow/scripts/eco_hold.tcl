# HOLD MARGIN AT FF ON THE ROUTED DATABASE
# Release 2.0's sign-off read hold at FF 1.5 ps below the ECO's own reading on the input-port paths
# (axi_rdata[76] to u_miss_engine/beat_data[76]: +10.7 against +12.1 ps), all of it in the clock
# arrival at the port's reference register, behind a leaf clock gate. Hold is repaired here to
# 14 ps at the fast corner by the ECO's reading; setup is left as round four left it.
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl
source $::env(FLOW_DIR)/scripts/padding.tcl
source $::env(FLOW_DIR)/scripts/clock_nets.tcl

set block [ord::get_db_block]

# With the spaced trunk, placement estimates are made first, so that setup repair builds Steiner
# trees for the nets that it rebuffers. Without them it takes a routed net's tree from the global
# router, which derives it from the detailed wires, and in the fifth full pass it stopped on a tree
# that reached 1 of the 4 loads of u_window/_00267_ (RSZ-0074). The extracted parasitics read next
# replace the estimates for timing.
if {[info exists ::env(SPACED_TRUNK)] && $::env(SPACED_TRUNK)} {
  estimate_parasitics -placement
}

# The platform has one set of extraction rules, so the same parasitics serve both corners.
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }

set hold_margin 14.0

proc misses {} {
  set setup [sta::worst_slack -max]
  set hold_slow [sta::worst_slack -min -scene slow]
  set hold_fast [sta::worst_slack -min -scene fast]
  set slews [sta::max_slew_violation_count]
  puts [format "setup %.1f ps, hold %.1f ps (slow) %.1f ps (fast), slew violations %d" \
    $setup $hold_slow $hold_fast $slews]
  return [expr {$setup < 0 || $hold_slow < 0 || $hold_fast < $::hold_margin || $slews > 0}]
}

proc worst_paths {} {
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

worst_paths
if {![misses]} {
  puts "ECO: nothing to repair"
  file copy -force $::env(INPUT) $::env(OUTPUT)
  exit
}
file delete -force $::env(OUTPUT)

# REPAIR
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The trunk keeps its M6 and M7 wires: the incremental router leaves special nets alone.
set trunk [trunk_nets {clk pclk}]
foreach net $trunk { $net setSpecial }

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2

# LEGALIZATION
# Unchanged cells are locked around detailed placement, so only added and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
pad_masters
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets on added or resized cells lose their wires and are routed again, globally when incremental
# routing ends and in detail by eco_route.tcl. Repair had already taken the wires of most of them,
# so they are counted after the global route, as nets left without wire.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental
set unrouted [llength [lmap net [dict values $changed] {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]]
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $masters]}] cells added, [dict size $changed] nets on added or resized cells, $unrouted of them without wire to be routed again"
foreach net $trunk { $net clearSpecial }

# The placed and globally routed ECO database; eco_route.tcl routes it in sessions of its own.
write_db $::env(ECO_PLACED)
