# LEAF BALANCING AND BAND CLEARANCE FOR THE CLOCK TREE
# Sourced by cts.tcl after the trunk is built, with propagated clocks and estimated parasitics.
# Needs clock_nets.tcl (trunk_nets).

# LEAF CELLS
# A leaf cell is a clock gate, leaf buffer or SRAM buffer whose clock input hangs on a trunk net
# and whose output drives flop or SRAM clock pins. Returns {inst input_iterm output_net}.
proc leaf_cells {trunk} {
  set trunk_names {}
  foreach net $trunk { dict set trunk_names [$net getName] 1 }
  set leaves {}
  foreach net $trunk {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output ""
      foreach candidate [$inst getITerms] {
        if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} { set output [$candidate getNet] }
      }
      if {$output eq "" || [dict exists $trunk_names [$output getName]]} continue
      lappend leaves [list $inst $iterm $output]
    }
  }
  return $leaves
}

# Latest clk arrival (late, slow corner) at the register and SRAM clock pins that a leaf drives.
proc leaf_arrival {output} {
  set latest ""
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "" || $pin eq "NULL"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  return $latest
}

# DELAY AHEAD OF EARLY LEAVES
# The tree builder balances its own levels, but gated and free leaves differ by the gate's delay
# and the last-level nets differ in load, so some leaves arrive far ahead of the latest. Each leaf
# whose sinks arrive more than balance_window ahead of the latest sink gets a buffer in front of
# its clock input, placed beside it; the step repeats until none is that early or the rounds run
# out. Only early leaves are delayed, so the latest arrival, and with it insertion delay, stays.
proc balance_leaves {trunk_ports master window rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master]
  set added 0
  set serial 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set leaves [leaf_cells [trunk_nets $trunk_ports]]
    set arrivals {}
    foreach leaf $leaves {
      set arrival [leaf_arrival [lindex $leaf 2]]
      if {$arrival ne ""} { lappend arrivals [list $arrival {*}$leaf] }
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set earliest [lindex $arrivals 0 0]
    set latest [lindex $arrivals end 0]
    puts [format "leaf balance round %d: %d leaves, sink arrival %.1f to %.1f ps" \
      $round [llength $arrivals] $earliest $latest]
    set early [lmap entry $arrivals {expr {[lindex $entry 0] < $latest - $window ? $entry : [continue]}}]
    if {[llength $early] == 0} break
    foreach entry $early {
      lassign $entry arrival inst input output
      set feed [$input getNet]
      # A second call continues the numbering of the first.
      while {[$block findInst "clock_delay_$serial"] ne "NULL"} { incr serial }
      set name "clock_delay_$serial"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $input connect $net
      set box [$inst getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      incr added
    }
    puts "leaf balance round $round: [llength $early] leaves more than $window ps early got a buffer"
  }
  return $added
}

# RESERVED M7 BANDS
# A trunk pin under a band can leave it only on M6, so the tree's buffers, leaf gates and leaf
# buffers are moved just clear of the bands before each legalization. Each cell goes to the
# nearer side, with a margin of some sites.
proc band_ranges {} {
  set bands {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    lappend bands [list [$box xMin] [$box xMax]]
  }
  return $bands
}

proc clear_bands {trunk_ports {margin_sites 1}} {
  set block [ord::get_db_block]
  set bands [band_ranges]
  set site [[lindex [$block getRows] 0] getSite]
  set margin [expr {$margin_sites * [$site getWidth]}]
  set cells {}
  foreach net [trunk_nets $trunk_ports] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { dict set cells [[$iterm getInst] getName] [$iterm getInst] }
    }
  }
  set moved 0
  dict for {name inst} $cells {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    foreach band $bands {
      lassign $band left right
      if {[$box xMax] <= $left || [$box xMin] >= $right} continue
      set width [$box getDX]
      set to_left [expr {$left - $margin - $width}]
      set to_right [expr {$right + $margin}]
      set x [expr {([$box xMin] - $to_left) <= ($to_right - [$box xMin]) ? $to_left : $to_right}]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus PLACED
      incr moved
      break
    }
  }
  puts "band clearance: [dict size $cells] trunk cells, $moved moved out of the reserved M7 bands"
  return $moved
}

# Trunk cells still under a band after legalization.
proc cells_in_bands {trunk_ports} {
  set bands [band_ranges]
  set count 0
  set seen {}
  foreach net [trunk_nets $trunk_ports] {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} continue
      dict set seen [$inst getName] 1
      set box [$inst getBBox]
      foreach band $bands {
        if {[$box xMax] > [lindex $band 0] && [$box xMin] < [lindex $band 1]} {
          incr count
          break
        }
      }
    }
  }
  return $count
}

# LEGALIZATION CLEAR OF THE BANDS
# The legalizer takes the nearest free site, which may lie back inside a band where the rows
# beside it are full, so trunk cells are moved out again, each round 20 sites (1.08 um) further
# from the band edge, up to three times.
proc legalize_clear {trunk_ports} {
  pad_masters
  for {set round 1} {$round <= 3} {incr round} {
    clear_bands $trunk_ports [expr {20 * $round}]
    detailed_placement
    set left [cells_in_bands $trunk_ports]
    puts "legalization round $round: $left trunk cells under a reserved band"
    if {$left == 0} break
  }
}

# HEAVY TREE NETS
# Each trunk net driven by a tree buffer whose pins and estimated wire exceed the limit is cut by
# split_sinks (cts.tcl), and each part after the first gets a copy of the buffer, on the same
# input net, placed at the part's centre.
proc split_heavy_nets {trunk_ports limit} {
  set block [ord::get_db_block]
  set saved_load $::leaf_load
  set saved_limit $::leaf_limit
  set ::leaf_load $limit
  set ::leaf_limit 1000
  set copies 0
  foreach net [trunk_nets $trunk_ports] {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set clusters [split_sinks [sinks_of $net]]
    if {[llength $clusters] < 2} continue
    set feed [[$driver findITerm A] getNet]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
      incr index
      set name "[$driver getName]_split$index"
      set copy [odb::dbInst_create $block [$driver getMaster] $name]
      set copy_net [odb::dbNet_create $block "[$net getName]_split$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $feed
      [$copy findITerm Y] connect $copy_net
      move_sinks $cluster $copy_net
      place_at $copy [centroid $cluster]
      incr copies
    }
  }
  set ::leaf_load $saved_load
  set ::leaf_limit $saved_limit
  return $copies
}
