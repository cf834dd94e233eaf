source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(FINAL)/rfs.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

# NETLIST WITH PHYSICAL CELLS
# Every instance, fill and taps included, with the supply connections, for LVS and power-aware
# simulation. The netlist without them is written by the finish stage.
write_verilog -include_pwr_gnd $::env(VIEWS)/rfs_physical.v

# RESERVED M7 BANDS
# Read from the database, where the floorplan made them as M7 obstructions, and held against
# the plan's geometry: width W / 32, centred at (k + 0.5) W / 8.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  lappend bands [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set bands [lsort -real -index 0 $bands]
if {[llength $bands] != 8} { error "[llength $bands] M7 obstructions in the database, expected 8 bands" }
for {set k 0} {$k < 8} {incr k} {
  lassign [lindex $bands $k] left right
  set centre [expr {($k + 0.5) * $die_width / 8}]
  if {abs(($left + $right) / 2 - $centre) > 0.002 || abs($right - $left - $die_width / 32) > 0.002} {
    error "band $k at $left to $right um is not W / 32 wide at [format %.3f $centre] um"
  }
}

# ABSTRACT
# write_abstract_lef either obstructs each used layer over the whole block or writes every
# shape bloated. The first covers the bands; the second leaves the gaps between the block's own
# wires open to the SoC and runs to millions of rectangles. So the whole-layer abstract is
# written and then edited: M7 is obstructed only between the bands, and M9 holds the supply
# pins and nothing else, since every M9 shape in the block is a pin strap.
set whole_layers $::env(VIEWS)/rfs_whole_layers.lef
write_abstract_lef -bloat_occupied_layers $whole_layers

set m9_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} { incr m9_shapes }
    }
  }
}
set m9_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} { incr m9_pins }
    }
  }
}
if {$m9_shapes != $m9_pins} { error "$m9_shapes M9 supply shapes but $m9_pins M9 pin shapes" }

set m7_rectangles {}
set from 0.0
foreach band $bands {
  lappend m7_rectangles [format "     RECT  %.3f 0 %.3f %.3f ;" $from [lindex $band 0] $die_height]
  set from [lindex $band 1]
}
lappend m7_rectangles [format "     RECT  %.3f 0 %.3f %.3f ;" $from $die_width $die_height]

set file [open $whole_layers]
set lines [split [read $file] \n]
close $file
set edited {}
set in_obstructions 0
set layer ""
set replaced {}
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstructions 1 }
  if {$in_obstructions && [regexp {^\s*END\s*$} $line]} { set in_obstructions 0 }
  if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer eq "M9"} { lappend replaced M9; continue }
    lappend edited $line
    continue
  }
  if {$in_obstructions && [regexp {^\s*RECT\s} $line]} {
    if {$layer eq "M9"} continue
    if {$layer eq "M7"} {
      if {![regexp {RECT\s+0\s+0\s+} $line]} { error "M7 obstruction is not the whole block: $line" }
      lappend edited {*}$m7_rectangles
      lappend replaced M7
      continue
    }
  }
  if {[regexp {^MACRO rfs} $line]} {
    lappend edited "# Abstract of rfs: M1 to M8 obstructed, M7 open in the eight reserved bands, M9 pins only"
  }
  lappend edited $line
}
if {[lsort $replaced] ne {M7 M9}} { error "expected one M7 and one M9 obstruction in $whole_layers, edited: $replaced" }
set file [open $::env(VIEWS)/rfs.lef w]
puts -nonewline $file [join $edited \n]
close $file
file delete $whole_layers
puts "abstract: M7 obstructed in [llength $m7_rectangles] pieces around [llength $bands] bands, $m9_pins M9 pin shapes"
