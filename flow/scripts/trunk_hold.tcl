# TRUNK HELD THROUGH LATER ROUTES
# The detailed router takes a routed net up again where it meets a violation, and in the fourth
# full pass the full route re-routed trunk nets outside the trunk pass's windows. Before a later
# detailed route, every shape of the trunk's wires becomes an obstruction on its layer and the
# trunk nets are made special, so the router routes around them and never touches them.

# Shapes of a routed net as {layer xMin yMin xMax yMax}: segments and via layers from the path
# iterator, and the router's patches from the wire's own entries, since the decoder gives a
# patch's offsets to Tcl only through them.
proc wire_boxes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set boxes {}
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set outline [$via getBBox]
        set dx [expr {[$shape xMin] - [$outline xMin]}]
        set dy [expr {[$shape yMin] - [$outline yMin]}]
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                              [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # Patches: the decoder gives each one's layer and anchor point in order, the wire its offsets.
  set patches {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend patches [list [[$decoder getLayer] getName] {*}$point]
    }
  }
  set index 0
  for {set entry 0} {$entry < [$wire length]} {incr entry} {
    if {([$wire getOpcode $entry] & 31) != 14} continue
    if {$index >= [llength $patches]} { error "[$net getName]: more patch entries than decoded patches" }
    lassign [lindex $patches $index] layer x y
    lappend boxes [list $layer [expr {$x + [$wire getData $entry]}] [expr {$y + [$wire getData [expr {$entry + 1}]]}] \
                        [expr {$x + [$wire getData [expr {$entry + 2}]]}] [expr {$y + [$wire getData [expr {$entry + 3}]]}]]
    incr index
  }
  if {$index != [llength $patches]} { error "[$net getName]: [llength $patches] patches decoded, $index found" }
  return $boxes
}

# The router rejects guides on special nets, so they are held aside while a net is special.
proc hold_guides {nets} {
  set held {}
  foreach net $nets {
    set saved {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                          [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    if {![llength $saved]} continue
    lappend held $net $saved
    $net clearGuides
  }
  return $held
}

proc restore_guides {held} {
  foreach {net saved} $held {
    foreach entry $saved {
      lassign $entry layer via x1 y1 x2 y2 congested jumper connected
      set guide [odb::dbGuide_create $net $layer $via [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
  }
}

# The trunk's wires are detached while its nets are special, and the access points that an earlier
# route stored are cleared: the router crashed in writing access points back (signal 11 in
# updateDbAccessPoints) on a routed database with special nets that still had them. An ECO route
# clears them on the trunk's pins only, since the wires that it keeps end at the stored points of
# the other pins.
proc hold_trunk {nets {access all}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set obstructions {}
  set wires {}
  foreach net $nets {
    foreach box [wire_boxes $net] {
      lassign $box layer x1 y1 x2 y2
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_detach $wire
      lappend wires $net $wire
    }
  }
  set guides [hold_guides $nets]
  foreach net $nets { $net setSpecial }
  if {$access eq "all"} {
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
    }
  } else {
    foreach net $nets {
      foreach iterm [$net getITerms] { $iterm clearPrefAccessPoints }
    }
  }
  puts "trunk held: [llength $nets] nets, [llength $obstructions] obstructions"
  return [list $obstructions $wires $guides]
}

proc release_trunk {nets held} {
  lassign $held obstructions wires guides
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
  foreach net $nets { $net clearSpecial }
  foreach {net wire} $wires { $wire attach $net }
  restore_guides $guides
}

# A digest of the trunk's wires, to show that a route left them as they were.
proc trunk_digest {nets} {
  set text {}
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $nets] {
    lappend text [$net getName] [lsort [wire_boxes $net]]
  }
  return [lindex [exec sha256sum << [join $text \n]] 0]
}

# TRUNK WINDOWS
# Obstructions on M2 to M5 everywhere except within margin of the pins, or of the cells, of the
# given nets, and a count of windows of different cells that meet.
proc open_windows {nets margin kind} {
  set block [ord::get_db_block]
  set windows {}
  set owners {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set box [expr {$kind eq "cells" ? [[$iterm getInst] getBBox] : [$iterm getBBox]}]
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      lappend owners [[$iterm getInst] getName]
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        lappend owners [$bterm getName]
      }
    }
  }

  set meeting 0
  set order [lsort -integer -indices [lmap window $windows {lindex $window 0}]]
  for {set i 0} {$i < [llength $order]} {incr i} {
    lassign [lindex $windows [lindex $order $i]] ax1 ay1 ax2 ay2
    for {set j [expr {$i + 1}]} {$j < [llength $order]} {incr j} {
      lassign [lindex $windows [lindex $order $j]] bx1 by1 bx2 by2
      if {$bx1 > $ax2} break
      if {$by1 > $ay2 || $by2 < $ay1} continue
      if {[lindex $owners [lindex $order $i]] ne [lindex $owners [lindex $order $j]]} { incr meeting }
    }
  }

  # Blocked area: in each horizontal strip between window edges, the gaps between the windows.
  set die [$block getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    foreach y [list [lindex $window 1] [lindex $window 3]] { lappend edges [expr {max([$die yMin], min([$die yMax], $y))}] }
  }
  set edges [lsort -integer -unique $edges]
  set blocked {}
  foreach y1 [lrange $edges 0 end-1] y2 [lrange $edges 1 end] {
    set spans {}
    foreach window $windows {
      if {[lindex $window 1] <= $y1 && [lindex $window 3] >= $y2} { lappend spans [list [lindex $window 0] [lindex $window 2]] }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $x} { lappend blocked [list $x $y1 [lindex $span 0] $y2] }
      set x [expr {max($x, [lindex $span 1])}]
    }
    if {$x < [$die xMax]} { lappend blocked [list $x $y1 [$die xMax] $y2] }
  }
  set obstructions {}
  foreach layer {M2 M3 M4 M5} {
    foreach box $blocked { lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box] }
  }
  puts "trunk windows: [llength $windows] pins, $meeting pairs of different cells meet, [llength $obstructions] obstructions on M2 to M5"
  return $obstructions
}

