# DETAILED ROUTE PASSES
# Run by the route stage below, each in a session of its own.
if {[info exists ::env(ROUTE_PASS)]} {
  read_db $::env(INPUT)
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M2-M7

  if {$::env(ROUTE_PASS) eq "trunk"} {
    source $::env(FLOW_DIR)/scripts/clock_nets.tcl
    set trunk [trunk_nets {clk pclk}]
    foreach net $trunk { $net setSpecial }
    set others {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      $net setSpecial
      lappend others $net
    }
    foreach net $trunk { $net clearSpecial }

    # TRUNK
    # The trunk is routed in detail alone, before the other nets, with M2 to M5 blocked everywhere
    # except within 0.25 um of its cells and ports. Its pins are then reached by via stacks inside
    # the 0.5 um pin access of the layer rules, and the router can no longer join two trunk pins or
    # reach an offset M6 landing below M6. A bottom routing layer of M6 does not serve: the router
    # then has no vias between M1 and M6 and finds no path to the pins.
    # The router rejects guides on special nets, so the other nets' guides are held aside meanwhile.
    set held_guides {}
    foreach net $others {
      set saved {}
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      }
      if {![llength $saved]} continue
      lappend held_guides $net $saved
      $net clearGuides
    }

    set margin [expr {round(0.25 * [$block getDbUnitsPerMicron])}]
    set windows {}
    foreach net $trunk {
      set outlines [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
      foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] { lappend outlines [$pin getBBox] }
      }
      foreach box $outlines {
        lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }

    # Blocked area: in each horizontal strip between window edges, the gaps between the windows.
    set die [$block getDieArea]
    set edges [list [$die yMin] [$die yMax]]
    foreach window $windows {
      foreach y [list [lindex $window 1] [lindex $window 3]] { lappend edges [expr {max([$die yMin], min([$die yMax], $y))}] }
    }
    set edges [lsort -integer -unique $edges]
    set blocked {}
    foreach y1 [lrange $edges 0 end-1] y2 [lrange $edges 1 end] {
      set spans {}
      foreach window $windows {
        if {[lindex $window 1] <= $y1 && [lindex $window 3] >= $y2} { lappend spans [list [lindex $window 0] [lindex $window 2]] }
      }
      set x [$die xMin]
      foreach span [lsort -integer -index 0 $spans] {
        if {[lindex $span 0] > $x} { lappend blocked [list $x $y1 [lindex $span 0] $y2] }
        set x [expr {max($x, [lindex $span 1])}]
      }
      if {$x < [$die xMax]} { lappend blocked [list $x $y1 [$die xMax] $y2] }
    }
    set obstructions {}
    foreach layer {M2 M3 M4 M5} {
      foreach box $blocked { lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box] }
    }
    puts "trunk pin windows: [llength $windows], [llength $obstructions] obstructions on M2 to M5"

    detailed_route -output_drc $::env(REPORTS)/trunk_route_drc.rpt -droute_end_iter 64 -verbose 1
    puts "trunk routing violations: [detailed_route_num_drvs]"

    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    foreach {net saved} $held_guides {
      foreach entry $saved {
        lassign $entry layer via x1 y1 x2 y2 congested jumper connected
        set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $connected
      }
    }
    foreach net $others { $net clearSpecial }
  } else {
    # The trunk's wires are kept, and the other nets are routed around them.
    detailed_route -save_guide_updates -output_drc $::env(REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
    puts "routing violations: [detailed_route_num_drvs]"
    check_antennas
  }
  write_db $::env(OUTPUT)
  exit
}

source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl
source $::env(FLOW_DIR)/scripts/padding.tcl
source $::env(FLOW_DIR)/scripts/clock_nets.tcl
source $::env(FLOW_DIR)/scripts/leaf_balance.tcl

set block [ord::get_db_block]

proc guide_lengths {nets} {
  set lengths {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box dx] == [$box dy]} continue
      dict incr lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap {layer length} [lsort -stride 2 -index 0 $lengths] {format "%s %.0f" $layer [expr {$length / double($dbu)}]}]
}

