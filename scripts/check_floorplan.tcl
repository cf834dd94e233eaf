set root [file normalize [file dirname [info script]]/..]
set misses 0

proc report {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::misses
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Walk back from a pin's net through buffers to the first other driver: a port name, or an
# output iterm of a cell that is not a buffer.
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [list none ""] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    return [list iterm $driver]
  }
  return [list none ""]
}

if {[catch {
  # INPUTS
  # The flow's placed database and synthesized netlist, unless the environment names others.
  if {![info exists ::env(CHECK_DB)]} { set ::env(CHECK_DB) $root/build/rfs/stages/3_place.odb }
  if {![info exists ::env(CHECK_NETLIST)]} { set ::env(CHECK_NETLIST) $root/build/rfs/results/asap7/rfs/base/1_2_yosys.v }
  foreach name {CHECK_DB CHECK_NETLIST} {
    if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
  }
  read_db $::env(CHECK_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} { error "no block in $::env(CHECK_DB)" }
  set db [ord::get_db]
  set tech [$db getTech]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set core_width [microns [$core dx]]
  set core_height [microns [$core dy]]

  # OUTLINE
  # The SoC's contract: 235.98 x 158.76 um.
  report [expr {abs($die_width - 235.98) < 0.001 && abs($die_height - 158.76) < 0.001}] outline \
    [format "die %.3f x %.3f um, contract 235.980 x 158.760 um" $die_width $die_height]

  # UTILIZATION AT START
  # Cells and macros of the synthesized netlist over the core area.
  set start_area 0.0
  set instances 0
  set netlist [open $::env(CHECK_NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+(\S+_ASAP7_75t_\S+|fakeram\S+)\s+\S+\s+\($} $line -> name]} continue
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "netlist cell $name has no LEF" }
    set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr instances
  }
  close $netlist
  if {$instances == 0} { error "no cell instances read from $::env(CHECK_NETLIST)" }
  set utilization [expr {100 * $start_area / ($core_width * $core_height)}]
  report [expr {abs($utilization - 52.0) <= 1.0}] utilization \
    [format "%.1f%% at start (%d instances, %.0f um2 in %.0f um2), target 52%%" $utilization $instances $start_area [expr {$core_width * $core_height}]]

  # ASPECT
  set aspect [expr {$core_width / $core_height}]
  report [expr {abs($aspect - 1.5) <= 0.02}] aspect [format "core %.3f x %.3f um, %.3f:1, target 1.5:1" $core_width $core_height $aspect]

  # MACROS
  set halo 2.16
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  report [expr {[llength $macros] == 12}] macro_count "[llength $macros] macros, 12 expected"
  set grid [$tech getManufacturingGrid]
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    report [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] macro_fixed "$name is [$macro getPlacementStatus]"
    report [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
      macro_inside "$name inside the core"
    report [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] macro_grid "$name on the manufacturing grid"

    # Keep-out: no row and no standard cell within the halo.
    set keep_out [list [expr {[$box xMin] - round($halo * 1000) + 10}] [expr {[$box yMin] - round($halo * 1000) + 10}] \
                       [expr {[$box xMax] + round($halo * 1000) - 10}] [expr {[$box yMax] + round($halo * 1000) - 10}]]
    set intruders 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] > [lindex $keep_out 0] && [$row_box xMin] < [lindex $keep_out 2] &&
          [$row_box yMax] > [lindex $keep_out 1] && [$row_box yMin] < [lindex $keep_out 3]} { incr intruders }
    }
    report [expr {$intruders == 0}] macro_halo "$name: $intruders rows within the ${halo} um halo"
  }
  set overlaps 0
  foreach first $macros {
    foreach second $macros {
      if {$first eq $second} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} { incr overlaps }
    }
  }
  report [expr {$overlaps == 0}] macro_overlap "$overlaps overlapping macro pairs"
  set cells_in_halo 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      set reach [expr {round($halo * 1000) - 10}]
      if {[$cell xMax] > [$box xMin] - $reach && [$cell xMin] < [$box xMax] + $reach &&
          [$cell yMax] > [$box yMin] - $reach && [$cell yMin] < [$box yMax] + $reach} { incr cells_in_halo }
    }
  }
  report [expr {$cells_in_halo == 0}] macro_keep_out "$cells_in_halo standard cells on a macro or its halo"

  # MACRO ORIENTATION
  # The pins of fakeram are on its west edge: a mirrored bank (MY) faces east, R0 faces west, and
  # each pair must face its shared channel.
  proc bank_list {macros master unit} {
    set found {}
    foreach macro $macros {
      if {[[$macro getMaster] getName] ne $master} continue
      set name [string map {\\ ""} [$macro getName]]
      if {![regexp "${unit}\\D*(\\d+)" $name -> index]} { error "no bank index in $name" }
      lappend found [list $index $macro]
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
  }
  set data_banks [bank_list $macros fakeram_256x64 u_data_store]
  report [expr {[llength $data_banks] == 8}] data_banks "[llength $data_banks] data banks"
  for {set pair 0} {$pair < [llength $data_banks] / 2} {incr pair} {
    set west [lindex $data_banks [expr {2 * $pair}]]
    set east [lindex $data_banks [expr {2 * $pair + 1}]]
    set facing [expr {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" &&
                      [[$west getBBox] xMax] < [[$east getBBox] xMin] &&
                      [[$west getBBox] yMin] == [[$east getBBox] yMin]}]
    report $facing data_pair "pair $pair: bank [expr {2 * $pair}] [$west getOrient], bank [expr {2 * $pair + 1}] [$east getOrient], facing across [format %.2f [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]] um"
  }
  set tag_banks [bank_list $macros fakeram_32x46 u_tag_store]
  set west_tags [lsearch -all -inline [lmap bank $tag_banks {list [$bank getOrient] [[$bank getBBox] xMin] [[$bank getBBox] xMax]}] MY*]
  set east_tags [lsearch -all -inline [lmap bank $tag_banks {list [$bank getOrient] [[$bank getBBox] xMin] [[$bank getBBox] xMax]}] R0*]
  set tag_facing [expr {[llength $west_tags] == 2 && [llength $east_tags] == 2}]
  if {$tag_facing} {
    set tag_facing [expr {max([lindex $west_tags 0 2], [lindex $west_tags 1 2]) < min([lindex $east_tags 0 1], [lindex $east_tags 1 1])}]
  }
  report $tag_facing tag_cluster "tag banks: [llength $west_tags] mirrored west of [llength $east_tags] unmirrored"

  # PIN SIDES
  set sides {
    north {axi_*}
    west {pu_* prog_*}
    east {ip_*}
    south {apb_* pclk presetn clk rst_n scan_* test_mode}
  }
  set wrong {}
  set placed 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    dict for {side patterns} $sides {
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set expected $side }
      }
    }
    set pins [$bterm getBPins]
    if {![llength $pins] || $expected eq ""} {
      lappend wrong "$name (unplaced or no side)"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    switch $expected {
      north { set ok [expr {[$box yMax] == [$die yMax]}] }
      south { set ok [expr {[$box yMin] == [$die yMin]}] }
      east { set ok [expr {[$box xMax] == [$die xMax]}] }
      west { set ok [expr {[$box xMin] == [$die xMin]}] }
    }
    if {!$ok} { lappend wrong "$name (not on $expected)" }
    incr placed
  }
  report [expr {![llength $wrong]}] pin_sides "$placed signal pins checked, [llength $wrong] off their edge [lrange $wrong 0 9]"

  set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set clock_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
  report [expr {abs($clock_x - $die_width / 2) <= 1.0}] clock_pin [format "clk at x %.3f um, south edge middle %.3f um" $clock_x [expr {$die_width / 2}]]

  # Fill data over its column: bits 0 to 127 over banks 0 and 1, bits 128 to 255 over banks 2 and 3.
  set stray 0
  for {set bit 0} {$bit < 256} {incr bit} {
    set box [[lindex [[$block findBTerm "axi_rdata\[$bit\]"] getBPins] 0] getBBox]
    set pair [expr {$bit < 128 ? 0 : 1}]
    set left [[[lindex $data_banks [expr {2 * $pair}]] getBBox] xMin]
    set right [[[lindex $data_banks [expr {2 * $pair + 1}]] getBBox] xMax]
    if {[$box xMin] < $left || [$box xMax] > $right} { incr stray }
  }
  report [expr {$stray == 0}] rdata_columns "$stray axi_rdata pins outside their data column"

  # SCAN CHAINS
  set predecessor {}
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lappend scan_flops $inst
    dict set predecessor [$inst getName] [source_of [[$inst findITerm SI] getNet]]
  }
  set chained 0
  set chain_errors {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$output eq "NULL"} {
      lappend chain_errors "scan_out\[$chain\] missing"
      continue
    }
    lassign [source_of [$output getNet]] kind gate_pin
    if {$kind ne "iterm" || ![string match AND2* [[[$gate_pin getInst] getMaster] getName]]} {
      lappend chain_errors "chain $chain: scan_out not driven by an AND gate"
      continue
    }
    set gate [$gate_pin getInst]
    set test_input [lindex [source_of [[$gate findITerm B] getNet]] 1]
    if {$test_input ne "test_mode"} { lappend chain_errors "chain $chain: AND gate not on test_mode" }
    lassign [source_of [[$gate findITerm A] getNet]] kind step
    set clocks {}
    set length 0
    while {$kind eq "iterm"} {
      set flop [$step getInst]
      if {![string match SDFH* [[$flop getMaster] getName]]} {
        lappend chain_errors "chain $chain passes [$flop getName]"
        break
      }
      dict set clocks [lindex [source_of [[$flop findITerm CLK] getNet]] 1] 1
      incr length
      lassign [dict get $predecessor [$flop getName]] kind step
    }
    if {$kind ne "port" || $step ne "scan_in\[$chain\]"} {
      lappend chain_errors "chain $chain starts at '$step', not scan_in\[$chain\]"
    }
    set expected [expr {$chain == 15 ? "pclk" : "clk"}]
    if {[dict keys $clocks] ne $expected} {
      lappend chain_errors "chain $chain clocked by [dict keys $clocks], expected $expected"
    }
    incr chained $length
    puts "  chain $chain: $length flops on [dict keys $clocks]"
  }
  report [expr {![llength $chain_errors]}] scan_chains "16 chains, [lrange $chain_errors 0 5]"
  report [expr {$chained == [llength $scan_flops]}] scan_coverage "$chained of [llength $scan_flops] scan flops in chains"

  # Plain flops are only the synchronizers' stages; test enables of clock gates are on scan_en.
  set synchronizers {}
  set netlist [open $::env(CHECK_NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^module \\rfs_sync\$rfs\.(\S+) } $line -> path]} { lappend synchronizers "$path." }
  }
  close $netlist
  set plain {}
  set gates_off 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
      if {[lindex [source_of [[$inst findITerm SE] getNet]] 1] ne "scan_en"} { incr gates_off }
      continue
    }
    if {![regexp {^(DFF|DHL|DLL)} $master]} continue
    set name [string map {/ . \\ ""} [$inst getName]]
    set inside 0
    foreach path $synchronizers {
      if {[string first $path $name] == 0} { set inside 1 }
    }
    if {!$inside} { lappend plain [$inst getName] }
  }
  report [expr {[llength $synchronizers] > 0 && ![llength $plain]}] scan_exclusions \
    "[llength $synchronizers] synchronizers, [llength $plain] other flops outside the chains [lrange $plain 0 4]"
  report [expr {$gates > 0 && $gates_off == 0}] clock_gate_test "$gates clock gates, $gates_off with SE not on scan_en"

  # ROUTING LAYERS
  # The flow's setting, and the layers in the database: signal pins and wires on M1 to M7, supply
  # pins on M9, supply straps on M1, M2, M5, M8 and M9 only (the grid's minimum-area patches at
  # via stacks are not straps).
  set settings [open $root/flow/scripts/settings.tcl]
  set text [read $settings]
  close $settings
  report [regexp {set_routing_layers -signal M2-M7 -clock M2-M7} $text] layer_setting "flow routes signals and clocks on M2 to M7"
  set high_pins 0
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {[[$box getTechLayer] getName] ne "M9"} { incr high_pins }
        } elseif {$level > 7} {
          incr high_pins
        }
      }
    }
  }
  report [expr {$high_pins == 0}] pin_layers "$high_pins pins off their layers (signals M1 to M7, supplies M9)"
  set signal_high 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7} { incr signal_high }
      }
    }
  }
  set strap_layers {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no supply net $name" }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} { dict set strap_layers [[$box getTechLayer] getName] 1 }
      }
    }
  }
  set strap_layers [lsort [dict keys $strap_layers]]
  report [expr {$signal_high == 0}] signal_layers "$signal_high signal shapes on M8 or M9"
  report [expr {$strap_layers eq {M1 M2 M5 M8 M9}}] supply_layers "supply straps on $strap_layers, expected M1 M2 M5 M8 M9"

  # RESERVED M7 BANDS
  set m7 [$tech findLayer M7]
  set band_width [expr {[$die dx] / 32.0}]
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set bands [lsort -integer -index 0 $bands]
  set band_errors {}
  if {[llength $bands] != 8} { lappend band_errors "[llength $bands] M7 obstructions" }
  for {set k 0} {$k < [llength $bands]} {incr k} {
    lassign [lindex $bands $k] left right bottom top
    set centre [expr {($k + 0.5) * [$die dx] / 8.0}]
    if {abs(($left + $right) / 2.0 - $centre) > 2 || abs(($right - $left) - $band_width) > 2 ||
        $bottom > [$die yMin] || $top < [$die yMax]} {
      lappend band_errors "band $k at [microns $left] to [microns $right]"
    }
  }
  set band_vias 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {[lsearch -regexp $layers {^M[67]$}] < 0} continue
        } elseif {[[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        foreach band $bands {
          if {[$box xMax] > [lindex $band 0] && [$box xMin] < [lindex $band 1]} { incr band_vias }
        }
      }
    }
  }
  report [expr {![llength $band_errors]}] m7_bands "[llength $bands] bands of [format %.3f [microns $band_width]] um [lrange $band_errors 0 3]"
  report [expr {$band_vias == 0}] m7_band_supply "$band_vias supply shapes through M6 or M7 inside the bands"
} error]} {
  puts "FAIL unreadable: $error"
  exit 2
}

puts "floorplan check: $misses misses"
exit [expr {$misses ? 1 : 0}]
