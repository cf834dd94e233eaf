# SPARE PLAN
# The plan is computed from the floorplan alone (core, rows, macros and taps), so that the
# placement stage that creates the groups and the spare check that reads the final database place
# them alike. Every spare is named spare_gNN_SLOT after its group.

namespace eval spare {
  # The reach that the plan sets: every register outside the bank channels within about 15 um of
  # a group's centre, every register in a channel within half the channel's length of one.
  variable reach_um 15.0
  # Grid: the fewest columns and rows whose cell half-diagonal is at most the reach less 1 um, the
  # room that a group's shift off a tap or out of a keep-out may take.
  variable grid_margin_um 1.0
  # Macro halo (the floorplan's row cut around every macro) and the widest gap between two banks
  # whose pins face each other that counts as a bank channel.
  variable halo_um 2.16
  variable channel_max_um 10.0
  # The farthest a grid group may be moved from its grid point to a legal place, in um.
  variable search_um 8.0
  # Group mix (Logbook-RFS specification, Spare cells): two scan flops, two each of NAND2, NOR2
  # and XOR2, one each of AOI22, OAI22, INV and BUF, and the group's tie-high and tie-low cells.
  # Three rows, each laid west to east, so that a group (2.6 um wide) fits the 3.6 um of rows in
  # the gap between the two bank columns. The tie column names the tie cell whose output feeds
  # every input of the cell (D for the flops; SI and SE are stitched by scan, CLK is the clock).
  variable rows {
    {{sdfh0 SDFHx1_ASAP7_75t_L tielo} {nand2_0 NAND2x1_ASAP7_75t_L tiehi} {nand2_1 NAND2x1_ASAP7_75t_L tiehi}
     {tiehi TIEHIx1_ASAP7_75t_L {}} {inv INVx1_ASAP7_75t_L tiehi}}
    {{sdfh1 SDFHx1_ASAP7_75t_L tielo} {nor2_0 NOR2x1_ASAP7_75t_L tielo} {nor2_1 NOR2x1_ASAP7_75t_L tielo}
     {tielo TIELOx1_ASAP7_75t_L {}} {buf BUFx2_ASAP7_75t_L tielo}}
    {{xor2_0 XOR2x1_ASAP7_75t_L tielo} {xor2_1 XOR2x1_ASAP7_75t_L tielo} {aoi22 AOI22x1_ASAP7_75t_L tiehi}
     {oai22 OAI22x1_ASAP7_75t_L tiehi}}
  }
  # Masters padded by one site on each side (the flow's padding rule: registers and cells with
  # five or more signal pins).
  variable padded {SDFHx1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L}
}

proc spare::group_mix {} {
  variable rows
  set mix {}
  foreach row $rows { foreach cell $row { lappend mix $cell } }
  return $mix
}

proc spare::is_spare {inst} {
  return [string match spare_g* [$inst getName]]
}

