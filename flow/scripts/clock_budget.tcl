# CLOCK BUDGETS
# Clock-pin slew is read at TT and skew, insertion delay and setup at SS, each corner in a session
# of its own so that no two corners' libraries mix. The budgets keep margin to sign-off's 60 ps of
# clock-pin slew and to the 80 ps of skew and 350 ps of insertion delay that the requirements set.
# Without BUDGET_SPEF the parasitics are estimated from placement, with the clock wires on M6 and
# M7 as the tree stage estimates them.
set slew_budget 55.0
set skew_budget 60.0
set insertion_budget 320.0

set corner $::env(BUDGET_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_32x46.lef
read_lef $platform/lef/fakeram_256x64.lef
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*]
    if {[llength $found] != 1} { error "no single $group $vt $corner library" }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $::env(BUDGET_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl
source $::env(FLOW_DIR)/scripts/clock_nets.tcl
source $::env(FLOW_DIR)/scripts/leaf_balance.tcl
source $::env(FLOW_DIR)/../scripts/clock_network.tcl
set block [ord::get_db_block]

if {[info exists ::env(BUDGET_SPEF)] && $::env(BUDGET_SPEF) ne ""} {
  read_spef $::env(BUDGET_SPEF)
  set parasitics "extracted ([file tail $::env(BUDGET_SPEF)])"
} else {
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
report_worst_slack -max -digits 1

proc pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# SINKS
set sinks {}
foreach port {clk pclk} {
  foreach sink [dict get [clock_network $port] sinks] {
    lassign $sink iterm inversions kind
    lappend sinks [list $iterm $port $kind [expr {$inversions % 2 ? "fall" : "rise"}]]
  }
}

# LEAVES
set leaf_table {}
set leaves {}
foreach port {clk pclk} {
  foreach leaf [leaf_cells [trunk_nets $port]] { lappend leaves [list $port {*}$leaf] }
}
foreach leaf $leaves {
  lassign $leaf port inst input output
  set slew 0.0
  set latest ""
  set earliest ""
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [pin_of $iterm]
    if {$pin eq "" || $pin eq "NULL"} continue
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  }
  lappend leaf_table [list [$inst getName] [[$inst getMaster] getName] $port $slew $latest $earliest]
}
if {[info exists ::env(BUDGET_LEAVES)]} {
  set file [open $::env(BUDGET_LEAVES) w]
  foreach entry $leaf_table { puts $file $entry }
  close $file
}

set missed 0
puts "clock budget, $corner, parasitics $parasitics"
if {$corner eq "TT"} {
  # Flop and SRAM clock pins, as sign-off counts them; a clock gate's clock pin lies on the trunk.
  set worst 0.0
  set worst_pin ""
  set over 0
  set gates 0.0
  set counted 0
  foreach sink $sinks {
    set pin [pin_of [lindex $sink 0]]
    if {[lindex $sink 2] eq "gate"} {
      set gates [expr {max($gates, [get_property $pin slew_max])}]
      continue
    }
    incr counted
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_budget} { incr over }
  }
  puts [format "clock budget: clock-pin slew %.1f ps at most (%s) on %d pins, %d over %.0f ps" \
    $worst $worst_pin $counted $over $slew_budget]
  puts [format "clock budget: clock gates' clock pins %.1f ps at most" $gates]
  if {$over} { set missed 1 }
} else {
  # Skew and insertion over the flop and SRAM clock pins of clk, as the clock report reads them
  set arrivals {}
  foreach sink $sinks {
    lassign $sink iterm port kind edge
    if {$port ne "clk" || $kind eq "gate"} continue
    set arrival [get_property [pin_of $iterm] arrival_max_$edge]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    lappend arrivals $arrival
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
  puts [format "clock budget: insertion %.1f ps (budget %.0f), skew %.1f ps (budget %.0f) over %d clk pins" \
    $latest $insertion_budget $skew $skew_budget [llength $arrivals]]
  puts [format "clock budget: setup %.1f ps" [sta::worst_slack -max]]
  if {$latest > $insertion_budget || $skew > $skew_budget} { set missed 1 }
}
puts "clock budget: [expr {$missed ? "MISSED" : "met"}] at $corner"
exit [expr {$missed && [info exists ::env(BUDGET_STRICT)] && $::env(BUDGET_STRICT) ? 1 : 0}]
