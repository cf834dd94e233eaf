source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl
source $::env(FLOW_DIR)/scripts/padding.tcl
source $::env(FLOW_DIR)/scripts/clock_nets.tcl

set block [ord::get_db_block]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

proc misses {} {
  set setup [sta::worst_slack -max]
  set hold_slow [sta::worst_slack -min -scene slow]
  set hold_fast [sta::worst_slack -min -scene fast]
  set slews [sta::max_slew_violation_count]
  puts [format "setup %.1f ps, hold %.1f ps (slow) %.1f ps (fast), slew violations %d" \
    $setup $hold_slow $hold_fast $slews]
  return [expr {$setup < 0 || $hold_slow < 0 || $hold_fast < 0 || $slews > 0}]
}

if {![misses]} {
  puts "ECO: nothing to repair"
  write_db $::env(OUTPUT)
  exit
}

# LOCKED PLACEMENT
# Cells in the routed layout stay where they are; only cells that repair adds or resizes move.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}

# The trunk keeps its M6 and M7 wires: the incremental router leaves special nets alone.
set trunk [trunk_nets {clk pclk}]
foreach net $trunk { $net setSpecial }

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -max_passes 3
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_ports {scan_in[*]}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports {scan_in[*]}]
pad_masters
detailed_placement

# Nets on added or resized cells lose their wires and are routed again.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "ECO: $changed nets routed again"
global_route -end_incremental
foreach net $trunk { $net clearSpecial }

# DETAILED ROUTE
set_routing_layers -signal M2-M7 -clock M2-M7
detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -droute_end_iter 64 -verbose 1
puts "routing violations: [detailed_route_num_drvs]"

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
misses

write_db $::env(OUTPUT)
