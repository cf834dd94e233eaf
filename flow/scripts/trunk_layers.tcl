source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl

set block [ord::get_db_block]

# Guides that span more than one gcell carry wire; single-gcell guides below the net's layers are
# the via stacks down to its pins.
proc guide_lengths {net} {
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box dx] == [$box dy]} continue
    set layer [[$guide getLayer] getName]
    if {![dict exists $lengths $layer]} { dict set lengths $layer 0.0 }
    dict set lengths $layer [expr {[dict get $lengths $layer] + max([$box dx], [$box dy]) / 1000.0}]
  }
  return [lsort -stride 2 -index 0 $lengths]
}

# TRUNK NET
# The flops on the clk pin's net get a leaf buffer at their centroid, as the tree will have, so
# the net from the clk pin ends at clock gates and that buffer, like a trunk net. The database
# is not written.
set trunk [[$block findBTerm clk] getNet]
set leaf_net [odb::dbNet_create $block clock_leaf]
set leaf_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clock_leaf_buffer]
set x 0
set y 0
set moved 0
foreach iterm [$trunk getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {$x + [$box xMin]}]
  set y [expr {$y + [$box yMin]}]
  $iterm disconnect
  $iterm connect $leaf_net
  incr moved
}
[$leaf_buffer findITerm A] connect $trunk
[$leaf_buffer findITerm Y] connect $leaf_net
$leaf_buffer setLocation [expr {$x / max(1, $moved)}] [expr {$y / max(1, $moved)}]
$leaf_buffer setPlacementStatus PLACED
detailed_placement
puts "leaf buffer drives $moved flop and macro clock pins"

# PER-NET LAYER RANGE
# The router's clock range reaches only nets that it takes for non-leaf clocks, and a net that
# drives clock gates is not one of them: with -clock M6-M7 this trunk was routed on M4 to M6.
# So the trunk is routed on its own here, on M6 and M7 only, with every other net set aside as
# special for this session.
set set_aside 0
foreach net [$block getNets] {
  if {$net eq $trunk || [$net isSpecial]} continue
  $net setSpecial
  incr set_aside
}
set_routing_layers -signal M6-M7 -clock M6-M7
puts "trunk [$trunk getName]: [llength [$trunk getITerms]] pins, $set_aside other nets set aside"
global_route -allow_congestion -verbose

# LAYERS USED
puts "trunk [$trunk getName] guides by layer (um): [guide_lengths $trunk]"
set below 0.0
dict for {layer length} [guide_lengths $trunk] {
  if {$layer ni {M6 M7}} { set below [expr {$below + $length}] }
}
puts [format "trunk wire below M6: %.1f um" $below]

# M7 segments must stay between the reserved bands. A guide is one gcell wide, so one that only
# overlaps a band still has tracks outside it; a guide that lies wholly inside a band has none.
set in_bands 0
set overlapping 0
foreach obstruction [$block getObstructions] {
  set band [$obstruction getBBox]
  if {[[$band getTechLayer] getName] ne "M7"} continue
  foreach guide [$trunk getGuides] {
    set box [$guide getBox]
    if {[[$guide getLayer] getName] ne "M7" || [$box dx] == [$box dy]} continue
    if {[$box xMin] >= [$band xMin] && [$box xMax] <= [$band xMax]} {
      incr in_bands
    } elseif {[$box xMin] < [$band xMax] && [$box xMax] > [$band xMin]} {
      incr overlapping
    }
  }
}
puts "trunk M7 guides inside a reserved band: $in_bands, partly over one: $overlapping"
if {$below > 0 || $in_bands > 0} {
  puts "FAIL trunk leaves M6 and M7"
  exit 1
}
puts "PASS trunk held to M6 and M7"