proc timing_summary {label} {
  puts "TIMING $label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_checks -path_delay min -scenes slow -format slack_only -digits 1
  report_checks -path_delay min -scenes fast -format slack_only -digits 1
}

# TRUNK NETS
# The router gives its clock layer range only to nets with no register clock pin among their
# loads, and a clock gate's clock pin counts as one, so the trunk nets that end at leaf gates
# would get the signal range. The trunk is therefore routed in a pass of its own on M6 and M7,
# after the other nets and their repair, and each pass sets the other's nets aside as special.
set trunk [trunk_nets {clk pclk}]
set supplies {}
foreach net [$block getNets] {
  if {[$net isSpecial]} { lappend supplies $net }
}
foreach net $trunk { $net setSpecial }
puts "trunk: [llength $trunk] nets"

# GLOBAL ROUTE OF THE OTHER NETS
# The first detailed route of this design left 37,685 markers after its first pass, two thirds
# of them on M2 (end-of-line keep-out and shorts at pin access), with 26% of the global capacity
# used. M2 is therefore reduced by half in global routing, which moves through-routes up.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose

estimate_parasitics -global_routing
timing_summary "at global route"

# REPAIR AT GLOBAL ROUTE
# Repair works on the signal nets only; cells that it adds or moves are legalized and their nets
# routed again incrementally.
repair_design

# The scan_en tree is repaired once more, to 50 ps under the limit, with every other net held. Its
# last nets drive tens of SE pins over 150 to 300 um of M2 to M4, where slew is nearly all wire
# resistance: the second full pass extracted them at up to 1.84 times the global-route estimate
# (427 ps against Liberty's 320), and repair had taken them only to the limit.
set enable_tree [dict create]
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set enable_tree [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
# The clock gates' enable nets are spread the same way by the cloned gates, so they join it.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm ENA] getNet]
  if {$net ne "NULL"} { dict set enable_tree [$net getName] 1 }
}
set held {}
foreach net [$block getNets] {
  if {[dict exists $enable_tree [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
puts "scan_en tree and gate enables: [dict size $enable_tree] nets repaired again, [llength $held] nets held"
repair_design -slew_margin 50
foreach net $held { $net setDoNotTouch 0 }

repair_timing -setup -skip_last_gasp -max_passes 3
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
global_route -start_incremental
legalize_clear {clk pclk}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_repaired.rpt
estimate_parasitics -global_routing
timing_summary "after repair at global route"
write_db [file rootname $::env(OUTPUT)]_global.odb

# GLOBAL ROUTE OF THE TRUNK
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  $net setSpecial
  lappend others $net
}
foreach net $trunk { $net clearSpecial }
# A leaf gate or buffer under a reserved band can only be reached on M6 there, so the trunk
# pass overflows by a few gcells in the bands; it is let through and judged after detailed
# routing by the rule audit.
set_routing_layers -signal M6-M7 -clock M6-M7
global_route -allow_congestion -verbose
puts "trunk guides by layer (um): [guide_lengths $trunk]"

foreach net $others { $net clearSpecial }
write_db [file rootname $::env(OUTPUT)]_trunk_guides.odb

# ANTENNAS
# The technology LEF has no antenna rules, so there is nothing for repair_antennas to fix; the
# check runs after detailed routing.

# DETAILED ROUTE
# The detailed router keeps the nets and special flags that it read in its first call of a
# session, so the trunk pass and the full pass each run in a session of their own.
set trunk_routed [file rootname $::env(OUTPUT)]_trunk.odb
foreach {pass input output} [list trunk [file rootname $::env(OUTPUT)]_trunk_guides.odb $trunk_routed \
                                  full $trunk_routed $::env(OUTPUT)] {
  exec env ROUTE_PASS=$pass INPUT=$input OUTPUT=$output openroad -exit -no_init -threads [ord::thread_count] \
    $::env(FLOW_DIR)/scripts/route.tcl >@ stdout 2>@ stderr
}
