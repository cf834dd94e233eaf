# DETAILED ROUTE PASSES
# Run by the route stage below, each in a session of its own.
if {[info exists ::env(ROUTE_PASS)]} {
  read_db $::env(INPUT)
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M2-M7

  source $::env(FLOW_DIR)/scripts/clock_nets.tcl
  source $::env(FLOW_DIR)/scripts/trunk_hold.tcl
  set trunk [trunk_nets {clk pclk}]
  set spaced_trunk [expr {[info exists ::env(SPACED_TRUNK)] && $::env(SPACED_TRUNK)}]

  if {$::env(ROUTE_PASS) eq "trunk"} {
    foreach net $trunk { $net setSpecial }
    set others {}
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      $net setSpecial
      lappend others $net
    }
    foreach net $trunk { $net clearSpecial }
    set held_guides [hold_guides $others]

    # TRUNK
    # The trunk is routed in detail alone, before the other nets, with M2 to M5 blocked everywhere
    # except in windows around its cells and ports, so that each pin is reached by a via stack
    # inside the 0.5 um pin access of the layer rules. A bottom routing layer of M6 does not serve:
    # the router then has no vias between M1 and M6 and finds no path to the pins.
    # With the spaced trunk the windows are 0.3 um around each pin; the tree stage keeps trunk
    # cells of one net more than 1 um apart, so they never meet. Windows of 0.2 um left pins
    # without access. Otherwise they are 0.25 um around each cell.
    if {$spaced_trunk} {
      set obstructions [open_windows $trunk [expr {round(0.3 * [$block getDbUnitsPerMicron])}] pins]
    } else {
      set obstructions [open_windows $trunk [expr {round(0.25 * [$block getDbUnitsPerMicron])}] cells]
    }
    detailed_route -output_drc $::env(REPORTS)/trunk_route_drc.rpt -droute_end_iter 64 -verbose 1
    puts "trunk routing violations: [detailed_route_num_drvs]"

    foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
    restore_guides $held_guides
    foreach net $others { $net clearSpecial }
  } elseif {$::env(ROUTE_PASS) eq "repair"} {
    # TRUNK REPAIR
    # Windows of other trunk cells let the router step below M6 between two M6 points or reach a
    # pin of its net from a neighbour's window (26.8 um on 54 nets after the trunk pass, on a trial
    # of this stage). Each trunk net that still has wire below M6 loses it and is routed again with
    # windows around its own pins only, while the rest of the trunk is held.
    # A trunk net without wire, as the clock ECO leaves a net it changed, is routed here too.
    # Windows of nets repaired in one pass chain as those of the trunk pass do, so a net whose
    # windows come within 1 um of those of a net already taken waits for the next pass. A net
    # without wire is always taken.
    set below [trunk_below $trunk]
    set wanted [lmap net $trunk {expr {[dict exists $below [$net getName]] || [$net getWire] eq "NULL" ? $net : [continue]}}]
    set wanted [concat [lmap net $wanted {expr {[$net getWire] eq "NULL" ? $net : [continue]}}] \
                       [lmap net $wanted {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]]
    set reach [expr {round(0.8 * [$block getDbUnitsPerMicron])}]
    set taken_boxes {}
    set again {}
    foreach net $wanted {
      set boxes [lmap iterm [$net getITerms] {
        set box [$iterm getBBox]
        list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
      }]
      set meets 0
      if {[$net getWire] ne "NULL"} {
        foreach box $boxes {
          lassign $box ax1 ay1 ax2 ay2
          foreach other $taken_boxes {
            lassign $other bx1 by1 bx2 by2
            if {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2} {
              set meets 1
              break
            }
          }
          if {$meets} break
        }
      }
      if {$meets} continue
      lappend again $net
      lappend taken_boxes {*}$boxes
    }
    puts [format "trunk repair: %d nets with %.2f um below M6, %d of them routed in this pass" \
      [llength $wanted] [tcl::mathop::+ 0.0 {*}[dict values $below]] [llength $again]]
    if {[llength $again]} {
      set names [lmap net $again {$net getName}]
      set kept [lmap net $trunk {expr {[$net getName] in $names ? [continue] : $net}}]
      set held [hold_trunk $kept]
      set others {}
      foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $names} continue
        $net setSpecial
        lappend others $net
      }
      set held_guides [hold_guides $others]
      set neighbours [hold_neighbours $again $others [expr {round(2 * [$block getDbUnitsPerMicron])}]]
      # The router drops the wires of special nets when it writes its result, so routed nets are
      # detached for the pass and attached again after it.
      set detached {}
      foreach net $others {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_detach $wire
        lappend detached $net $wire
      }
      foreach net $again {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      }
      set obstructions [open_windows $again [expr {round(0.3 * [$block getDbUnitsPerMicron])}] pins]
      detailed_route -output_drc $::env(REPORTS)/trunk_repair_drc.rpt -droute_end_iter 64 -verbose 1
      puts "trunk repair violations: [detailed_route_num_drvs]"

      foreach obstruction [concat $obstructions $neighbours] { odb::dbObstruction_destroy $obstruction }
      restore_guides $held_guides
      foreach net $others { $net clearSpecial }
      foreach {net wire} $detached { $wire attach $net }
      puts "trunk repair: [expr {[llength $detached] / 2}] routed nets detached for the pass and attached again"
      release_trunk $kept $held
      set below [trunk_below $trunk]
      puts [format "trunk repair: %d nets left with %.2f um below M6" [dict size $below] [tcl::mathop::+ 0.0 {*}[dict values $below]]]
    }
  } elseif {$spaced_trunk} {
    # The trunk's wires are held, and the other nets are routed around them.
    set before [trunk_digest $trunk]
    set held [hold_trunk $trunk]
    detailed_route -save_guide_updates -output_drc $::env(REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1
    puts "routing violations: [detailed_route_num_drvs]"
    release_trunk $trunk $held
    if {[trunk_digest $trunk] ne $before} { error "the full route changed the trunk's wires" }
    puts "trunk wires unchanged by the full route"
    check_antennas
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
# With the spaced trunk, up to ten repair passes follow the trunk pass, each in its own session
# too. The last nets go one at a time where their windows meet, so the count has margin.
set trunk_routed [file rootname $::env(OUTPUT)]_trunk.odb
set passes [list trunk [file rootname $::env(OUTPUT)]_trunk_guides.odb $trunk_routed]
set input $trunk_routed
if {[info exists ::env(SPACED_TRUNK)] && $::env(SPACED_TRUNK)} {
  foreach round {1 2 3 4 5 6 7 8 9 10} {
    set output [file rootname $::env(OUTPUT)]_trunk_repair$round.odb
    lappend passes repair $input $output
    set input $output
  }
}
lappend passes full $input $::env(OUTPUT)
foreach {pass input output} $passes {
  exec env ROUTE_PASS=$pass INPUT=$input OUTPUT=$output openroad -exit -no_init -threads [ord::thread_count] \
    $::env(FLOW_DIR)/scripts/route.tcl >@ stdout 2>@ stderr
}
