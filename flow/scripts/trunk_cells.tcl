# TRUNK CELL SPACING
# Sourced by cts.tcl. Needs clock_nets.tcl (trunk_nets) and leaf_balance.tcl (band_ranges).
#
# The layer rules count trunk wire below M6 only within 0.5 um of a cell on the net, so the trunk
# is routed in windows around its pins. Two trunk cells of one net whose allowances touch let the
# router join them below M6, and a pin beside an M5 strap cannot rise straight to M6 past the
# strap's via column. Each trunk cell is therefore moved, if it must, to the nearest site where
# its outline lies more than 1 um (20 sites) from every cell of its own nets in x or in y, where no
# trunk pin lies within 0.15 um of an M5 strap, and clear of the reserved M7 bands. With
# cross_net set, it also keeps 1 um in x from the trunk cells of other nets in its row and the
# rows beside it.
#
# Leaf gates and buffers drive the flops of their clusters, and a leaf moved away from them costs
# clock slew and skew, so a leaf stays within leaf_radius of the place that the tree gave it, and
# a delay buffer within delay_radius of its leaf. One that finds no free site there takes one
# 0.65 um (12 sites) from its nets' cells, or else one within apart_radius where its pins keep
# 0.6 um in x from those of its nets' cells in the rows beside it, so that the 0.3 um pin windows
# of the trunk pass still cannot meet. Failing that, it takes the nearest site that breaks only
# the spacing between trunk cells, and is counted. Only a cell with no site at all there, such as a leaf left under a reserved band, is
# searched for further away. Tree buffers, split copies, delay buffers and dummy loads then move
# around the leaves. The cells are made FIRM, and the other cells are legalized around them.

proc trunk_cell_list {trunk_ports} {
  set cells {}
  foreach net [trunk_nets $trunk_ports] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict lappend cells [$inst getName] $iterm
    }
  }
  return $cells
}

# Forbidden left-edge intervals are merged, and the allowed site nearest to the wanted x is taken.
proc nearest_free_x {intervals wanted low high origin site} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval a b
    if {[llength $merged] && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $b)}]
    } else {
      lappend merged [list $a $b]
    }
  }
  set candidates {}
  set snapped [expr {$origin + round(($wanted - $origin) / double($site)) * $site}]
  lappend candidates $snapped
  foreach interval $merged {
    lassign $interval a b
    lappend candidates [expr {$origin + (($a - $origin) / $site) * $site}]
    lappend candidates [expr {$origin + (($b - $origin + $site - 1) / $site) * $site}]
  }
  set best ""
  foreach x $candidates {
    if {$x < $low || $x > $high} continue
    set free 1
    foreach interval $merged {
      if {$x > [lindex $interval 0] && $x < [lindex $interval 1]} {
        set free 0
        break
      }
    }
    if {!$free} continue
    if {$best eq "" || abs($x - $wanted) < abs($best - $wanted)} { set best $x }
  }
  return $best
}

proc nearest_line {heights y} {
  set low 0
  set high [expr {[llength $heights] - 1}]
  while {$high - $low > 1} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $heights $middle] <= $y} { set low $middle } else { set high $middle }
  }
  return [expr {abs([lindex $heights $high] - $y) < abs($y - [lindex $heights $low]) ? $high : $low}]
}

set leaf_radius 2.0
set delay_radius 3.0
set apart_radius 3.0
set trunk_origins {}

proc trunk_cell_class {inst trunk_names} {
  set class load
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {![dict exists $trunk_names [[$iterm getNet] getName]]} { return leaf }
    set class [expr {[string match clock_delay_* [$inst getName]] ? "delay" : "tree"}]
  }
  return $class
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]]
}

# Moves of each class from the place where the tree stage first saw the cell, in um.
proc report_trunk_moves {trunk_ports label} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trunk_names {}
  foreach net [trunk_nets $trunk_ports] { dict set trunk_names [$net getName] 1 }
  set moves {leaf {} tree {} delay {} load {}}
  set counts {leaf 0 tree 0 delay 0 load 0}
  dict for {name iterms} [trunk_cell_list $trunk_ports] {
    set inst [$block findInst $name]
    set class [trunk_cell_class $inst $trunk_names]
    dict incr counts $class
    if {![dict exists $::trunk_origins $name]} continue
    lassign [dict get $::trunk_origins $name] x y
    set box [$inst getBBox]
    set distance [expr {(abs([$box xMin] - $x) + abs([$box yMin] - $y)) / double($dbu)}]
    if {$distance > 0} { dict lappend moves $class $distance }
  }
  foreach class {leaf tree delay load} {
    set values [dict get $moves $class]
    if {[llength $values]} {
      puts [format "trunk moves %s, %-5s %4d of %4d cells moved, mean %.2f um, 90th percentile %.2f um, largest %.2f um" \
        $label $class [llength $values] [dict get $counts $class] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [percentile $values 0.9] [tcl::mathfunc::max {*}$values]]
    } else {
      puts [format "trunk moves %s, %-5s    0 of %4d cells moved" $label $class [dict get $counts $class]]
    }
  }
}

