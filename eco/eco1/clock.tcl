# CLOCK THE NEW REGISTERS
# The 66 registers are split into leaf clusters of at most twelve by location. Each cluster gets a
# leaf buffer of its own, a copy of the nearest ungated leaf buffer of clk, whose input joins that
# buffer's net of the last trunk level, so that every sink keeps the same depth. Their trunk stubs
# are routed by the stub stage.
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(INPUT)
source $::env(FLOW_DIR)/scripts/padding.tcl
source $::env(FLOW_DIR)/scripts/clock_nets.tcl
source $::env(FLOW_DIR)/scripts/leaf_balance.tcl
set block [ord::get_db_block]
set cluster_limit 12

set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq "NULL"} { lappend registers $inst }
}
if {[llength $registers] != 66} { error "[llength $registers] registers without clock, 66 expected" }

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CLUSTERS
# k-means from centres spread along x, then each cluster above the limit hands its farthest members
# to the nearest cluster with room.
set count [expr {int(ceil([llength $registers] / double($cluster_limit)))}]
set by_x [lsort -integer -index 1 [lmap inst $registers {list $inst {*}[centre $inst]}]]
set centres {}
for {set k 0} {$k < $count} {incr k} {
  set entry [lindex $by_x [expr {int(($k + 0.5) * [llength $by_x] / $count)}]]
  lappend centres [lrange $entry 1 2]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
for {set round 0} {$round < 30} {incr round} {
  set members [lrepeat $count {}]
  foreach entry $by_x {
    set point [lrange $entry 1 2]
    set best 0
    for {set k 1} {$k < $count} {incr k} {
      if {[distance $point [lindex $centres $k]] < [distance $point [lindex $centres $best]]} { set best $k }
    }
    lset members $best [concat [lindex $members $best] [list $entry]]
  }
  set centres [lmap group $members {
    list [expr {[tcl::mathop::+ 0 {*}[lmap entry $group {lindex $entry 1}]] / max(1, [llength $group])}] \
         [expr {[tcl::mathop::+ 0 {*}[lmap entry $group {lindex $entry 2}]] / max(1, [llength $group])}]
  }]
}
for {set k 0} {$k < $count} {incr k} {
  set group [lindex $members $k]
  while {[llength $group] > $cluster_limit} {
    set group [lsort -integer -command [list apply {{centre a b} {
      expr {[distance [lrange $a 1 2] $centre] - [distance [lrange $b 1 2] $centre]}
    }} [lindex $centres $k]] $group]
    set far [lindex $group end]
    set group [lrange $group 0 end-1]
    set best -1
    for {set other 0} {$other < $count} {incr other} {
      if {$other == $k || [llength [lindex $members $other]] >= $cluster_limit} continue
      if {$best < 0 || [distance [lrange $far 1 2] [lindex $centres $other]] < [distance [lrange $far 1 2] [lindex $centres $best]]} {
        set best $other
      }
    }
    lset members $best [concat [lindex $members $best] [list $far]]
  }
  lset members $k $group
}

# LEAF BUFFERS
# Ungated leaves of clk: buffers fed from a trunk net that drive no trunk net.
set trunk [trunk_nets clk]
set candidates {}
foreach leaf [leaf_cells $trunk] {
  lassign $leaf inst input output
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  lappend candidates [list $inst [$input getNet]]
}
set added {}
for {set k 0} {$k < $count} {incr k} {
  set group [lindex $members $k]
  set centre [lindex $centres $k]
  set nearest ""
  foreach candidate $candidates {
    set here [centre [lindex $candidate 0]]
    if {$nearest eq "" || [distance $here $centre] < [distance [centre [lindex $nearest 0]] $centre]} { set nearest $candidate }
  }
  lassign $nearest model trunk_net
  set name "clock_leaf_eco1_$k"
  set buffer [odb::dbInst_create $block [$model getMaster] $name]
  odb::dbBoolProperty_create $buffer eco1 1
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  foreach entry $group { [[lindex $entry 0] findITerm CLK] connect $net }
  lassign $centre x y
  $buffer setLocation [expr {$x - [[$model getMaster] getWidth] / 2}] [expr {$y - [[$model getMaster] getHeight] / 2}]
  lappend added $buffer
  puts [format "eco1 clock: %s (%s) drives %d registers, copied from %s on %s, %.1f um from it" \
    $name [[$model getMaster] getName] [llength $group] [$model getName] [$trunk_net getName] \
    [expr {[distance [centre $model] $centre] / double([$block getDbUnitsPerMicron])}]]
}

# SITES FOR THE LEAF BUFFERS
# The base's spacing rules for trunk cells, applied to the new buffers alone: the input pin keeps
# 0.15 um from every M5 strap, so that it can rise straight to M6, and 0.6 um in x from the trunk
# pins within two rows, so that the stub's pin window meets no other; the outline keeps 1 um from
# every other cell of its trunk net and two sites from the reserved M7 bands, and has a free site
# on each side. Each buffer takes the nearest such site to its cluster's centre.
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set m5 [[ord::get_db_tech] findLayer M5]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set bands [band_ranges]
set trunk_pins {}
foreach net [trunk_nets {clk pclk}] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend trunk_pins [$iterm getBBox] }
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list $row [$box xMin] [$box xMax]]
}

