source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl
source $::env(FLOW_DIR)/scripts/padding.tcl
source $::env(FLOW_DIR)/scripts/clock_nets.tcl
source $::env(FLOW_DIR)/scripts/leaf_balance.tcl
source $::env(FLOW_DIR)/scripts/trunk_cells.tcl

set block [ord::get_db_block]
set clk_net [[$block findBTerm clk] getNet]

# The trunk will run on M6 and M7, so clock wires are estimated with their resistance.
set_wire_rc -clock -layers {M6 M7}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve a group of sinks across its longer side until each part drives at most the load limit,
# counted as the sinks' pin capacitance and a wire as long as the half perimeter of their box.
proc cluster_load {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set pins 0.0
  foreach sink $sinks { set pins [expr {$pins + [lindex $sink 3]}] }
  set wire [expr {($dx + $dy) / double([[ord::get_db_block] getDbUnitsPerMicron]) * $::wire_cap_per_um}]
  return [list [expr {$pins + $wire}] [expr {$dx >= $dy ? 1 : 2}]]
}

proc split_sinks {sinks} {
  lassign [cluster_load $sinks] load axis
  if {[llength $sinks] == 1 || ($load <= $::leaf_load && [llength $sinks] <= $::leaf_limit)} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_sinks [lrange $sorted $half end]]]
}

proc centroid {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc pin_capacitance {iterm} {
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::pin_caps($key)]} {
    set ::pin_caps($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
  }
  return $::pin_caps($key)
}

proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend sinks [list $iterm {*}[location_of [$iterm getInst]] [pin_capacitance $iterm]]
  }
  return $sinks
}

proc move_sinks {sinks net} {
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
}

proc place_at {inst location} {
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# LEAF CLUSTERS
# ICGx1 and BUFx2 reach 60 ps of slew at the typical corner near 8 fF, so a leaf cluster is cut
# to at most 7 fF of pins and estimated wire (M2 to M5, about 0.18 fF/um), and 20 flops.
set leaf_limit 20
set leaf_load 7.0
set wire_cap_per_um 0.18

# CLOCK GATES AT LEAF LEVEL
# A gate whose group spans more than one cluster is cloned, one copy a cluster, each on the same
# enable and test enable and placed at its cluster's centre.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
# Every leaf gate is an ICGx2: in the first full pass, ICGx1 gates into their clusters left 729
# flop clock pins over the 60 ps clock-pin slew that sign-off allows at the typical corner.
set leaf_gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
set clones 0
foreach gate $gates {
  $gate swapMaster $leaf_gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set clusters [split_sinks [sinks_of $gated_net]]
  place_at $gate [centroid [lindex $clusters 0]]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "[$gated_net getName]_leaf$index"]
    [$clone findITerm GCLK] connect $clone_net
    move_sinks $cluster $clone_net
    place_at $clone [centroid $cluster]
    incr clones
  }
}
puts "clock gates: [llength $gates] in the netlist, $clones clones added"

# LEAF BUFFERS
# Free flops on clk get a leaf buffer for each cluster. Each SRAM clock pin (25 fF, as much as
# 40 flops) gets a leaf buffer of its own, so the macros hang on the register tree at the same
# depth as the flops and the tree builder never sees them as macros.
set leaf_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set macro_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set free_flops {}
set macro_pins {}
foreach sink [sinks_of $clk_net] {
  set inst [[lindex $sink 0] getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins $sink
  } else {
    lappend free_flops $sink
  }
}
proc add_leaf_buffer {master cluster name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set leaf_net [odb::dbNet_create $block "${name}_net"]
  [$buffer findITerm A] connect $::clk_net
  [$buffer findITerm Y] connect $leaf_net
  move_sinks $cluster $leaf_net
  place_at $buffer [centroid $cluster]
}
set index 0
foreach cluster [split_sinks $free_flops] {
  add_leaf_buffer $leaf_master $cluster clock_leaf_$index
  incr index
}
# An SRAM's buffer goes to its clock pin, not to the macro's centre, which legalization would
# leave a long wire away from the pin.
set macro_index 0
foreach sink $macro_pins {
  set pin_box [[lindex $sink 0] getBBox]
  set pin_sink [lreplace $sink 1 2 [$pin_box xMin] [$pin_box yMin]]
  add_leaf_buffer $macro_master [list $pin_sink] clock_macro_$macro_index
  incr macro_index
}
puts "leaf buffers: $index for [llength $free_flops] flops, $macro_index for SRAM clock pins"

