# TRUNK STUBS
# Each new leaf buffer is joined to its net of the last trunk level by a stub on M6 and M7, while
# that net's wires stay as they are. For the route the buffer's input is moved to a net of its own,
# whose other end is a temporary pin drawn on a piece of the trunk net's nearest M6 or M7 wire. The
# stub nets are routed alone, as the base routes the trunk: M2 to M5 blocked outside windows around
# their pins, the trunk and the wires around the stubs held as obstructions. The buffer then goes
# back to the trunk net, which takes the stub's wire, and the temporary pin and net are removed.
read_db $::env(INPUT)
source $::env(FLOW_DIR)/scripts/clock_nets.tcl
source $::env(FLOW_DIR)/scripts/trunk_hold.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M2-M7

set trunk [trunk_nets {clk pclk}]
set before [trunk_digest $trunk]
set leaves [lsort [lmap inst [$block getInsts] {expr {[string match clock_leaf_eco1_* [$inst getName]] ? [$inst getName] : [continue]}}]]
if {![llength $leaves]} { error "no new leaf buffer" }

# TEMPORARY PINS
# The pin covers 0.2 um of the nearest straight M6 or M7 piece of the trunk net, at least 0.3 um from
# its ends, where the vias of the net sit.
set stubs {}
set margin [expr {round(0.3 * $dbu)}]
set half [expr {round(0.1 * $dbu)}]
foreach name $leaves {
  set buffer [$block findInst $name]
  set input [$buffer findITerm A]
  set trunk_net [$input getNet]
  set pin_box [$input getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  foreach box [wire_boxes $trunk_net] {
    lassign $box layer x1 y1 x2 y2
    if {$layer ni {M6 M7}} continue
    set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
    if {$horizontal} {
      if {$x2 - $x1 < 2 * $margin + 2 * $half} continue
      set x [expr {min(max($px, $x1 + $margin + $half), $x2 - $margin - $half)}]
      set pin [list $layer [expr {$x - $half}] $y1 [expr {$x + $half}] $y2]
      set gap [expr {abs($x - $px) + abs(($y1 + $y2) / 2 - $py)}]
    } else {
      if {$y2 - $y1 < 2 * $margin + 2 * $half} continue
      set y [expr {min(max($py, $y1 + $margin + $half), $y2 - $margin - $half)}]
      set pin [list $layer $x1 [expr {$y - $half}] $x2 [expr {$y + $half}]]
      set gap [expr {abs($y - $py) + abs(($x1 + $x2) / 2 - $px)}]
    }
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $pin $box] }
  }
  if {$best eq ""} { error "$name: no straight M6 or M7 piece on [$trunk_net getName]" }
  lassign $best gap pin segment
  set stub [odb::dbNet_create $block "${name}_stub"]
  $stub setSigType CLOCK
  set bterm [odb::dbBTerm_create $stub "${name}_stub"]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer [lindex $pin 0]] {*}[lrange $pin 1 4]
  $bpin setPlacementStatus FIRM
  $input disconnect
  $input connect $stub
  lappend stubs [dict create name $name buffer $buffer trunk $trunk_net stub $stub bterm $bterm pin $pin segment $segment]
  puts [format "stub %s: pin on %s of %s, %.1f um from the buffer's input" $name [lindex $pin 0] [$trunk_net getName] \
    [expr {$gap / double($dbu)}]]
}
set stub_nets [lmap entry $stubs {dict get $entry stub}]

# EVERY OTHER NET HELD
set others {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $stub_nets || $net in $trunk} continue
  lappend others $net
}
# Access points are cleared on every pin, as in the base's trunk repair passes: with other nets
# special, writing them back crashed the router (signal 11 in updateDbAccessPoints).
set held [hold_trunk $trunk]
lassign $held trunk_obstructions
# The trunk net's own piece under a temporary pin is no obstruction.
foreach entry $stubs {
  lassign [dict get $entry segment] layer x1 y1 x2 y2
  foreach obstruction $trunk_obstructions {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [$box xMin] == $x1 && [$box yMin] == $y1 && [$box xMax] == $x2 && [$box yMax] == $y2} {
      odb::dbObstruction_destroy $obstruction
      set trunk_obstructions [lsearch -all -inline -not -exact $trunk_obstructions $obstruction]
    }
  }
}
lset held 0 $trunk_obstructions

# Wires of other nets that pass within 3 um of a stub's box become obstructions, and every other net
# is made special with its wire detached and its guides held aside, so the router takes up only the
# stubs.
set regions {}
set reach [expr {3 * $dbu}]
foreach entry $stubs {
  lassign [dict get $entry pin] layer x1 y1 x2 y2
  set box [[dict get $entry buffer] getBBox]
  lappend regions [list [expr {min($x1, [$box xMin]) - $reach}] [expr {min($y1, [$box yMin]) - $reach}] \
                        [expr {max($x2, [$box xMax]) + $reach}] [expr {max($y2, [$box yMax]) + $reach}]]
}
set neighbours {}
set detached {}
foreach net $others {
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach box [wire_boxes $net] {
    lassign $box layer bx1 by1 bx2 by2
    foreach region $regions {
      lassign $region x1 y1 x2 y2
      if {$bx2 >= $x1 && $bx1 <= $x2 && $by2 >= $y1 && $by1 <= $y2} {
        lappend neighbours [odb::dbObstruction_create $block [$tech findLayer $layer] $bx1 $by1 $bx2 $by2]
        break
      }
    }
  }
  odb::dbWire_detach $wire
  lappend detached $net $wire
}
set held_guides [hold_guides $others]
puts "stubs: [llength $neighbours] obstructions from wires near the stubs, [expr {[llength $detached] / 2}] wires detached"

# ROUTE
set_routing_layers -signal M6-M7 -clock M6-M7
global_route -allow_congestion -verbose
set_routing_layers -signal M2-M7 -clock M2-M7
set windows [open_windows $stub_nets [expr {round(0.3 * $dbu)}] pins]
detailed_route -output_drc $::env(REPORTS)/eco1_stub_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "stub routing violations: $violations"

foreach obstruction [concat $windows $neighbours] { odb::dbObstruction_destroy $obstruction }
restore_guides $held_guides
foreach net $others { $net clearSpecial }
foreach {net wire} $detached { $wire attach $net }
release_trunk $trunk $held
if {[trunk_digest $trunk] ne $before} { error "the stub route changed the trunk's wires" }

# MERGE
foreach entry $stubs {
  set stub [dict get $entry stub]
  set trunk_net [dict get $entry trunk]
  if {[$stub getWire] eq "NULL"} { error "[dict get $entry name]: stub not routed" }
  set boxes [wire_boxes $stub]
  set below 0.0
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level >= 2 && $level <= 5} { set below [expr {$below + max($x2 - $x1, $y2 - $y1) / double($dbu)}] }
  }
  odb::dbBTerm_destroy [dict get $entry bterm]
  [[dict get $entry buffer] findITerm A] disconnect
  [[dict get $entry buffer] findITerm A] connect $trunk_net
  [$trunk_net getWire] append [$stub getWire]
  odb::dbNet_destroy $stub
  puts [format "stub %s: %d shapes joined to %s, %.2f um of them on M2 to M5 (pin access)" [dict get $entry name] \
    [llength $boxes] [$trunk_net getName] $below]
}
if {$violations} { error "$violations routing violations in the stubs" }
write_db $::env(OUTPUT)
