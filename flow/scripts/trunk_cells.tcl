# TRUNK CELL SPACING
# Sourced by cts.tcl after leaf balancing. Needs clock_nets.tcl (trunk_nets) and leaf_balance.tcl
# (band_ranges).
#
# The layer rules count trunk wire below M6 only beyond 0.5 um of a cell on the net, so the trunk
# is routed in windows around its pins. Two trunk cells of one net whose allowances touch let the
# router join them below M6, and cells of different nets side by side or in adjacent rows chain
# their windows. Each trunk cell is therefore moved, if it must, to the nearest site where its
# outline lies more than 1 um (20 sites) from every cell of its own nets in x or in y, and more than
# 1 um in x from the other trunk cells in its row and the rows beside it (other_reach), where no
# trunk pin lies within 0.15 um of an M5 strap (whose power via column would block the straight
# stack to M6), and clear of the reserved M7 bands. The cells are then made FIRM, and the other
# cells are legalized around them.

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

proc space_trunk_cells {trunk_ports {other_reach 1}} {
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
  set line_reach [expr {max($same_reach, $other_reach)}]
  set clearance [expr {round(0.15 * $dbu)}]
  set band_margin [expr {2 * $site}]
  set search [expr {round(30 * $dbu)}]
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

  # Leaf gates and buffers first, since a leaf moved away from its flops lengthens its leaf net,
  # then the drivers of trunk nets (tree and delay buffers), whose moves only change trunk wire on
  # M6 and M7, then the tree builder's dummy loads. Each group goes by name, so the result repeats.
  set trunk_names {}
  foreach net [trunk_nets $trunk_ports] { dict set trunk_names [$net getName] 1 }
  set leaves {}
  set drivers {}
  set loads {}
  dict for {name iterms} $cells {
    set group loads
    foreach iterm [[$block findInst $name] getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set group [expr {[dict exists $trunk_names [[$iterm getNet] getName]] ? "drivers" : "leaves"}]
    }
    lappend $group $name
  }

  set accepted {}
  set moved 0
  set distance 0.0
  set worst 0.0
  set stuck {}
  foreach name [concat [lsort $leaves] [lsort $drivers] [lsort $loads]] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set width [$box getDX]
    set x0 [$box xMin]
    # Cells that the tree builder placed lie off the rows, so the nearest row line is taken.
    set line0 [expr {[dict exists $line_of [$box yMin]] ? [dict get $line_of [$box yMin]] : [nearest_line $heights [$box yMin]]}]
    set nets [lmap iterm [dict get $cells $name] {[$iterm getNet] getName}]
    # Pin offsets from the left edge
    set offsets [lmap iterm [dict get $cells $name] {
      set pin [$iterm getBBox]
      list [expr {[$pin xMin] - $x0}] [expr {[$pin xMax] - $x0}]
    }]
    set near_straps {}
    for {set b [expr {($x0 - $search) / $bin - 1}]} {$b <= ($x0 + $search) / $bin + 1} {incr b} {
      if {[dict exists $straps $b]} { lappend near_straps {*}[dict get $straps $b] }
    }
    set best ""
    foreach reach {0 8 24} {
      for {set step 0} {$step <= 2 * $reach} {incr step} {
        set offset [expr {$step % 2 ? -($step + 1) / 2 : $step / 2}]
        set line [expr {$line0 + $offset}]
        if {$line < 0 || $line >= [llength $heights]} continue
        if {$best ne "" && abs($offset) * $row_height >= [lindex $best 0]} continue
        set y [lindex $heights $line]
        set segments [lsort -integer -index 0 [dict get $lines $y]]
        set low [expr {max([lindex $segments 0 0], $x0 - $search)}]
        set high [expr {min([lindex $segments end 1], $x0 + $search) - $width}]
        set intervals {}
        foreach left [lrange $segments 0 end-1] right [lrange $segments 1 end] {
          lappend intervals [list [expr {[lindex $left 1] - $width}] [lindex $right 0]]
        }
        for {set other [expr {$line - $line_reach}]} {$other <= $line + $line_reach} {incr other} {
          if {![dict exists $accepted $other]} continue
          foreach span [dict get $accepted $other] {
            lassign $span ox1 ox2 other_nets
            if {$ox2 < $x0 - $search - $gap || $ox1 > $x0 + $search + $gap} continue
            set shared 0
            foreach net $nets {
              if {$net in $other_nets} { set shared 1 }
            }
            if {abs($other - $line) > ($shared ? $same_reach : $other_reach)} continue
            lappend intervals [list [expr {$ox1 - $gap - $width}] [expr {$ox2 + $gap}]]
          }
        }
        if {[dict exists $fixed $line]} {
          foreach span [dict get $fixed $line] {
            lassign $span fx1 fx2
            if {$fx2 < $x0 - $search - $site || $fx1 > $x0 + $search + $site} continue
            lappend intervals [list [expr {$fx1 - $width - $site}] [expr {$fx2 + $site}]]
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
        set x [nearest_free_x $intervals $x0 $low $high [lindex $segments 0 0] $site]
        if {$x eq ""} continue
        set cost [expr {abs($x - $x0) + abs($offset) * $row_height}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $line $y] }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      lappend stuck $name
      dict lappend accepted $line0 [list $x0 [expr {$x0 + $width}] $nets]
      continue
    }
    lassign $best cost x line y
    if {$x != $x0 || $y != [$box yMin]} {
      incr moved
      set distance [expr {$distance + $cost / double($dbu)}]
      set worst [expr {max($worst, $cost / double($dbu))}]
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
    dict lappend accepted $line [list $x [expr {$x + $width}] $nets]
  }
  puts [format "trunk spacing: %d trunk cells, %d moved (%.1f um in all, at most %.2f um), %d without a free site" \
    [dict size $cells] $moved $distance $worst [llength $stuck]]
  foreach name [lrange $stuck 0 9] { puts "  no free site: $name" }
  return [llength $stuck]
}