# ENABLE TREES
# The clones spread each gate's enable and scan_en over its clusters. The scan_en tree that
# placement built for the unsplit gates is taken out down to the port buffer and built again
# for the clones' places; in the second full pass, extending it left clone SE pins at 374 ps of
# slew at SS against Liberty's 320.
set scan_en_net [[$block findBTerm scan_en] getNet]
set tree_buffers {}
set frontier [list $scan_en_net]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend tree_buffers [$inst getName]
    lappend frontier [[$inst findITerm Y] getNet]
  }
}
puts "scan_en tree: [llength $tree_buffers] buffers taken out"
# remove_buffers with no names strips every buffer in the design.
if {[llength $tree_buffers]} {
  remove_buffers {*}$tree_buffers
}

# Every SE pin now hangs on the port net. A new port buffer at the pin drives the root of a tree
# built by clusters, level by level, each buffer at its cluster's centre: repair alone strings
# buffers along the net, and on the second pass's placement it made a chain of 17 BUFx24 from the
# port to the last SE pin (2.3 ns at SS).
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] scan_enable_port]
set root_net [odb::dbNet_create $block scan_enable_root]
set enable_loads [lmap iterm [$scan_en_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
[$port_buffer findITerm A] connect $scan_en_net
[$port_buffer findITerm Y] connect $root_net
foreach iterm $enable_loads {
  $iterm disconnect
  $iterm connect $root_net
}
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
place_at $port_buffer [list [$pin_box xMin] [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]]
set saved_limits [list $leaf_load $leaf_limit]
set enable_sinks [sinks_of $root_net]
set level 0
foreach {master load limit} {BUFx4f_ASAP7_75t_L 40.0 48 BUFx8_ASAP7_75t_L 50.0 16 BUFx12f_ASAP7_75t_L 60.0 8} {
  if {[llength $enable_sinks] <= 8} break
  incr level
  set leaf_load $load
  set leaf_limit $limit
  set next_sinks {}
  set index 0
  foreach cluster [split_sinks $enable_sinks] {
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    move_sinks $cluster $net
    place_at $buffer [centroid $cluster]
    set input [$buffer findITerm A]
    lappend next_sinks [list $input {*}[location_of $buffer] [pin_capacitance $input]]
    incr index
  }
  puts "scan_en tree level $level: $index $master"
  set enable_sinks $next_sinks
}
lassign $saved_limits leaf_load leaf_limit
estimate_parasitics -placement
repair_design

legalize_clear {clk pclk}
check_placement -verbose

# TRUNK
# The tree builder buffers only the nets from the clock pins to the leaf gates and buffers; the
# leaf nets stay as built above, one driver a cluster.
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$clk_net getName] [[[$block findBTerm pclk] getNet] getName]] \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -balance_levels -apply_ndr none

# HEAVY TREE NETS
# The tree builder left last-level nets of up to 33 leaf gates (65 to 91 fF), whose loads read
# 86 ps of slew at the typical corner against sign-off's 60. A tree net over 35 fF of pins and
# estimated wire is cut in halves across its longer side, each further half driven by a copy of
# its buffer on the same input, so no level is added.
# A copy loads the net above it, so the cut repeats, at most three times, until no net is over.
for {set round 1} {$round <= 3} {incr round} {
  set tree_splits [split_heavy_nets {clk pclk} 35.0]
  puts "heavy tree nets, round $round: $tree_splits buffer copies added"
  if {$tree_splits == 0} break
}