# Macro boxes grown by the halo, in dbu.
proc spare::macro_keepouts {} {
  variable halo_um
  set block [ord::get_db_block]
  set halo [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

# The side of a macro that its pins face: every fakeram has its pins on the west edge in R0, so
# MY faces them east.
proc spare::pin_side {inst} {
  return [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
}

# Bank channels: the gap between two banks whose pins face each other across at most
# channel_max_um, over the height they share. Channels that stand one above the other with less
# than a halo's gap between them (the tag cluster's two rows) are one channel.
proc spare::channels {} {
  variable channel_max_um
  variable halo_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set found {}
  foreach west $macros {
    if {[pin_side $west] ne "east"} continue
    set wb [$west getBBox]
    foreach east $macros {
      if {[pin_side $east] ne "west"} continue
      set eb [$east getBBox]
      set gap [expr {[$eb xMin] - [$wb xMax]}]
      if {$gap <= 0 || $gap > $channel_max_um * $dbu} continue
      set bottom [expr {max([$wb yMin], [$eb yMin])}]
      set top [expr {min([$wb yMax], [$eb yMax])}]
      if {$top <= $bottom} continue
      lappend found [list [$wb xMax] $bottom [$eb xMin] $top]
    }
  }
  set found [lsort -integer -index 1 [lsort -integer -index 0 $found]]
  set merged {}
  foreach box $found {
    set joined 0
    set result {}
    foreach other $merged {
      if {!$joined && [lindex $other 0] == [lindex $box 0] && [lindex $other 2] == [lindex $box 2] &&
          [lindex $box 1] - [lindex $other 3] <= $halo_um * $dbu} {
        set other [list [lindex $other 0] [lindex $other 1] [lindex $other 2] [expr {max([lindex $other 3], [lindex $box 3])}]]
        set joined 1
      }
      lappend result $other
    }
    if {!$joined} { lappend result $box }
    set merged $result
  }
  return $merged
}

proc spare::overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
                [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# Rows by their bottom edge: {y {orient {x1 x2} ...}}; rows cut around macros give several spans.
proc spare::row_spans {} {
  set spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax]]
  }
  return $spans
}

# Fixed standard cells (taps and end caps) as boxes by their bottom edge; spares and movable
# cells are left out.
proc spare::fixed_cells {} {
  set boxes [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [spare::is_spare $inst]} continue
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} continue
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend boxes [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# The group's cells with their origin at (x, y): x the west edge of both rows, y the bottom edge of
# the lower row. Returns {name master x y orient padded_box} or "" where a cell leaves the rows or
# meets a keep-out or a fixed cell.
proc spare::lay_group {index x y spans keepouts fixed site_width row_height} {
  variable rows
  variable padded
  set db [ord::get_db]
  set cells {}
  set row_y $y
  foreach row $rows {
    if {![dict exists $spans $row_y]} { return "" }
    set cursor $x
    foreach cell $row {
      lassign $cell slot master_name
      set master [$db findMaster $master_name]
      set pad [expr {$master_name in $padded ? $site_width : 0}]
      set cell_x [expr {$cursor + $pad}]
      set cell_right [expr {$cell_x + [$master getWidth]}]
      set padded_box [list [expr {$cell_x - $pad}] $row_y [expr {$cell_right + $pad}] [expr {$row_y + $row_height}]]
      set orient ""
      foreach span [dict get $spans $row_y] {
        lassign $span span_orient span_left span_right
        if {[lindex $padded_box 0] >= $span_left && [lindex $padded_box 2] <= $span_right} { set orient $span_orient }
      }
      if {$orient eq ""} { return "" }
      set row_fixed [expr {[dict exists $fixed $row_y] ? [dict get $fixed $row_y] : {}}]
      foreach box [concat $keepouts $row_fixed] {
        if {[overlaps $padded_box $box]} { return "" }
      }
      lappend cells [list [format "spare_g%02d_%s" $index $slot] $master_name $cell_x $row_y $orient $padded_box]
      set cursor [lindex $padded_box 2]
    }
    set row_y [expr {$row_y + $row_height}]
  }
  return $cells
}

# The nearest legal place for a group whose centre is wanted at (cx, cy), searched over rows and
# sites outward from it, within search_um; the first found at the least distance wins, ties going
# to the western site and then the lower row. Returns the cells or "".
proc spare::place_group {index cx cy spans keepouts fixed} {
  variable search_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set row_x0 [[$block getCoreArea] xMin]
  set row_ys [lsort -integer [dict keys $spans]]
  # The group's size: the wider row, with padding.
  variable rows
  variable padded
  set width 0
  foreach row $rows {
    set row_width 0
    foreach cell $row {
      set master_name [lindex $cell 1]
      set row_width [expr {$row_width + [[[ord::get_db] findMaster $master_name] getWidth] + \
                           ($master_name in $padded ? 2 * $site_width : 0)}]
    }
    set width [expr {max($width, $row_width)}]
  }
  set height [expr {[llength $rows] * $row_height}]
  set search [expr {round($search_um * $dbu)}]
  set candidates {}
  foreach y $row_ys {
    set dy [expr {$y + $height / 2 - $cy}]
    if {abs($dy) > $search} continue
    set x_first [expr {$row_x0 + round(($cx - $width / 2 - $search - $row_x0) / double($site_width)) * $site_width}]
    for {set x $x_first} {$x <= $cx - $width / 2 + $search} {incr x $site_width} {
      set dx [expr {$x + $width / 2 - $cx}]
      lappend candidates [list [expr {hypot($dx, $dy)}] $y $x]
    }
  }
  foreach candidate [lsort -real -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $candidates]]] {
    lassign $candidate distance y x
    if {$distance > $search} break
    set cells [lay_group $index $x $y $spans $keepouts $fixed $site_width $row_height]
    if {$cells ne ""} { return $cells }
  }
  return ""
}

proc spare::centre_of {cells} {
  set x1 1e18; set y1 1e18; set x2 -1e18; set y2 -1e18
  foreach cell $cells {
    lassign [lindex $cell 5] a b c d
    set x1 [expr {min($x1, $a)}]; set y1 [expr {min($y1, $b)}]
    set x2 [expr {max($x2, $c)}]; set y2 [expr {max($y2, $d)}]
  }
  return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}

