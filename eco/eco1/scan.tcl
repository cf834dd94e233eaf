# SCAN
# The new registers are spread over the clk chains that pass near them. Each chain is walked back
# from its scan_out port. The chains with a flop within scan_reach of a new register take them one
# at a time, always the shortest chain with its new flops counted, so that no chain grows by more
# than a few flops and the longest grows least.
#
# A shift hop from QN to SI has no logic, so it holds only where the capturing clock comes at most
# about 27 ps after the launching one at FF (the clock-to-QN delay less the SI hold time), and the
# new leaves come up to 40 ps before some of the old ones. A hop is judged from the launching clock's
# early arrival to the capturing clock's late one, with no credit for their common path. The new
# registers are therefore taken in order of their late FF clock arrival, latest first, each chain a run of that order, and go in ahead of
# the flop of the chain, within twice scan_reach of the run, whose own clock comes early enough for
# the run's last register, with the flop behind it late enough for the run's first. Arrivals are read at FF on release 1.2's
# extracted parasitics; the new leaf nets have none, which reads their leaves a few ps early.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_32x46.lef
read_lef $platform/lef/fakeram_256x64.lef
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl
read_spef $::env(BASE_SPEF)
source $::env(FLOW_DIR)/scripts/clock_nets.tcl
source $::env(FLOW_DIR)/scripts/leaf_balance.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_reach [expr {40 * $dbu}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Late or early FF clock arrival at a register's clock pin
proc arrival {inst {kind max}} {
  set value [get_property [get_pins "[$inst getName]/CLK"] arrival_${kind}_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} { error "no clock arrival at [$inst getName]" }
  return $value
}

# The port behind a net, through buffers and inverters, or "" where logic drives it.
proc source_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} { lappend registers $inst }
}
if {[llength $registers] != 66} { error "[llength $registers] registers without scan input, 66 expected" }
set xs [lmap inst $registers {lindex [centre $inst] 0}]
set ys [lmap inst $registers {lindex [centre $inst] 1}]
set points [lmap inst $registers {centre $inst}]
set middle [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]

# CHAINS
set clk_leaves {}
foreach leaf [leaf_cells [trunk_nets clk]] { dict set clk_leaves [[lindex $leaf 2] getName] 1 }
set chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "chain $chain: undriven net [$net getName]" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match AND2* $master]} {
      set next ""
      foreach pin {A B} {
        set input [[$inst findITerm $pin] getNet]
        if {[source_port $input] ne "test_mode"} { set next $input }
      }
      set net $next
    } else {
      error "chain $chain: [$inst getName] ($master) in the chain"
    }
  }
  set first_clock [[[lindex $flops 0] findITerm CLK] getNet]
  set domain [expr {[dict exists $clk_leaves [$first_clock getName]] ? "clk" : "other"}]
  set nearest ""
  set reach ""
  foreach flop $flops {
    set here [centre $flop]
    if {abs([lindex $here 0] - [lindex $middle 0]) + abs([lindex $here 1] - [lindex $middle 1]) > 4 * $scan_reach} continue
    foreach point $points {
      set gap [distance $here $point]
      if {$reach eq "" || $gap < $reach} {
        set reach $gap
        set nearest $flop
      }
    }
  }
  if {$nearest eq ""} { set reach [expr {8 * $scan_reach}] }
  dict set chains $chain [dict create length [llength $flops] domain $domain flops $flops reach $reach]
  puts [format "chain %2d: %4d flops, %-5s %s" $chain [llength $flops] $domain \
    [expr {$nearest eq "" ? "far from the new registers" : [format "flop %s %.1f um from a new register" [$nearest getName] [expr {$reach / double($dbu)}]]}]]
}

# SHARES
set near [lmap chain [dict keys $chains] {
  set info [dict get $chains $chain]
  expr {[dict get $info domain] eq "clk" && [dict get $info reach] <= $scan_reach ? $chain : [continue]}
}]
if {![llength $near]} { error "no clk chain within reach of the new registers" }
set share {}
foreach chain $near { dict set share $chain 0 }
foreach inst $registers {
  set best ""
  foreach chain $near {
    set total [expr {[dict get $chains $chain length] + [dict get $share $chain]}]
    if {$best eq "" || $total < [lindex $best 1] || ($total == [lindex $best 1] && $chain < [lindex $best 0])} {
      set best [list $chain $total]
    }
  }
  dict incr share [lindex $best 0]
}

# RUNS AND ENTRIES
# hop_limit is the latest that a capturing clock may come after the launching one, and margin the
# part of it kept back for the estimate.
set hop_limit 27.0
set margin 5.0
set order [lsort -real -decreasing -index 1 [lmap inst $registers {list $inst [arrival $inst]}]]
set position 0
foreach chain $near {
  set count [dict get $share $chain]
  if {!$count} continue
  set run [lrange $order $position [expr {$position + $count - 1}]]
  incr position $count
  set first_arrival [lindex $run 0 1]
  set last_arrival [lindex $run end 1]
  set last_register [lindex $run end 0]
  set inner ""
  foreach launch [lrange $run 0 end-1] capture [lrange $run 1 end] {
    set hop [expr {[arrival [lindex $launch 0] min] + $hop_limit - [lindex $capture 1]}]
    if {$inner eq "" || $hop < $inner} { set inner $hop }
  }
  if {$inner eq ""} { set inner 0.0 }
  set run_x [expr {[tcl::mathop::+ {*}[lmap entry $run {lindex [centre [lindex $entry 0]] 0}]] / $count}]
  set run_y [expr {[tcl::mathop::+ {*}[lmap entry $run {lindex [centre [lindex $entry 0]] 1}]] / $count}]

  set flops [dict get $chains $chain flops]
  set best ""
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    set entry [lindex $flops $index]
    set gap [distance [centre $entry] [list $run_x $run_y]]
    if {$gap > 2 * $scan_reach} continue
    set behind [lindex $flops [expr {$index + 1}]]
    set slack [expr {min([arrival $last_register min] + $hop_limit - [arrival $entry], [arrival $behind min] + $hop_limit - $first_arrival)}]
    set score [expr {min($slack, $margin) * $dbu - $gap / 10.0}]
    if {$best eq "" || $score > [lindex $best 0]} { set best [list $score $entry $slack $gap] }
  }
  if {$best eq ""} { error "chain $chain: no flop within twice scan_reach of its run" }
  lassign $best score entry slack gap

  # The run goes in ahead of the entry flop, which keeps its scan enable net.
  set si [$entry findITerm SI]
  set net [$si getNet]
  set enable [[$entry findITerm SE] getNet]
  $si disconnect
  foreach item $run {
    set inst [lindex $item 0]
    [$inst findITerm SI] connect $net
    [$inst findITerm SE] connect $enable
    set net [[$inst findITerm QN] getNet]
  }
  $si connect $net
  puts [format "chain %2d: %d new flops (late FF clock %.1f to %.1f ps) ahead of %s (%.1f ps), %.1f um away, estimated hop slack %.1f ps in, %.1f ps out, %d flops now" \
    $chain $count $first_arrival $last_arrival [$entry getName] [arrival $entry] [expr {$gap / double($dbu)}] $inner $slack \
    [expr {[dict get $chains $chain length] + $count}]]
}
if {$position != [llength $registers]} { error "[expr {[llength $registers] - $position}] registers left out of the chains" }
write_db $::env(OUTPUT)
