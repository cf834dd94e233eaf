# Trunk wire below M6, piece by piece, by cause. Reads SEGMENTS_DB and writes SEGMENTS_REPORT.
# Counts as the rule audit does: trunk segments on M2 to M5 that do not lie wholly within 0.5 um of
# an instance or port on their net. Segments that share an end point (on any layer, so through a
# via) form one piece, and each piece is given the first cause that fits.
foreach name {SEGMENTS_DB SEGMENTS_REPORT} {
  if {![info exists ::env($name)]} {
    puts "trunk segments: $name is not set"
    exit 2
  }
}
read_db $::env(SEGMENTS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(0.5 * $dbu)}]
set clearance [expr {round(0.15 * $dbu)}]
source [file join [file dirname [info script]] clock_network.tcl]

proc inside {box x1 y1 x2 y2 margin} {
  lassign $box bx1 by1 bx2 by2
  return [expr {$x1 >= $bx1 - $margin && $x2 <= $bx2 + $margin && $y1 >= $by1 - $margin && $y2 <= $by2 + $margin}]
}

# DECODED WIRE
# Segments as {layer level x1 y1 x2 y2} between path points, and via points as {x y bottom top}.
proc decode {net} {
  set segments {}
  set vias {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return [list {} {}] }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {[llength $previous]} {
        lassign $previous px py
        if {$px != $x || $py != $y} {
          lappend segments [list [$layer getName] [$layer getRoutingLevel] [expr {min($px, $x)}] [expr {min($py, $y)}] \
                                 [expr {max($px, $x)}] [expr {max($py, $y)}]]
        }
      }
      set previous [list $x $y]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      if {[llength $previous]} {
        lappend vias [list {*}$previous [$bottom getRoutingLevel] [$top getRoutingLevel]]
      }
      set layer [expr {$layer eq $bottom ? $top : $bottom}]
    }
  }
  return [list $segments $vias]
}

# SUPPLY STRAPS ON M5 AND RESERVED BANDS
set m5 [$tech findLayer M5]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
}
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} { lappend bands [list [$box xMin] [$box xMax]] }
}

proc under_strap {iterm} {
  set box [$iterm getBBox]
  foreach strap $::straps {
    lassign $strap x1 y1 x2 y2
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2} continue
    if {[$box xMax] + $::clearance <= $x1 || [$box xMin] - $::clearance >= $x2} continue
    return 1
  }
  return 0
}

