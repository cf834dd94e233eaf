source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PLACEMENT PADDING
# One site each side of every flop, clock gate and cell with five or more signal pins. The list
# is made again before each legalization, since repair adds masters.
proc pad_masters {} {
  set padded {}
  foreach register [all_registers -cells] {
    dict set padded [get_property $register ref_name] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $padded [$master getName]]} continue
    set signals 0
    set clock_gate 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      incr signals
      if {[$mterm getName] eq "GCLK"} { set clock_gate 1 }
    }
    if {$signals >= 5 || $clock_gate} { dict set padded [$master getName] 1 }
  }
  set masters [lmap name [dict keys $padded] {
    set master [[ord::get_db] findMaster $name]
    if {[$master isBlock]} continue
    set name
  }]
  set_placement_padding -masters $masters -left 1 -right 1
  puts "placement padding on [llength $masters] masters"
}

# GLOBAL PLACEMENT
# Target density sits ten points over the cells' share of the rows, so cells spread into the
# channels rather than packing the west half.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set density [expr {min(0.9, $cell_area / $row_area + 0.10)}]
puts [format "row utilization %.1f%%, placement density %.2f" [expr {100 * $cell_area / $row_area}] $density]

# Synthesis buffers are removed first. The first timing-driven pass otherwise spends about ten
# minutes on one thread taking their trees apart, and rebuffers from scratch in any case. Buffers
# that drive an output port stay: without them, the tied outputs (scan_out, the fixed AXI fields
# and the line address's low bits) would share one net, and scan stitching would take each chain's
# tail gate for the previous port's driver.
set port_drivers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      lappend port_drivers [$iterm getInst]
    }
  }
}
remove_buffers
foreach inst $port_drivers { $inst setDoNotTouch 0 }

pad_masters
global_placement -timing_driven -routability_driven -density $density -pad_left 1 -pad_right 1

# SPARE CELLS
# The spare groups are created at their grid points now, before scan stitching takes their flops
# into the chains and before repair and legalization work around them.
source $::env(FLOW_DIR)/scripts/spare_cells.tcl

# SCAN STITCHING
# Scan flops are chained by location: pclk flops form chain 15, clk flops are cut into 15 strips
# of equal count from west to east, each walked north on its west half and south on its east
# half. Each tail drives its scan_out through an AND with test_mode.
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# PORT BUFFERS AND ELECTRICAL REPAIR
# The flow's constraints leave the test ports free, so the scan ports get buffers and the scan_en
# and test_mode trees (every scan flop and clock gate) are repaired with the rest.
estimate_parasitics -placement
buffer_ports
repair_design

# LEGALIZATION
pad_masters
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING REPAIR
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing -setup -skip_last_gasp
pad_masters
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUTPUT)