proc overlaps {a1 a2 b1 b2} { expr {$a1 < $b2 && $b1 < $a2} }

foreach buffer $added {
  set master [$buffer getMaster]
  set width [$master getWidth]
  set input_offset [[$buffer findITerm A] getBBox]
  set pin_x1 [expr {[$input_offset xMin] - [[$buffer getBBox] xMin]}]
  set pin_x2 [expr {[$input_offset xMax] - [[$buffer getBBox] xMin]}]
  set trunk_net [[$buffer findITerm A] getNet]
  set own {}
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm getInst] ne $buffer} { lappend own [[$iterm getInst] getBBox] }
  }
  lassign [centre $buffer] cx cy
  set nearby {}
  foreach inst [$block getInsts] {
    if {$inst eq $buffer || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    if {abs([$box yMin] - $cy) > 6 * $row_height} continue
    if {[$box xMax] < $cx - 12 * $dbu || [$box xMin] > $cx + 12 * $dbu} continue
    lappend nearby $box
  }
  set best ""
  dict for {y entry} $rows {
    if {abs($y - $cy) > 4 * $row_height} continue
    lassign $entry row row_x1 row_x2
    # Occupied spans in this row, one site widened
    set taken {}
    foreach box $nearby {
      if {[$box yMax] <= $y || [$box yMin] >= $y + $row_height} continue
      lappend taken [list [expr {[$box xMin] - $site_width}] [expr {[$box xMax] + $site_width}]]
    }
    for {set step 0} {$step < 400} {incr step} {
      set shift [expr {$step % 2 ? -($step + 1) / 2 : $step / 2}]
      set x [expr {$row_x1 + (($cx - $width / 2 - $row_x1) / $site_width + $shift) * $site_width}]
      if {$x < $row_x1 || $x + $width > $row_x2} continue
      set cost [expr {abs($x + $width / 2 - $cx) + abs($y + $row_height / 2 - $cy)}]
      if {$best ne "" && $cost >= [lindex $best 0]} continue
      set fits 1
      foreach span $taken {
        if {[overlaps $x [expr {$x + $width}] {*}$span]} { set fits 0; break }
      }
      if {!$fits} continue
      foreach band $bands {
        if {[overlaps [expr {$x - 2 * $site_width}] [expr {$x + $width + 2 * $site_width}] {*}$band]} { set fits 0; break }
      }
      if {!$fits} continue
      set px1 [expr {$x + $pin_x1}]
      set px2 [expr {$x + $pin_x2}]
      set clearance [expr {round(0.15 * $dbu)}]
      foreach strap $straps {
        lassign $strap sx1 sy1 sx2 sy2
        if {$sy2 <= $y || $sy1 >= $y + $row_height} continue
        if {[overlaps [expr {$px1 - $clearance}] [expr {$px2 + $clearance}] $sx1 $sx2]} { set fits 0; break }
      }
      if {!$fits} continue
      set window [expr {round(0.6 * $dbu)}]
      foreach pin $trunk_pins {
        if {abs([$pin yMin] - $y) > 2 * $row_height} continue
        if {[overlaps [expr {$px1 - $window}] [expr {$px2 + $window}] [$pin xMin] [$pin xMax]]} { set fits 0; break }
      }
      if {!$fits} continue
      set gap $dbu
      foreach box $own {
        if {[overlaps [expr {$x - $gap}] [expr {$x + $width + $gap}] [$box xMin] [$box xMax]] &&
            [overlaps [expr {$y - $gap}] [expr {$y + $row_height + $gap}] [$box yMin] [$box yMax]]} { set fits 0; break }
      }
      if {!$fits} continue
      set best [list $cost $x $y [$row getOrient]]
    }
  }
  if {$best eq ""} { error "no site for [$buffer getName] within four rows of its cluster" }
  lassign $best cost x y orient
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "eco1 clock: %s at (%.3f, %.3f) um, %.1f um from its cluster's centre" [$buffer getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$cost / double($dbu)}]]
}
check_placement -verbose
write_db $::env(OUTPUT)