# All trunk cells, for pieces that pass through another net's allowance
set trunk_boxes {}
set trunk_nets {}
foreach port {clk pclk} {
  dict for {name entry} [dict get [clock_network $port] nets] {
    lassign $entry net kind
    if {$kind ne "trunk"} continue
    lappend trunk_nets $net
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      dict set trunk_boxes [[$iterm getInst] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

proc find {parent i} {
  while {[dict get $parent $i] != $i} { set i [dict get $parent $i] }
  return $i
}

# PIECES
set causes {join escape link band other}
foreach cause $causes {
  set tally($cause) {0 0 0.0}
  set nets_with($cause) {}
}
set join_gaps {}
set escape_straps 0
set foreign 0
set total 0.0
foreach net $trunk_nets {
  lassign [decode $net] segments vias
  set terminals {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend terminals [list [[$iterm getInst] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $iterm]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend terminals [list [$bterm getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ""]
    }
  }
  set counted {}
  foreach segment $segments {
    lassign $segment layer level x1 y1 x2 y2
    if {$level >= 6 || $level < 1} continue
    set width [[$tech findLayer $layer] getWidth]
    set half [expr {$width / 2}]
    set access 0
    foreach terminal $terminals {
      if {[inside [lindex $terminal 1] [expr {$x1 - $half}] [expr {$y1 - $half}] [expr {$x2 + $half}] [expr {$y2 + $half}] $reach]} {
        set access 1
        break
      }
    }
    if {!$access} { lappend counted $segment }
  }
  if {![llength $counted]} continue

  # Union of segments that share an end point
  set parent {}
  for {set i 0} {$i < [llength $counted]} {incr i} { dict set parent $i $i }
  set owner {}
  for {set i 0} {$i < [llength $counted]} {incr i} {
    lassign [lindex $counted $i] layer level x1 y1 x2 y2
    foreach point [list "$x1,$y1" "$x2,$y2"] {
      if {[dict exists $owner $point]} {
        set a [find $parent $i]
        set b [find $parent [dict get $owner $point]]
        if {$a != $b} { dict set parent $a $b }
      } else {
        dict set owner $point $i
      }
    }
  }
  set pieces {}
  for {set i 0} {$i < [llength $counted]} {incr i} { dict lappend pieces [find $parent $i] [lindex $counted $i] }

  dict for {root piece} $pieces {
    set length 0.0
    set points {}
    set in_band 1
    foreach segment $piece {
      lassign $segment layer level x1 y1 x2 y2
      set length [expr {$length + max($x2 - $x1, $y2 - $y1) / double($dbu)}]
      lappend points [list $x1 $y1] [list $x2 $y2]
      set covered 0
      foreach band $bands {
        if {$x1 >= [lindex $band 0] && $x2 <= [lindex $band 1]} { set covered 1 }
      }
      if {!$covered} { set in_band 0 }
    }
    set total [expr {$total + $length}]
    set touched {}
    foreach terminal $terminals {
      lassign $terminal name box iterm
      foreach point $points {
        lassign $point x y
        if {[inside $box $x $y $x $y $reach]} {
          dict set touched $name $iterm
          break
        }
      }
    }
    set landings 0
    foreach via $vias {
      lassign $via x y bottom top
      if {$top != 6} continue
      foreach point $points {
        if {[lindex $point 0] == $x && [lindex $point 1] == $y} { incr landings }
      }
    }
    foreach point $points {
      lassign $point x y
      dict for {name box} $trunk_boxes {
        if {[dict exists $touched $name]} continue
        if {[inside $box $x $y $x $y $reach]} {
          incr foreign
          break
        }
      }
    }
    if {[dict size $touched] >= 2} {
      set cause join
      set boxes [lmap name [dict keys $touched] {dict get $trunk_boxes $name}]
      lassign [lindex $boxes 0] ax1 ay1 ax2 ay2
      lassign [lindex $boxes 1] bx1 by1 bx2 by2
      lappend join_gaps [expr {max(max($bx1 - $ax2, $ax1 - $bx2), max($by1 - $ay2, $ay1 - $by2), 0) / double($dbu)}]
    } elseif {$in_band} {
      set cause band
    } elseif {[dict size $touched] == 1 && $landings} {
      set cause escape
      set iterm [lindex [dict values $touched] 0]
      if {$iterm ne "" && [under_strap $iterm]} { incr escape_straps }
    } elseif {[dict size $touched] == 0 && $landings >= 2} {
      set cause link
    } else {
      set cause other
    }
    lassign $tally($cause) nets count um
    set tally($cause) [list $nets [expr {$count + 1}] [expr {$um + $length}]]
    if {[$net getName] ni $nets_with($cause)} { lappend nets_with($cause) [$net getName] }
  }
}

set report {}
lappend report "Trunk wire below M6 by cause: [file tail $::env(SEGMENTS_DB)]"
lappend report [format "Total: %.2f um" $total]
lappend report [format "%-8s %6s %7s %10s" cause nets pieces um]
foreach cause $causes {
  lassign $tally($cause) nets count um
  lappend report [format "%-8s %6d %7d %10.2f" $cause [llength $nets_with($cause)] $count $um]
}
set gaps [lsort -real $join_gaps]
if {[llength $gaps]} {
  set close [llength [lmap gap $gaps {expr {$gap <= 1.0 ? $gap : [continue]}}]]
  lappend report [format "Joined cells: %d pairs, %d with touching allowances (outline gap at most 1 um), median gap %.3f um" \
    [llength $gaps] $close [lindex $gaps [expr {[llength $gaps] / 2}]]]
}
lappend report "Escapes from a pin within 0.15 um of an M5 strap: $escape_straps"
lappend report "Piece end points inside another trunk cell's allowance: $foreign"
set file [open $::env(SEGMENTS_REPORT) w]
puts $file [join $report \n]
close $file
puts [join $report \n]