# TRUNK WIRE BELOW M6
# Length on M2 to M5 of each net beyond 0.5 um of its cells and ports, read as the layer rules
# read it: a segment counts unless it lies wholly within the allowance of one of them.
proc trunk_below {nets} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {round(0.5 * $dbu)}]
  set lengths {}
  foreach net $nets {
    set outlines {}
    foreach iterm [$net getITerms] { lappend outlines [[$iterm getInst] getBBox] }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] { lappend outlines [$pin getBBox] }
    }
    set below 0.0
    foreach box [wire_boxes $net] {
      lassign $box name x1 y1 x2 y2
      set layer [[ord::get_db_tech] findLayer $name]
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] >= 6} continue
      set access 0
      foreach outline $outlines {
        if {$x1 >= [$outline xMin] - $reach && $x2 <= [$outline xMax] + $reach &&
            $y1 >= [$outline yMin] - $reach && $y2 <= [$outline yMax] + $reach} {
          set access 1
          break
        }
      }
      if {!$access} { set below [expr {$below + (max($x2 - $x1, $y2 - $y1) - [$layer getWidth]) / double($dbu)}] }
    }
    if {$below > 0} { dict set lengths [$net getName] $below }
  }
  return $lengths
}

# WIRES AROUND A REPAIR
# The router ignores the wires of special nets. Where the other nets are already routed, as when
# the clock ECO repairs a trunk net, every shape of another net whose pins' box meets the box of a
# repaired net, widened by margin, becomes an obstruction for the pass.
proc net_box {net} {
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  if {![llength $boxes]} { return {} }
  return [list [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] \
               [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
}

proc hold_neighbours {nets others margin} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set regions {}
  foreach net $nets {
    lassign [net_box $net] x1 y1 x2 y2
    if {$x1 eq ""} continue
    for {set bx [expr {($x1 - $margin) / $bin}]} {$bx <= ($x2 + $margin) / $bin} {incr bx} {
      for {set by [expr {($y1 - $margin) / $bin}]} {$by <= ($y2 + $margin) / $bin} {incr by} {
        dict set regions $bx,$by 1
      }
    }
  }
  set obstructions {}
  set held 0
  foreach net $others {
    if {[$net getWire] eq "NULL"} continue
    lassign [net_box $net] x1 y1 x2 y2
    if {$x1 eq ""} continue
    set near 0
    for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin && !$near} {incr bx} {
      for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
        if {[dict exists $regions $bx,$by]} {
          set near 1
          break
        }
      }
    }
    if {!$near} continue
    incr held
    foreach box [wire_boxes $net] {
      lassign $box layer bx1 by1 bx2 by2
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $bx1 $by1 $bx2 $by2]
    }
  }
  puts "wires held around the repair: $held nets, [llength $obstructions] obstructions"
  return $obstructions
}
