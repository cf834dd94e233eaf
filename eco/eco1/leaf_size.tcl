# LEAF BUFFER SIZES AT TT
# The new leaf buffers are BUFx2 copies of their neighbours, but their registers lie further apart
# than a released leaf's, so their clock pins see more wire. Read at TT on parasitics extracted
# from the routed database, a new leaf whose worst clock-pin slew comes within 10% of the plan's
# 55 ps budget takes the next size of BUFx3, BUFx4 and BUFx5, each with BUFx2's input pin, so
# that the trunk stub's via stack still lands on it. The buffer keeps its origin and orientation
# and grows to the right, only into free sites that keep two sites from the reserved M7 bands and
# 1 um from the other cells of its trunk net. The sizes are written as a list for the repair
# stage, which swaps them and routes the leaves' nets again. TT alone is loaded in this session,
# so that no two corners' libraries mix.
set slew_budget 55.0
set slew_target [expr {0.9 * $slew_budget}]
set sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_32x46.lef
read_lef $platform/lef/fakeram_256x64.lef
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*]
    if {[llength $found] != 1} { error "no single $group $vt TT library" }
    read_liberty [lindex $found 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_32x46.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl
source $::env(FLOW_DIR)/scripts/clock_nets.tcl
source $::env(FLOW_DIR)/scripts/leaf_balance.tcl
read_spef $::env(SPEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc input_shapes {master} {
  set shapes {}
  foreach mpin [[$master findMTerm A] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
set reference_pin [input_shapes [$db findMaster [lindex $sizes 0]]]
foreach size $sizes {
  if {[$db findMaster $size] eq "NULL"} { error "no master $size" }
  if {[input_shapes [$db findMaster $size]] ne $reference_pin} { error "$size has another input pin than [lindex $sizes 0]" }
}

proc worst_slew {inst} {
  set worst 0.0
  set pins 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {![string is double -strict $slew]} { error "no slew at [[$iterm getInst] getName]" }
    set worst [expr {max($worst, $slew)}]
    incr pins
  }
  if {$pins == 0} { error "[$inst getName] drives no clock pin" }
  return $worst
}

proc overlaps {a1 a2 b1 b2} { expr {$a1 < $b2 && $b1 < $a2} }

# Whether the buffer can take the width of master in place.
proc fits {buffer master} {
  global block site_width dbu
  set box [$buffer getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [expr {$x1 + [$master getWidth]}]
  set y2 [$box yMax]
  if {[$buffer getOrient] ni {R0 MX}} { return "orientation [$buffer getOrient] moves the input" }
  set row_ok 0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] == $y1 && [$rbox xMin] <= $x1 && [$rbox xMax] >= $x2} { set row_ok 1 }
  }
  if {!$row_ok} { return "outside its row" }
  foreach band [band_ranges] {
    if {[overlaps [expr {$x1 - 2 * $site_width}] [expr {$x2 + 2 * $site_width}] {*}$band]} { return "beside a reserved M7 band" }
  }
  set trunk_net [[$buffer findITerm A] getNet]
  set own {}
  foreach iterm [$trunk_net getITerms] {
    if {[$iterm getInst] ne $buffer} { lappend own [$iterm getInst] }
  }
  foreach inst [$block getInsts] {
    if {$inst eq $buffer || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set other [$inst getBBox]
    set gap [expr {$inst in $own ? $dbu : 0}]
    if {[overlaps [expr {$x1 - $gap}] [expr {$x2 + $gap}] [$other xMin] [$other xMax]] &&
        [overlaps [expr {$y1 - $gap}] [expr {$y2 + $gap}] [$other yMin] [$other yMax]]} {
      return "[$inst getName] in the way"
    }
  }
  return ""
}

set leaves [lmap name [lsort [lmap inst [$block getInsts] {
  expr {[odb::dbBoolProperty_find $inst eco1] ne "NULL" && [string match clock_leaf_eco1_* [$inst getName]] ? [$inst getName] : [continue]}
}]] { $block findInst $name }]
if {[llength $leaves] == 0} { error "no new leaf buffers" }
set out [open $::env(LEAF_SIZES) w]
puts $out "# leaf buffer, master, worst clock-pin slew at TT before and after (ps)"
foreach leaf $leaves {
  set start [[$leaf getMaster] getName]
  set before [worst_slew $leaf]
  set slew $before
  set index [lsearch -exact $sizes $start]
  if {$index < 0} { error "[$leaf getName] is a $start, not one of $sizes" }
  while {$slew > $slew_target && $index + 1 < [llength $sizes]} {
    set master [$db findMaster [lindex $sizes [expr {$index + 1}]]]
    set reason [fits $leaf $master]
    if {$reason ne ""} {
      puts "eco1 leaf: [$leaf getName] cannot take [$master getName]: $reason"
      break
    }
    incr index
    replace_cell [get_cells [$leaf getName]] [$master getName]
    set slew [worst_slew $leaf]
  }
  set master [[$leaf getMaster] getName]
  puts [format "eco1 leaf: %s %s -> %s, clock-pin slew at TT %.1f -> %.1f ps" [$leaf getName] $start $master $before $slew]
  puts $out [format "%s %s %.1f %.1f" [$leaf getName] $master $before $slew]
  if {$slew > $slew_budget} { puts "eco1 leaf: [$leaf getName] still over the 55 ps budget" }
}
close $out