proc space_trunk_cells {trunk_ports {cross_net 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Row lines: rows cut by the macros give several segments at one height.
  set lines {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend lines [$box yMin] [list [$box xMin] [$box xMax]]
    set orients([$box yMin]) [$row getOrient]
    set site [[$row getSite] getWidth]
    set row_height [$box dy]
  }
  set heights [lsort -integer [dict keys $lines]]
  set line_of {}
  set index 0
  foreach y $heights {
    dict set line_of $y $index
    incr index
  }
  set gap [expr {20 * $site}]
  set same_reach [expr {int(ceil($gap / double($row_height)))}]
  set near_gap [expr {12 * $site}]
  set window_gap [expr {round(0.6 * $dbu)}]
  set apart_radius [expr {round($::apart_radius * $dbu)}]
  set near_reach [expr {int(ceil($near_gap / double($row_height)))}]
  set other_reach [expr {$cross_net ? 1 : 0}]
  set line_reach [expr {max($same_reach, $other_reach)}]
  set clearance [expr {round(0.15 * $dbu)}]
  set band_margin [expr {2 * $site}]
  set search [expr {round(30 * $dbu)}]
  set radius [expr {round($::leaf_radius * $dbu)}]
  set delay_radius [expr {round($::delay_radius * $dbu)}]
  set bin [expr {round(10 * $dbu)}]

  # M5 supply straps, binned by x
  set m5 [[ord::get_db_tech] findLayer M5]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m5} continue
        for {set b [expr {[$box xMin] / $bin}]} {$b <= [$box xMax] / $bin} {incr b} {
          dict lappend straps $b [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  # Fixed cells (taps, macros), by row line
  set cells [trunk_cell_list $trunk_ports]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]] || [$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    set box [$inst getBBox]
    foreach y $heights {
      if {$y + $row_height <= [$box yMin] || $y >= [$box yMax]} continue
      dict lappend fixed [dict get $line_of $y] [list [$box xMin] [$box xMax]]
    }
  }
  set bands [band_ranges]

  # Leaves first, then the drivers of trunk nets, whose moves only change trunk wire on M6 and
  # M7, then the dummy loads. Each group goes by name, so the result repeats.
  set trunk_names {}
  foreach net [trunk_nets $trunk_ports] { dict set trunk_names [$net getName] 1 }
  set groups {leaf {} tree {} delay {} load {}}
  dict for {name iterms} $cells {
    set inst [$block findInst $name]
    dict lappend groups [trunk_cell_class $inst $trunk_names] $name
    if {![dict exists $::trunk_origins $name]} {
      set box [$inst getBBox]
      dict set ::trunk_origins $name [list [$box xMin] [$box yMin]]
    }
  }

  set accepted {}
  set moved 0
  set near {}
  set crowded {}
  set stuck {}
  foreach class {leaf tree delay load} {
    foreach name [lsort [dict get $groups $class]] {
      set inst [$block findInst $name]
      set box [$inst getBBox]
      set width [$box getDX]
      set nets [lmap iterm [dict get $cells $name] {[$iterm getNet] getName}]
      set pin_offsets [lmap iterm [dict get $cells $name] {
        set pin [$iterm getBBox]
        list [[$iterm getNet] getName] [expr {[$pin xMin] - [$box xMin]}] [expr {[$pin xMax] - [$box xMin]}]
      }]
      # Pin offsets from the left edge
      set offsets [lmap iterm [dict get $cells $name] {
        set pin [$iterm getBBox]
        list [expr {[$pin xMin] - [$box xMin]}] [expr {[$pin xMax] - [$box xMin]}]
      }]
      # A leaf or delay buffer stays within its radius of the place where spacing first saw it;
      # any other cell searches from where it stands.
      lassign [dict get $::trunk_origins $name] ox oy
      set cx [$box xMin]
      set cy [$box yMin]
      switch $class {
        leaf {
          set attempts [list [list spaced radius $radius] [list near radius $radius] [list apart radius $apart_radius] \
                             [list crowded radius $radius] \
                             {spaced rows 8} {spaced rows 24}]
        }
        delay {
          set attempts [list [list spaced radius $delay_radius] [list near radius $delay_radius] \
                             [list apart radius $apart_radius] [list crowded radius $delay_radius] {spaced rows 8} {spaced rows 24}]
        }
        default {
          set attempts {{spaced rows 0} {spaced rows 8} {spaced rows 24}}
        }
      }
      set near_straps {}
      for {set b [expr {($cx - $search) / $bin - 1}]} {$b <= ($cx + $search) / $bin + 1} {incr b} {
        if {[dict exists $straps $b]} { lappend near_straps {*}[dict get $straps $b] }
      }
      set best ""
      foreach attempt $attempts {
        lassign $attempt mode kind value
        # Cells that the tree builder placed lie off the rows, so the nearest row line is taken.
        if {$kind eq "radius"} {
          set line0 [nearest_line $heights $oy]
          set reach [expr {$value / $row_height + 1}]
        } else {
          set line0 [nearest_line $heights $cy]
          set reach $value
        }
        for {set step 0} {$step <= 2 * $reach} {incr step} {
          set offset [expr {$step % 2 ? -($step + 1) / 2 : $step / 2}]
          set line [expr {$line0 + $offset}]
          if {$line < 0 || $line >= [llength $heights]} continue
          set y [lindex $heights $line]
          set rise [expr {abs($y - $cy)}]
          if {$best ne "" && $rise >= [lindex $best 0]} continue
          if {$kind eq "radius"} {
            set span [expr {$value - abs($y - $oy)}]
            if {$span < 0} continue
            set center $ox
          } else {
            set span $search
            set center $cx
          }
          set segments [lsort -integer -index 0 [dict get $lines $y]]
          set low [expr {max([lindex $segments 0 0], $center - $span)}]
          set high [expr {min([lindex $segments end 1] - $width, $center + $span)}]
          if {$low > $high} continue
          set intervals {}
          foreach left [lrange $segments 0 end-1] right [lrange $segments 1 end] {
            lappend intervals [list [expr {[lindex $left 1] - $width}] [lindex $right 0]]
          }
          for {set other [expr {$line - $line_reach}]} {$other <= $line + $line_reach} {incr other} {
            if {![dict exists $accepted $other]} continue
            foreach entry [dict get $accepted $other] {
              lassign $entry ox1 ox2 other_nets other_pins
              if {$ox2 < $low - $gap || $ox1 > $high + $width + $gap} continue
              # Trunk cells never overlap and keep two sites apart for the placement padding; the
              # spacing between them is left out for a crowded cell.
              if {$other == $line} { lappend intervals [list [expr {$ox1 - $width - 2 * $site}] [expr {$ox2 + 2 * $site}]] }
              if {$mode eq "crowded"} continue
              set shared 0
              foreach net $nets {
                if {$net in $other_nets} { set shared 1 }
              }
              if {$mode eq "apart"} {
                # Pin windows of one net kept apart: 0.6 um in x between the pins, within two rows
                if {abs($other - $line) > 2} continue
                foreach pin $other_pins {
                  lassign $pin pin_net px1 px2
                  foreach own $pin_offsets {
                    lassign $own own_net o1 o2
                    if {$own_net ne $pin_net} continue
                    lappend intervals [list [expr {$px1 - $window_gap - $o2}] [expr {$px2 + $window_gap - $o1}]]
                  }
                }
                continue
              }
              if {$mode eq "near"} {
                if {!$shared || abs($other - $line) > $near_reach} continue
                lappend intervals [list [expr {$ox1 - $near_gap - $width}] [expr {$ox2 + $near_gap}]]
                continue
              }
              if {abs($other - $line) > ($shared ? $same_reach : $other_reach)} continue
              if {!$shared && !$cross_net} continue
              lappend intervals [list [expr {$ox1 - $gap - $width}] [expr {$ox2 + $gap}]]
            }
          }
          # Two sites from a fixed cell too: a spare register is fixed and padded like a trunk cell.
          if {[dict exists $fixed $line]} {
            foreach span_fixed [dict get $fixed $line] {
              lassign $span_fixed fx1 fx2
              if {$fx2 < $low - 2 * $site || $fx1 > $high + $width + 2 * $site} continue
              lappend intervals [list [expr {$fx1 - $width - 2 * $site}] [expr {$fx2 + 2 * $site}]]
            }
          }
          foreach band $bands {
            lassign $band left right
            lappend intervals [list [expr {$left - $band_margin - $width}] [expr {$right + $band_margin}]]
          }
          foreach strap $near_straps {
            lassign $strap sx1 sy1 sx2 sy2
            if {$sy2 <= $y || $sy1 >= $y + $row_height} continue
            foreach pin $offsets {
              lassign $pin px1 px2
              lappend intervals [list [expr {$sx1 - $px2 - $clearance}] [expr {$sx2 - $px1 + $clearance}]]
            }
          }
          set x [nearest_free_x $intervals $cx $low $high [lindex $segments 0 0] $site]
          if {$x eq ""} continue
          set cost [expr {abs($x - $cx) + $rise}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $line $y] }
        }
        if {$best ne ""} {
          if {$mode in {near apart}} { lappend near $name }
          if {$mode eq "crowded"} { lappend crowded $name }
          break
        }
      }
      if {$best eq ""} {
        lappend stuck $name
        set line_now [nearest_line $heights [$box yMin]]
        dict lappend accepted $line_now [list [$box xMin] [$box xMax] $nets \
          [lmap pin $pin_offsets {list [lindex $pin 0] [expr {[$box xMin] + [lindex $pin 1]}] [expr {[$box xMin] + [lindex $pin 2]}]}]]
        $inst setPlacementStatus FIRM
        continue
      }
      lassign $best cost x line y
      if {$x != [$box xMin] || $y != [$box yMin]} {
        incr moved
        # A row's flip is about x, so the cell keeps its pin offsets in x in any row.
        $inst setPlacementStatus PLACED
        if {[$inst getOrient] in {R0 MX}} {
          $inst setOrient $orients($y)
        } else {
          $inst setOrient [dict get {R0 MY MX R180} $orients($y)]
        }
        $inst setLocation $x $y
      }
      $inst setPlacementStatus FIRM
      dict lappend accepted $line [list $x [expr {$x + $width}] $nets \
        [lmap pin $pin_offsets {list [lindex $pin 0] [expr {$x + [lindex $pin 1]}] [expr {$x + [lindex $pin 2]}]}]]
    }
  }
  puts [format "trunk spacing: %d trunk cells, %d moved; %d leaves and delay buffers nearer than 1 um to their nets' cells with pin windows apart, %d crowded; %d without a free site" \
    [dict size $cells] $moved [llength $near] [llength $crowded] [llength $stuck]]
  foreach name [lrange $crowded 0 9] { puts "  crowded: $name" }
  foreach name [lrange $stuck 0 9] { puts "  no free site: $name" }
  return [llength $stuck]
}

