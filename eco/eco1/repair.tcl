# TIMING REPAIR ON THE NEW CELLS
# Read on parasitics extracted from the routed database. Released cells are untouchable; new cells
# may only change size in place, so repair runs without buffering, pin swaps or cloning. The new
# leaf buffers first take the sizes that leaf_size.tcl chose at TT (LEAF_SIZES); they keep their
# origin, stay locked through legalization and are left alone by repair. A database with nothing to
# repair and no leaf to resize is copied.
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl
source $::env(FLOW_DIR)/scripts/padding.tcl
source $::env(FLOW_DIR)/scripts/clock_nets.tcl
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
set block [ord::get_db_block]

set new {}
set released {}
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst eco1] ne "NULL"} { lappend new $inst } else { lappend released $inst }
}
set new_pins [get_pins -of_objects [get_cells eco1_logic_*]]
set masters {}
foreach inst $new { dict set masters [$inst getName] [[$inst getMaster] getName] }

# LEAF BUFFER SIZES
set leaves {}
set file [open $::env(LEAF_SIZES)]
foreach line [split [read $file] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign $line name size
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $size]
  if {$inst eq "NULL" || $master eq "NULL" || $inst ni $new} { error "leaf sizes: no new buffer $name or master $size" }
  lappend leaves $inst
  dict set leaf_origins $name [$inst getLocation]
  if {[[$inst getMaster] getName] eq $size} continue
  puts "eco1 repair: $name [[$inst getMaster] getName] -> $size (clock-pin slew at TT)"
  $inst swapMaster $master
  if {[$inst getLocation] ne [dict get $leaf_origins $name]} { error "$name moved on resizing" }
}
close $file

proc misses {} {
  set setup [sta::worst_slack -max]
  set hold_slow [sta::worst_slack -min -scene slow]
  set hold_fast [sta::worst_slack -min -scene fast]
  set slews [sta::max_slew_violation_count]
  puts [format "setup %.1f ps, hold %.1f ps (slow) %.1f ps (fast), slew violations %d" $setup $hold_slow $hold_fast $slews]
  return [expr {$setup < 0 || $hold_slow < 0 || $hold_fast < 0 || $slews > 0}]
}

report_checks -path_delay max -through $new_pins -format end -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay min -through $new_pins -format end -group_path_count 5 -endpoint_path_count 1 -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators
set leaves_resized [lmap inst $leaves {expr {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName] ? $inst : [continue]}}]
if {![misses] && $leaves_resized eq ""} {
  puts "eco1 repair: nothing to repair"
  file copy -force $::env(INPUT) $::env(OUTPUT)
  exit
}
file delete -force $::env(OUTPUT)

# SIZING
foreach inst [concat $released $leaves] { $inst setDoNotTouch 1 }
set trunk [trunk_nets {clk pclk}]
foreach net $trunk { $net setSpecial }
global_route -start_incremental

# SLEW
# A new cell whose output net has a load pin within 10% of the library's 320 ps transition limit
# takes the next drive strength of its kind and threshold, up to four times.
set slew_limit 320.0
proc stronger {master} {
  if {![regexp {^(.*x)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> stem size fast suffix]} { return "" }
  foreach next {2 3 4 5 6 8 10 11 12 13 16 20} {
    if {$next <= $size} continue
    foreach variant [list $fast "" f] {
      set candidate [[ord::get_db] findMaster "$stem$next$variant$suffix"]
      if {$candidate ne "NULL"} { return $candidate }
    }
  }
  return ""
}
for {set round 1} {$round <= 4} {incr round} {
  set sized 0
  foreach inst $new {
    if {$inst in $leaves} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set worst 0.0
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
        if {[string is double -strict $slew] && $slew > $worst} { set worst $slew }
      }
      if {$worst < 0.9 * $slew_limit} continue
      set master [stronger [$inst getMaster]]
      if {$master eq ""} continue
      puts [format "eco1 repair: %s %s -> %s, load slew %.1f ps" [$inst getName] [[$inst getMaster] getName] [$master getName] $worst]
      $inst swapMaster $master
      incr sized
    }
  }
  if {!$sized} break
  estimate_parasitics -placement
  foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
}

repair_timing -setup -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp
set resized [lmap inst $new {expr {[dict get $masters [$inst getName]] ne [[$inst getMaster] getName] ? $inst : [continue]}}]
puts "eco1 repair: [llength $resized] new cells resized"

# LEGALIZATION
# Only resized cells may move; their nets lose their wires and are routed again by eco_route.tcl.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ($inst in $resized && $inst ni $leaves)} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
pad_masters
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set changed {}
foreach inst $resized {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed [$net getName] 1
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental
foreach net $trunk { $net clearSpecial }
foreach inst [concat $released $leaves] { $inst setDoNotTouch 0 }
foreach inst $leaves {
  if {[$inst getLocation] ne [dict get $leaf_origins [$inst getName]]} { error "[$inst getName] moved in legalization" }
}
misses
puts "eco1 repair: [dict size $changed] nets on resized cells to be routed again"
write_db $::env(ECO_PLACED)
