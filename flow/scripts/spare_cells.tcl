# SPARE CELLS
# Sourced by the placement stage after global placement, before scan stitching, repair and
# legalization (Logbook-RFS plan, Revision B: ECO 1 merged and spare cells). Each group of the
# spare plan is created at its grid point, FIRM, so that legalization moves the logic around it:
#  - every cell is joined to VDD and VSS as it is created, since the finish stage's global_connect
#    passes over dont_touch cells;
#  - the gates' inputs and the flops' D are tied through the group's own TIEHI and TIELO, each
#    with loads; gate outputs are left open;
#  - gates, tie cells and the tie nets (spare_gNN_high and spare_gNN_low) are dont_touch, so that
#    repair keeps them;
#  - the two scan flops are left free: CLK on the clk port's net (the ungated tree, which the tree
#    stage clusters like any other sink), SE on scan_en, and SI stitched by scan_stitch.tcl.
source $::env(FLOW_DIR)/scripts/spare_plan.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach net {vdd vss clock_net scan_enable} {
  if {[set $net] eq "NULL"} { error "spare cells: no $net net" }
}

set groups [spare::plan]
set mix [spare::group_mix]
set created 0
set flops 0
foreach group $groups {
  lassign $group index kind x y cells
  set group_insts [dict create]
  foreach cell $cells {
    lassign $cell name master_name cell_x cell_y orient
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    if {$inst eq "NULL"} { error "spare cells: $name could not be created" }
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    $inst setOrient $orient
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    dict set group_insts [string range $name [string length [format "spare_g%02d_" $index]] end] $inst
    incr created
  }
  # Tie nets, named apart from their tie cells: the netlist must not hold a net and a cell of one name.
  set ties [dict create]
  foreach tie {tiehi tielo} {
    set net [odb::dbNet_create $block [format "spare_g%02d_%s" $index [expr {$tie eq "tiehi" ? "high" : "low"}]]]
    [[dict get $group_insts $tie] findITerm [expr {$tie eq "tiehi" ? "H" : "L"}]] connect $net
    dict set ties $tie $net
  }
  foreach entry $mix {
    lassign $entry slot master_name tie
    if {$tie eq ""} continue
    set inst [dict get $group_insts $slot]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master_name]} {
        switch $pin {
          D { $iterm connect [dict get $ties $tie] }
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
        }
        continue
      }
      $iterm connect [dict get $ties $tie]
    }
    if {[string match SDFH* $master_name]} {
      incr flops
    } else {
      $inst setDoNotTouch 1
    }
  }
  foreach tie {tiehi tielo} {
    set net [dict get $ties $tie]
    if {[llength [$net getITerms]] < 2} { error "spare cells: [$net getName] has no load" }
    $net setDoNotTouch 1
    [dict get $group_insts $tie] setDoNotTouch 1
  }
}
lassign [spare::reach $groups] outside outside_reg inside inside_reg bound
puts [format "spare cells: %d created in %d groups, %d of them scan flops" $created [llength $groups] $flops]
puts [format "spare reach on global placement: outside the channels %.1f um (%s), inside %.1f um (%s), against %.1f and %.1f um" \
  $outside $outside_reg $inside $inside_reg $spare::reach_um $bound]
