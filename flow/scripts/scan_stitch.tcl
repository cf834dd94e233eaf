set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The clock port behind a clock pin, through clock gates, buffers and inverters.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk north on the west half of a strip and south on its east half.
proc strip_order {flops} {
  set by_x [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[location_of $flop] }]]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap entry [concat $north $south] {lindex $entry 0}]
}

# FLOPS BY CLOCK
set domain_flops(clk) {}
set domain_flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {$port ni {clk pclk}} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  lappend domain_flops($port) $inst
}

# CHAINS
set clk_chains 15
set by_x [lsort -integer -index 1 [lmap flop $domain_flops(clk) { list $flop {*}[location_of $flop] }]]
set total [llength $by_x]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  set chains($chain) [strip_order [lmap entry [lrange $by_x $first $last] {lindex $entry 0}]]
}
set chains(15) [strip_order $domain_flops(pclk)]

# STITCHING
set test_mode [port_net test_mode]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
for {set chain 0} {$chain < 16} {incr chain} {
  if {![llength $chains($chain)]} { error "scan chain $chain has no flops" }
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $chains($chain) {
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN] "[$flop getName]_scan_q"]
  }

  # The synthesized tie on scan_out gives way to the chain's tail gate.
  set output [port_net "scan_out\[$chain\]"]
  if {[llength [$output getBTerms]] != 1} { error "scan_out\[$chain\] shares its net with another port" }
  set driver [driver_of $output]
  if {$driver ne "NULL"} {
    set tie_buffer [$driver getInst]
    $driver disconnect
    odb::dbInst_destroy $tie_buffer
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $output
  set pin [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]
  set pin_box [$pin getBBox]
  $gate setLocation [$pin_box xMin] [expr {max([$pin_box yMin], [[$block getCoreArea] yMin])}]
  $gate setPlacementStatus PLACED
  puts "scan chain $chain: [llength $chains($chain)] flops"
}

# Tie cells left without a load by the step above. The spare groups' tie cells are dont_touch and
# always have loads; they are passed over all the same.
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  if {[$inst isDoNotTouch] || [string match spare_g* [$inst getName]]} continue
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
  }
}