# LEAF SIZES
# Clusters are cut to 7 fF of pins and wire for an ICGx2 or BUFx2 (cts.tcl). A leaf that spacing
# took away from its cluster drives a longer net, so it gets the next size up while its load
# exceeds that budget scaled by drive. Needs cts.tcl (pin_capacitance, wire_cap_per_um).
set leaf_steps {
  ICGx2_ASAP7_75t_L {ICGx3_ASAP7_75t_L 1.5} ICGx3_ASAP7_75t_L {ICGx4_ASAP7_75t_L 2.0}
  BUFx2_ASAP7_75t_L {BUFx3_ASAP7_75t_L 1.5} BUFx3_ASAP7_75t_L {BUFx4_ASAP7_75t_L 2.0}
}

proc leaf_load {net} {
  set block [ord::get_db_block]
  set pins 0.0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { set pins [expr {$pins + [pin_capacitance $iterm]}] }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$pins + $span / double([$block getDbUnitsPerMicron]) * $::wire_cap_per_um}]
}

proc size_leaves {trunk_ports budget} {
  set sized 0
  foreach leaf [leaf_cells [trunk_nets $trunk_ports]] {
    lassign $leaf inst input output
    set load [leaf_load $output]
    set scale 1.0
    set name [[$inst getMaster] getName]
    if {[dict exists $::leaf_sizes_scale $name]} { set scale [dict get $::leaf_sizes_scale $name] }
    set from $name
    while {$load > $budget * $scale && [dict exists $::leaf_steps $name]} {
      lassign [dict get $::leaf_steps $name] name scale
      $inst swapMaster [[ord::get_db] findMaster $name]
    }
    if {$name ne $from} {
      incr sized
      puts [format "leaf size: %s %s to %s, %.1f fF" [$inst getName] $from $name $load]
    }
  }
  puts "leaf sizes: $sized leaves sized up"
  return $sized
}
set leaf_sizes_scale {ICGx3_ASAP7_75t_L 1.5 ICGx4_ASAP7_75t_L 2.0 BUFx3_ASAP7_75t_L 1.5 BUFx4_ASAP7_75t_L 2.0}
