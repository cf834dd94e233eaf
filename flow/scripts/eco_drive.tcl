# DRIVE SIZING ON THE ROUTED DATABASE
# The last ECO round. repair_design has no wire model on a database read with SPEF (EST-0027), so
# in the third full pass it left 17 pins at up to 328 ps of slew where the wire's resistance sets
# it. Here the drivers of such nets are sized up, one step at a time, on the extracted wire, or
# split once at the largest drive; the changed cells are legalized around the locked rest and
# their nets routed again.
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl
source $::env(FLOW_DIR)/scripts/padding.tcl
source $::env(FLOW_DIR)/scripts/clock_nets.tcl

set block [ord::get_db_block]
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }

# Rerouting the resized cells' nets moves their wire a little, so nets are sized to 20 ps under
# Liberty's 320 ps.
set_max_transition 300 [current_design]

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}

set violators [slew_violators]
puts "ECO: [llength $violators] pins over 300 ps of slew"
if {![llength $violators]} {
  puts "ECO: nothing to repair"
  file copy -force $::env(INPUT) $::env(OUTPUT)
  exit
}
file delete -force $::env(OUTPUT)

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set trunk [trunk_nets {clk pclk}]
foreach net $trunk { $net setSpecial }
global_route -start_incremental

# SIZING
# A driver moves to the next drive of its own function and threshold voltage; the limits of
# repair (no x1p or xp cells) hold here too.
# A buffer already at its largest drive has its loads halved instead: the half farther from it
# moves to a copy of the buffer on the same input, placed at that half's centre.
set split_nets {}
proc split_loads {driver} {
  set block [ord::get_db_block]
  set net [[$driver findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $loads] < 4 || [lsearch -exact $::split_nets $net] >= 0} return
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set low [lrange $sorted 0 [expr {$half - 1}]]
  set high [lrange $sorted $half end]
  set box [$driver getBBox]
  set position [expr {$axis == 1 ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
  set low_centre [expr {([lindex $low 0 $axis] + [lindex $low end $axis]) / 2}]
  set high_centre [expr {([lindex $high 0 $axis] + [lindex $high end $axis]) / 2}]
  set far [expr {abs($high_centre - $position) >= abs($low_centre - $position) ? $high : $low}]
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split"]
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  set x 0
  set y 0
  foreach load $far {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $copy_net
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  $copy setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
  $copy setPlacementStatus PLACED
  lappend ::split_nets $net
  puts "ECO: [llength $far] of [llength $loads] loads of [$net getName] moved to [$copy getName]"
}

set resized {}
for {set step 1} {$step <= 6 && [llength $violators]} {incr step} {
  set drivers {}
  foreach name $violators {
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} continue
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach cell [dict keys $drivers] {
    set master [get_property [get_cells $cell] ref_name]
    if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(L|SL)$} $master -> function drive fast vt]} continue
    set next ""
    foreach candidate [get_lib_cells */${function}x*_ASAP7_75t_$vt] {
      set candidate_name [get_name $candidate]
      if {![regexp "^${function}x(\\d+)f?_ASAP7_75t_$vt\$" $candidate_name -> candidate_drive]} continue
      if {$candidate_drive <= $drive} continue
      if {$next eq "" || $candidate_drive < [lindex $next 1]} { set next [list $candidate_name $candidate_drive] }
    }
    if {$next eq ""} {
      if {[string match BUF* $master]} { split_loads [sta::sta_to_db_inst [get_cells $cell]] }
      continue
    }
    replace_cell [get_cells $cell] [lindex $next 0]
    puts "ECO: $cell $master to [lindex $next 0]"
    dict set resized $cell 1
  }
  set violators [slew_violators]
  puts "ECO: after sizing step $step, [llength $violators] pins over 300 ps of slew"
}

# LEGALIZATION
# Unchanged cells are locked around detailed placement, so only resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
pad_masters
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
foreach net $split_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
puts "ECO: [dict size $resized] cells resized, [llength $split_nets] nets split, $changed nets routed again"
global_route -end_incremental
foreach net $trunk { $net clearSpecial }
write_db $::env(ECO_PLACED)