# TIMING WITH THE TREE
# Port delays are now taken from the propagated mean arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_latency -clocks clk -scenes slow -digits 1

# TRUNK SPACING
# With the spaced trunk, trunk cells are spaced and made FIRM before the leaves are balanced, and
# a leaf whose net the move took over its budget is sized up and spaced again with its new
# outline.
set spaced_trunk [expr {[info exists ::env(SPACED_TRUNK)] && $::env(SPACED_TRUNK)}]
set cross_net [expr {[info exists ::env(TRUNK_CROSS_NET)] ? $::env(TRUNK_CROSS_NET) : 0}]
if {$spaced_trunk} {
  space_trunk_cells {clk pclk} $cross_net
  legalize_clear {clk pclk}
  if {[size_leaves {clk pclk} $leaf_load]} {
    space_trunk_cells {clk pclk} $cross_net
    legalize_clear {clk pclk}
  }
  report_trunk_moves {clk pclk} "after spacing"
  estimate_parasitics -placement
  report_clock_latency -clocks clk -scenes slow -digits 1
}

# LEAF BALANCING
# The first tree spread its sink arrivals over about 115 ps at the slow corner against the 80 ps
# limit: leaves behind a clock gate, behind a lightly loaded gate or on a heavy last-level net
# differ by up to 60 ps (clock tree record). Early leaves get a BUFx2 ahead of them, in up to four
# rounds, until every leaf lies within 40 ps of the latest. So balanced, the second full pass read
# 49.6 ps of skew at SS on its extracted parasitics.
# With the spaced trunk, the buffers of each round are spaced and legalized before the next round
# reads the arrivals, so that the leaves are balanced on the cells' final places.
if {$spaced_trunk} {
  set delay_buffers 0
  for {set round 1} {$round <= 5} {incr round} {
    set added [balance_leaves {clk} BUFx2_ASAP7_75t_L 40.0 1]
    if {$added == 0} break
    incr delay_buffers $added
    space_trunk_cells {clk pclk} $cross_net
    legalize_clear {clk pclk}
  }
  report_trunk_moves {clk pclk} "after balancing"
} else {
  set delay_buffers [balance_leaves {clk} BUFx2_ASAP7_75t_L 40.0 4]
}
puts "leaf balance: $delay_buffers delay buffers"

source $::env(FLOW_DIR)/scripts/scan_restitch.tcl

# Trunk cells leave the reserved M7 bands before legalization.
legalize_clear {clk pclk}
check_placement -verbose
puts "trunk cells under a reserved band after legalization: [cells_in_bands {clk pclk}]"
write_db $::env(TREE_OUTPUT)

estimate_parasitics -placement
report_clock_latency -clocks clk -scenes slow -digits 1
report_clock_latency -clocks clk -scenes fast -digits 1
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay min -scenes fast -format slack_only -digits 1

# SETUP REPAIR
repair_timing -setup -skip_last_gasp -max_passes 5
legalize_clear {clk pclk}
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# HOLD REPAIR
# The flow's constraints leave the test ports free, so scan hops and the scan_in ports are
# repaired here too. The margin covers the step to extracted parasitics.
repair_timing -hold -hold_margin 15 -max_buffer_percent 20

# LEGALIZATION
legalize_clear {clk pclk}
optimize_mirroring
check_placement -verbose
puts "trunk cells under a reserved band after legalization: [cells_in_bands {clk pclk}]"

estimate_parasitics -placement
report_clock_latency -clocks clk -scenes slow -digits 1
report_clock_latency -clocks clk -scenes fast -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay min -scenes slow -format slack_only -digits 1
report_checks -path_delay min -scenes fast -format slack_only -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $::env(OUTPUT)
