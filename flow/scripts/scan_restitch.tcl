# SCAN CHAINS BY LEAF CLUSTER
# The chains were stitched by location before the tree existed, so a hop often joins flops on
# different leaves, whose clock paths part above the leaf and differ by the derate on the part
# they do not share. Those hops took most of the tree stage's hold buffers in the second full
# pass. Each chain keeps its strip of the die, but is now walked one leaf at a time: the flops of
# a leaf stay together, in the strip's order, and the leaves follow the order of their centres.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk north on the west half of a strip and south on its east half.
proc strip_order {entries} {
  set by_x [lsort -integer -index 1 $entries]
  set half [expr {[llength $by_x] / 2}]
  set north [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [concat $north $south]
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

# The net that feeds the first scan input of a chain, behind the port's buffers.
proc chain_head {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $net }
      if {[string match BUF* [[$inst getMaster] getName]]} { set next [[$inst findITerm Y] getNet] }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  error "no scan input behind scan_in\[$chain\]"
}

# BUFFERS OF THE OLD HOPS
# Every buffer between a scan output and the next scan input (or a chain's tail gate), as the
# chains stand before restitching. Only these may be swept once the chains are stitched again:
# the spare groups' buffers have open outputs by design and are dont_touch, and odb refuses to
# edit them (ODB-0370).
set ::old_hop_buffers [dict create]
proc note_hop_buffers {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} return
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} return
    dict set ::old_hop_buffers [$inst getName] $inst
    set net [[$inst findITerm A] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { note_hop_buffers [[$inst findITerm SI] getNet] }
}
for {set chain 0} {$chain < 16} {incr chain} {
  set tail_gate [$block findInst "scan_out_gate_$chain"]
  if {$tail_gate ne "NULL"} { note_hop_buffers [[$tail_gate findITerm A] getNet] }
}
puts "buffers on the old scan hops: [dict size $::old_hop_buffers]"

# CHAIN ENDS
set heads {}
set tails {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend heads [chain_head $chain]
  set tail_gate [$block findInst "scan_out_gate_$chain"]
  if {$tail_gate eq "NULL"} { error "no tail gate on chain $chain" }
  lappend tails [$tail_gate findITerm A]
}

# FLOPS BY CLOCK AND LEAF
# A flop's leaf is the net on its clock pin. Chain 15 holds the pclk flops.
set domain_flops(clk) {}
set domain_flops(pclk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_port [$inst findITerm CLK]]
  if {$domain ni {clk pclk}} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  [$inst findITerm SI] disconnect
  lappend domain_flops($domain) [list $inst {*}[location_of $inst] [[$inst findITerm CLK] getNet]]
}

proc leaf_order {entries} {
  set leaves [dict create]
  foreach entry $entries {
    dict lappend leaves [lindex $entry 3] $entry
  }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach member $members {
      set x [expr {$x + [lindex $member 1]}]
      set y [expr {$y + [lindex $member 2]}]
    }
    lappend centres [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  set order {}
  foreach centre [strip_order $centres] {
    foreach member [strip_order [dict get $leaves [lindex $centre 0]]] {
      lappend order [lindex $member 0]
    }
  }
  return $order
}

set clk_chains 15
set by_x [lsort -integer -index 1 $domain_flops(clk)]
set total [llength $by_x]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $total / $clk_chains}]
  set last [expr {($chain + 1) * $total / $clk_chains - 1}]
  set chains($chain) [leaf_order [lrange $by_x $first $last]]
}
set chains(15) [leaf_order $domain_flops(pclk)]

# STITCHING
set hops 0
set leaf_hops 0
for {set chain 0} {$chain < 16} {incr chain} {
  set previous [lindex $heads $chain]
  set previous_leaf ""
  foreach flop $chains($chain) {
    [$flop findITerm SI] connect $previous
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr leaf_hops }
    set previous_leaf $leaf
    incr hops
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $output connect $previous
    }
  }
  set tail [lindex $tails $chain]
  $tail disconnect
  $tail connect $previous
  puts "scan chain $chain: [llength $chains($chain)] flops"
}
puts "scan hops: $hops, of which $leaf_hops join different leaves"

# Buffers of the old hops left with no load are removed; no other cell is looked at.
set removed 0
for {set round 0} {$round < 8} {incr round} {
  set dead {}
  foreach inst [dict values $::old_hop_buffers] {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && ![llength [$output getBTerms]])} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    dict unset ::old_hop_buffers [$inst getName]
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "buffers without a load after restitching: $removed removed"