# The plan: a group at each end of every bank channel, then the grid groups, west to east and
# south to north. A grid point whose group cannot be laid within search_um of it is left out, as is
# one whose group would stand within a third of a pitch of a group already planned.
proc spare::plan {} {
  variable reach_um
  variable grid_margin_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width [expr {[$core dx] / double($dbu)}]
  set height [expr {[$core dy] / double($dbu)}]
  set target [expr {$reach_um - $grid_margin_um}]
  # Fewest grid cells whose half-diagonal is within the target, the pitches as equal as may be.
  set best ""
  for {set columns 1} {$columns <= 64} {incr columns} {
    set pitch_x [expr {$width / $columns}]
    if {$pitch_x / 2 >= $target} continue
    set rows_needed [expr {int(ceil($height / (2 * sqrt($target * $target - $pitch_x * $pitch_x / 4))))}]
    set count [expr {$columns * $rows_needed}]
    if {$best eq "" || $count < [lindex $best 0]} { set best [list $count $columns $rows_needed] }
  }
  lassign $best count columns grid_rows
  set pitch_x [expr {[$core dx] / double($columns)}]
  set pitch_y [expr {[$core dy] / double($grid_rows)}]
  set spans [row_spans]
  set channels [channels]
  set keepouts [concat [macro_keepouts] $channels]
  set fixed [fixed_cells]
  set groups {}
  set index 0
  set min_gap [expr {min($pitch_x, $pitch_y) / 3}]
  # Channel mouths first: each group is centred on the channel's end, half in the channel's rows
  # and half past it, so that a register at the channel's middle is about half the channel's
  # length from it. Only the halos keep a mouth group out.
  set macro_boxes [macro_keepouts]
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set cx [expr {($x1 + $x2) / 2.0}]
    foreach cy [list $y1 $y2] {
      set cells [place_group $index $cx $cy $spans $macro_boxes $fixed]
      if {$cells eq ""} { error "spare plan: no place for the group at the channel mouth near ([expr {$cx / $dbu}], [expr {$cy / $dbu}]) um" }
      lassign [centre_of $cells] gx gy
      lappend groups [list $index mouth [expr {$gx / $dbu}] [expr {$gy / $dbu}] $cells]
      foreach cell $cells {
        lappend keepouts [lindex $cell 5]
        lappend macro_boxes [lindex $cell 5]
      }
      incr index
    }
  }
  # Grid groups, west to east and south to north.
  for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set cx [expr {[$core xMin] + ($i + 0.5) * $pitch_x}]
      set cy [expr {[$core yMin] + ($j + 0.5) * $pitch_y}]
      set cells [place_group $index $cx $cy $spans $keepouts $fixed]
      if {$cells eq ""} continue
      lassign [centre_of $cells] gx gy
      set near 0
      foreach group $groups {
        if {hypot([lindex $group 2] * $dbu - $gx, [lindex $group 3] * $dbu - $gy) < $min_gap} { set near 1 }
      }
      if {$near} continue
      lappend groups [list $index grid [expr {$gx / $dbu}] [expr {$gy / $dbu}] $cells]
      foreach cell $cells { lappend keepouts [lindex $cell 5] }
      incr index
    }
  }
  puts [format "spare plan: grid of %d x %d at %.2f x %.2f um, %d groups (%d at channel mouths), %d channels" \
    $columns $grid_rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [llength $groups] \
    [llength [lsearch -all -index 1 $groups mouth]] [llength $channels]]
  return $groups
}

# Reach: the largest distance from a register (a standard cell in all_registers, not a spare) to the
# centre of its nearest group, inside the bank channels and outside them. Returns
# {outside_um outside_register inside_um inside_register inside_bound_um}. The inside bound is
# half the channel's length taken from the centre of its end, where the mouth group stands: the
# distance from there to the farthest point of the channel's middle, hypot(length / 2, width / 2),
# for the longest channel.
proc spare::reach {groups} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channels [channels]
  set worst(outside) {0 ""}
  set worst(inside) {0 ""}
  set bound 0
  foreach channel $channels {
    set bound [expr {max($bound, hypot(([lindex $channel 3] - [lindex $channel 1]) / 2.0, ([lindex $channel 2] - [lindex $channel 0]) / 2.0) / $dbu)}]
  }
  foreach register [all_registers -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [is_spare $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set where outside
    foreach channel $channels {
      if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $channel]} { set where inside }
    }
    set nearest 1e18
    foreach group $groups {
      set nearest [expr {min($nearest, hypot($x / $dbu - [lindex $group 2], $y / $dbu - [lindex $group 3]))}]
    }
    if {$nearest > [lindex $worst($where) 0]} { set worst($where) [list $nearest [$inst getName]] }
  }
  return [list {*}$worst(outside) {*}$worst(inside) $bound]
}
