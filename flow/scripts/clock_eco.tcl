# CLOCK ECO ON THE ROUTED DATABASE
# Reads the leaf figures that clock_budget.tcl took from the extracted parasitics at TT and SS.
# A leaf over the clock-pin slew budget, or one that sets insertion delay or skew over budget by
# arriving late, gets the next size up; a leaf that sets skew over budget by arriving early gets
# a delay buffer ahead of it. Changed cells are legalized with every other cell locked, and lose
# the wires of their nets, which eco_route.tcl routes again with the rest of the trunk held. With
# nothing to change, the input is copied to OUTPUT.
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl
source $::env(FLOW_DIR)/scripts/padding.tcl
source $::env(FLOW_DIR)/scripts/clock_nets.tcl
source $::env(FLOW_DIR)/scripts/leaf_balance.tcl
source $::env(FLOW_DIR)/scripts/trunk_cells.tcl
set block [ord::get_db_block]

set slew_budget 55.0
set skew_budget 60.0
set insertion_budget 320.0

proc read_leaves {path} {
  set file [open $path]
  set leaves {}
  foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign $line name master port slew latest earliest
    dict set leaves $name [list $slew $latest $earliest $port]
  }
  close $file
  if {![dict size $leaves]} { error "no leaves in $path" }
  return $leaves
}
set typical [read_leaves $::env(LEAVES_TT)]
set slow [read_leaves $::env(LEAVES_SS)]

# DECISIONS
set latest 0.0
set earliest ""
# Insertion delay and skew are budgets of clk; the leaves of pclk are judged on slew only.
dict for {name figures} $slow {
  lassign $figures slew late early port
  if {$late eq "" || $port ne "clk"} continue
  set latest [expr {max($latest, $late)}]
  if {$earliest eq "" || $early < $earliest} { set earliest $early }
}
set late_limit [expr {min($insertion_budget, $earliest + $skew_budget)}]
# Late leaves are sized toward the late limit, so the early limit counts from the latest that
# remains after them.
set early_limit [expr {min($latest, $late_limit) - $skew_budget}]
puts [format "clock ECO: leaf arrivals at SS %.1f to %.1f ps, late limit %.1f ps, early limit %.1f ps" \
  $earliest $latest $late_limit $early_limit]

set upsize {}
set delay {}
dict for {name figures} $typical {
  set slew [lindex $figures 0]
  if {$slew > $slew_budget} { dict set upsize $name [format "clock-pin slew %.1f ps at TT" $slew] }
}
dict for {name figures} $slow {
  lassign $figures slew late early port
  if {$late eq "" || $port ne "clk"} continue
  if {$late > $late_limit} {
    dict set upsize $name [format "arrival %.1f ps at SS" $late]
  } elseif {$early < $early_limit} {
    dict set delay $name [format "arrival %.1f ps at SS" $early]
  }
}

if {![dict size $upsize] && ![dict size $delay]} {
  puts "clock ECO: every leaf within its budgets"
  file copy -force $::env(INPUT) $::env(OUTPUT)
  exit
}
file delete -force $::env(OUTPUT)

# EDITS
# The trunk is special while the leaf nets are routed globally, so the incremental router leaves
# it alone.
set trunk [trunk_nets {clk pclk}]
foreach net $trunk { $net setSpecial }
global_route -start_incremental
set changed {}
dict for {name reason} $upsize {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $leaf_steps $master]} {
    puts "clock ECO: $name ($master, $reason) has no larger size"
    continue
  }
  set bigger [lindex [dict get $leaf_steps $master] 0]
  $inst swapMaster [[ord::get_db] findMaster $bigger]
  lappend changed $inst
  puts "clock ECO: $name $master to $bigger, $reason"
}
set serial 0
dict for {name reason} $delay {
  set inst [$block findInst $name]
  set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set feed [$input getNet]
  while {[$block findInst "clock_eco_delay_$serial"] ne "NULL"} { incr serial }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "clock_eco_delay_$serial"]
  set net [odb::dbNet_create $block "clock_eco_delay_${serial}_net"]
  $net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $input connect $net
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend changed $inst $buffer
  puts "clock ECO: clock_eco_delay_$serial ahead of $name, $reason"
}

# LEGALIZATION
# Only the changed cells move; every other cell is locked where it stands.
set moving {}
foreach inst $changed {
  dict set moving [$inst getName] [lrange [$inst getLocation] 0 1]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
pad_masters
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set dbu [$block getDbUnitsPerMicron]
foreach inst $changed {
  $inst setPlacementStatus FIRM
  lassign [dict get $moving [$inst getName]] x y
  lassign [$inst getLocation] x1 y1
  puts [format "clock ECO: %s placed %.2f um from where it stood" [$inst getName] [expr {(abs($x1 - $x) + abs($y1 - $y)) / double($dbu)}]]
}
check_placement -verbose

# WIRES OF THE CHANGED NETS
set trunk [trunk_nets {clk pclk}]
set trunk_names {}
foreach net $trunk { dict set trunk_names [$net getName] 1 }
set again {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict set again [$net getName] $net
  }
}
set trunk_again [lmap net [dict values $again] {expr {[dict exists $trunk_names [$net getName]] ? $net : [continue]}}]
puts "clock ECO: [llength $changed] cells changed, [dict size $again] nets to route again, [llength $trunk_again] of them on the trunk"

# Leaf nets are routed globally around the trunk, the changed trunk nets then on M6 and M7 alone.
foreach net $trunk { $net setSpecial }
global_route -end_incremental
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial] && !($net in $trunk_again)} continue
  if {$net in $trunk_again} {
    $net clearSpecial
    continue
  }
  $net setSpecial
  lappend others $net
}
set_routing_layers -signal M6-M7 -clock M6-M7
global_route -allow_congestion -verbose
set_routing_layers -signal M2-M7 -clock M2-M7
foreach net $others { $net clearSpecial }
foreach net $trunk { $net clearSpecial }

write_db $::env(ECO_PLACED)
