set failures 0
set lines {}

proc say {text} {
  lappend ::lines $text
  puts $text
}

proc verdict {ok item detail} {
  if {$ok} {
    say "PASS $item: $detail"
  } else {
    say "FAIL $item: $detail"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc finish {} {
  say ""
  say "rule audit: $::failures items failed"
  set file [open $::env(AUDIT_REPORT) w]
  puts $file [join $::lines \n]
  close $file
  exit [expr {$::failures ? 1 : 0}]
}

proc unreadable {message} {
  say "FAIL unreadable: $message"
  incr ::failures
  finish
}

if {[catch {
  # INPUTS
  foreach name {AUDIT_DB AUDIT_REPORT} {
    if {![info exists ::env($name)]} {
      puts "FAIL unreadable: $name is not set"
      exit 2
    }
  }
  set clock_ports [expr {[info exists ::env(AUDIT_CLOCKS)] ? $::env(AUDIT_CLOCKS) : "clk pclk"}]
  if {![file readable $::env(AUDIT_DB)]} { unreadable "cannot read $::env(AUDIT_DB)" }
  if {[catch {read_db $::env(AUDIT_DB)} error]} { unreadable "read_db: $error" }
  set block [ord::get_db_block]
  if {$block eq "NULL"} { unreadable "no block in $::env(AUDIT_DB)" }
  set tech [ord::get_db_tech]
  set die [$block getDieArea]

  say "Rule audit of [$block getName]"
  # Named from the build folder, so that a committed report holds no path of the build machine.
  set database [file normalize $::env(AUDIT_DB)]
  set build [string last /build/ $database]
  say "Database: [expr {$build >= 0 ? [string range $database [expr {$build + 7}] end] : [file tail $database]}]"
  say [format "Die: %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]]]
  say ""

  # WIRE SHAPES OF A NET
  # The routed wire is decoded into {kind layer xMin yMin xMax yMax} items: kind is segment or via,
  # and a via is listed on each of its two metal layers. Segments are widened by half the layer's
  # default width; vias are taken as a square of that size.
  proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set shapes {}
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
            set half [expr {[$layer getWidth] / 2}]
            lappend shapes [list segment [$layer getName] [expr {min($px, $x) - $half}] [expr {min($py, $y) - $half}] \
                                 [expr {max($px, $x) + $half}] [expr {max($py, $y) + $half}]]
          }
        }
        set previous [list $x $y]
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        if {[llength $previous]} {
          lassign $previous x y
          foreach metal [list $bottom $top] {
            set half [expr {[$metal getWidth] / 2}]
            lappend shapes [list via [$metal getName] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
          }
        }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      } elseif {$op == $odb::dbWireDecoder_RECT && [llength $previous]} {
        # The decoder gives no patch outline in Tcl, so a patch is taken as a via-sized square.
        lassign $previous x y
        set half [expr {[$layer getWidth] / 2}]
        lappend shapes [list patch [$layer getName] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      }
    }
    return $shapes
  }

  set routed_nets 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed_nets }
  }
  set routed [expr {$routed_nets > 0}]
  say "Routed nets: $routed_nets of [llength [$block getNets]]"
  say ""

  # CLOCK TRUNKS
  # A clock net is a leaf net if it drives a register's clock pin or a macro's clock pin directly, or
  # lies behind a clock gate; every other clock net, from the clock port through the buffers and
  # inverters to the inputs of the last buffers and of the clock gates, is trunk. Wire on M1 to M5
  # counts against a trunk, except segments that lie wholly within 0.5 um of an instance or port
  # that the net connects, which are the access to its pins.
  say "CLOCK TRUNK LAYERS"
  say "Definition: a clock net is trunk unless it drives a register or macro clock pin directly or lies"
  say "behind a clock gate. Trunk wire on M1 to M5 is a violation; segments wholly within 0.5 um of an"
  say "instance or port on the net are pin access and are listed but not counted."

  source [file join [file dirname [info script]] clock_network.tcl]

proc near_terminal {net box} {
    set reach [expr {round(0.5 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign $box x1 y1 x2 y2
    set outlines {}
    foreach iterm [$net getITerms] { lappend outlines [[$iterm getInst] getBBox] }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] { lappend outlines [$pin getBBox] }
    }
    foreach outline $outlines {
      if {$x1 >= [$outline xMin] - $reach && $x2 <= [$outline xMax] + $reach &&
          $y1 >= [$outline yMin] - $reach && $y2 <= [$outline yMax] + $reach} { return 1 }
    }
    return 0
  }

  set trunk_ok 1
  set trunk_detail {}
  foreach port $clock_ports {
    if {[catch {dict get [clock_network $port] nets} nets]} { unreadable $nets }
    set trunks 0
    set leaves 0
    set by_layer {}
    set below 0
    set access 0
    set offenders {}
    dict for {name entry} $nets {
      lassign $entry net kind
      if {$kind eq "leaf"} {
        incr leaves
        continue
      }
      incr trunks
      set net_below 0
      foreach shape [wire_shapes $net] {
        lassign $shape what layer x1 y1 x2 y2
        if {$what ne "segment"} continue
        set length [microns [expr {max($x2 - $x1, $y2 - $y1) - [[$tech findLayer $layer] getWidth]}]]
        if {![dict exists $by_layer $layer]} { dict set by_layer $layer 0.0 }
        dict set by_layer $layer [expr {[dict get $by_layer $layer] + $length}]
        if {[[$tech findLayer $layer] getRoutingLevel] >= 6} continue
        if {[near_terminal $net [list $x1 $y1 $x2 $y2]]} {
          set access [expr {$access + $length}]
        } else {
          set below [expr {$below + $length}]
          set net_below [expr {$net_below + $length}]
        }
      }
      if {$net_below > 0} { lappend offenders [format "%s %.2f um" $name $net_below] }
    }
    say [format "%s: %d trunk nets, %d leaf nets" $port $trunks $leaves]
    set layers {}
    dict for {layer length} [lsort -stride 2 -index 0 $by_layer] { lappend layers [format "%s %.1f" $layer $length] }
    say "  trunk wire by layer (um): [join $layers {, }]"
    say [format "  trunk wire below M6: %.2f um, pin access below M6: %.2f um" $below $access]
    foreach offender [lrange $offenders 0 19] { say "  $offender" }
    if {[llength $offenders] > 20} { say "  ... [expr {[llength $offenders] - 20}] more nets" }
    if {$port eq "clk" && $trunks == 0} {
      set trunk_ok 0
      lappend trunk_detail "clk has no trunk nets (no tree built)"
    }
    if {$below > 0} {
      set trunk_ok 0
      lappend trunk_detail [format "%s trunk has %.2f um below M6 on %d nets" $port $below [llength $offenders]]
    }
  }
  if {!$routed} {
    set trunk_ok 0
    set trunk_detail [linsert $trunk_detail 0 "not routed, so trunk wire cannot be judged"]
  }
  verdict $trunk_ok trunk_layers [expr {[llength $trunk_detail] ? [join $trunk_detail "; "] : "0 um of trunk wire below M6"}]
  say ""

  # PLACEMENT PADDING
  # Listed cells are flops, latches, clock gates and cells with five or more signal pins. The site
  # next to each side must be empty or hold only filler, tap or decap; a side at the end of its row
  # has no neighbour.
  say "PLACEMENT PADDING"
  set site_width 0
  foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    break
  }
  if {$site_width == 0} { unreadable "no rows" }

  proc passive {master} {
    return [expr {[$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
  }

  set occupants {}
  set listed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [passive $master]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { unreadable "[$inst getName] is not placed" }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    set padded [expr {[$master isSequential] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] || $signals >= 5}]
    incr listed $padded
    set box [$inst getBBox]
    dict lappend occupants [$box yMin] [list [$box xMin] [$box xMax] $padded $inst]
  }

  # Neighbours in one row, sorted by x; a legal row has no overlaps, so the cells just before and
  # just after are the only ones that can reach the padding sites.
  set crowded {}
  dict for {y row} $occupants {
    set row [lsort -integer -index 0 $row]
    set count [llength $row]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $row $i] x1 x2 padded inst
      if {!$padded} continue
      set sides {}
      if {$i > 0 && [lindex $row [expr {$i - 1}] 1] > $x1 - $site_width} { lappend sides "left [[lindex $row [expr {$i - 1}] 3] getName]" }
      if {$i < $count - 1 && [lindex $row [expr {$i + 1}] 0] < $x2 + $site_width} { lappend sides "right [[lindex $row [expr {$i + 1}] 3] getName]" }
      if {[llength $sides]} { lappend crowded "[$inst getName] ([[$inst getMaster] getName]) [join $sides {, }]" }
    }
  }
  say "Listed instances: $listed (flops, latches, clock gates and cells with five or more signal pins)"
  say "Without one free site on each side: [llength $crowded]"
  foreach entry [lrange $crowded 0 19] { say "  $entry" }
  if {[llength $crowded] > 20} { say "  ... [expr {[llength $crowded] - 20}] more" }
  verdict [expr {$listed > 0 && ![llength $crowded]}] padding "[llength $crowded] of $listed listed instances without padding"
  say ""

  # RESERVED M7 BANDS
  # The bands come from the die: eight, each width / 32 wide, centred at (k + 0.5) x width / 8 and
  # full height. Any M7 shape of any net that overlaps one is a violation: routed segments and via
  # landings, supply straps and vias, and pins.
  say "RESERVED M7 BANDS"
  set m7 [$tech findLayer M7]
  if {$m7 eq "NULL"} { unreadable "no layer M7" }
  set width [$die dx]
  set bands {}
  for {set k 0} {$k < 8} {incr k} {
    set centre [expr {[$die xMin] + ($k + 0.5) * $width / 8.0}]
    lappend bands [list [expr {$centre - $width / 64.0}] [expr {$centre + $width / 64.0}]]
  }
  say "Bands (um): [join [lmap band $bands {format {%.3f to %.3f} [microns [lindex $band 0]] [microns [lindex $band 1]]}] {, }]"

  proc in_band {bands x1 x2} {
    foreach band $bands {
      if {$x2 > [lindex $band 0] && $x1 < [lindex $band 1]} { return 1 }
    }
    return 0
  }

  set intrusions {signal 0 clock 0 supply 0}
  set examples {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    set kind [expr {$type in {POWER GROUND} ? "supply" : ($type eq "CLOCK" ? "clock" : "signal")}]
    foreach shape [wire_shapes $net] {
      lassign $shape what layer x1 y1 x2 y2
      if {$layer ne "M7" || ![in_band $bands $x1 $x2]} continue
      dict incr intrusions $kind
      if {[llength $examples] < 20} { lappend examples [format "%s %s %s at x %.3f to %.3f" $kind [$net getName] $what [microns $x1] [microns $x2]] }
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          if {[$via getBottomLayer] ne $m7 && [$via getTopLayer] ne $m7} continue
        } elseif {[$box getTechLayer] ne $m7} {
          continue
        }
        if {![in_band $bands [$box xMin] [$box xMax]]} continue
        dict incr intrusions $kind
        if {[llength $examples] < 20} { lappend examples [format "%s %s special %s at x %.3f to %.3f" $kind [$net getName] [expr {[$box isVia] ? "via" : "wire"}] [microns [$box xMin]] [microns [$box xMax]]] }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] eq $m7 && [in_band $bands [$box xMin] [$box xMax]]} {
          dict incr intrusions signal
          lappend examples "pin [$bterm getName]"
        }
      }
    }
  }
  set total [expr {[dict get $intrusions signal] + [dict get $intrusions clock] + [dict get $intrusions supply]}]
  say "Shapes in the bands: [dict get $intrusions signal] signal, [dict get $intrusions clock] clock, [dict get $intrusions supply] supply"
  foreach example $examples { say "  $example" }
  if {$routed} {
    verdict [expr {$total == 0}] reserved_bands "$total M7 shapes in the reserved bands"
  } else {
    verdict 0 reserved_bands "not routed, so signal and clock wire cannot be judged ($total supply and pin shapes in the bands)"
  }
} error]} {
  unreadable $error
}

finish
