source $::env(FLOW_DIR)/scripts/load.tcl
read_verilog $::env(NETLIST)
link_design rfs
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# OUTLINE
# The outline is fixed by the SoC (Logbook-RFS plan, Floorplan): 235.98 x 158.76 um, with a
# core of whole rows and sites 2.16 um inside it. The starting utilization is reported against it.
set die_width 235.98
set die_height 158.76
set margin 2.16
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl
source $::env(FLOW_DIR)/scripts/settings.tcl

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# MACRO PLACEMENT
# Origins step by 0.432 um in x and 2.16 um in y from the die origin, which keeps the banks on
# the site grid and their M4 pins on M4 tracks in both orientations used (R0 and MY).
proc place_bank {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu [snap_down $x 0.432]] [to_dbu [snap_down $y 2.16]]
  $inst setPlacementStatus FIRM
}

proc bank_index {inst unit} {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp "${unit}\\D*(\\d+)" $name -> index]} {
    error "no bank index in macro name $name"
  }
  return $index
}

proc banks_of {master_name unit count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match "*$unit*" [$inst getName]]} {
      lappend found [list [bank_index $inst $unit] $inst]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master_name banks under $unit, found [llength $found]"
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# DATA BANKS
# Pair r holds banks 2r (mirrored, pins east) and 2r+1 (pins west) around a shared channel.
# Pairs 0 and 1 form the north row, pairs 0 and 2 the west column.
set data_banks [banks_of fakeram_256x64 u_data_store 8]
set bank_width 16.72
set bank_height 42.0
set pair_channel 9.0
set column_gap 8.0
set row_gap 8.0
set north_strip 15.0
set pair_width [expr {2 * $bank_width + $pair_channel}]
set array_width [expr {2 * $pair_width + $column_gap}]

# The west column's channel ends 0.5 um short of the band centred at 9W / 16. The east column's
# channel then lies between the bands at 11W / 16 and 13W / 16, so both channels keep M7 and
# their rows can be fed from straps outside the bands.
set array_left [expr {9 * $die_width / 16 - $die_width / 64 - 0.5 - $bank_width - $pair_channel}]
set array_top [expr {$core_top - $north_strip}]
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_x [expr {$array_left + ($pair % 2) * ($pair_width + $column_gap)}]
  set pair_y [expr {$array_top - ($pair / 2 + 1) * $bank_height - ($pair / 2) * $row_gap}]
  place_bank [lindex $data_banks [expr {2 * $pair}]] $pair_x $pair_y MY
  place_bank [lindex $data_banks [expr {2 * $pair + 1}]] [expr {$pair_x + $bank_width + $pair_channel}] $pair_y R0
}

# Columns and rows as placed, after snapping.
foreach column {0 1} {
  set column_left($column) [microns [[[lindex $data_banks [expr {2 * $column}]] getBBox] xMin]]
  set column_right($column) [microns [[[lindex $data_banks [expr {2 * $column + 1}]] getBBox] xMax]]
}
foreach row {0 1} {
  set row_bottom($row) [microns [[[lindex $data_banks [expr {4 * $row}]] getBBox] yMin]]
  set row_top($row) [microns [[[lindex $data_banks [expr {4 * $row}]] getBBox] yMax]]
}

# TAG BANKS
# A 2 x 2 cluster in the centre-west: the west column mirrored, so all pins face one channel.
# The cluster ends one halo west of the reserved band centred at 5W / 16, which puts it at the
# plan's 50 to 66 um. A bank wholly under a band cannot be fed: its M5 straps lie in the band,
# where no stack to M8 may pass M7 (first full pass: two tag banks cut off from the grid).
set tag_banks [banks_of fakeram_32x46 u_tag_store 4]
set tag_width 6.08
set tag_height 11.2
set tag_channel 6.0
set tag_gap 3.0
set band_west_edge [expr {2.5 * $die_width / 8 - $die_width / 64}]
set cluster_left [expr {$band_west_edge - 2.16 - 2 * $tag_width - $tag_channel}]
set cluster_bottom [expr {$core_bottom + 0.53 * $core_height - $tag_height - $tag_gap / 2}]
for {set bank 0} {$bank < 4} {incr bank} {
  set column [expr {$bank % 2}]
  set x [expr {$cluster_left + $column * ($tag_width + $tag_channel)}]
  set y [expr {$cluster_bottom + (1 - $bank / 2) * ($tag_height + $tag_gap)}]
  place_bank [lindex $tag_banks $bank] $x $y [expr {$column == 0 ? "MY" : "R0"}]
}

# PINS BY SCRIPT
# Pins on the north and east edges that feed the data banks sit over their column or row,
# spread evenly, each moved to the nearest track of its layer.
proc place_pin_row {ports edge from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {$edge in {north south}} {
    set layer M5
    set offset 0.012
    set size {0.024 0.192}
  } else {
    set layer M4
    set offset 0.012
    set size {0.192 0.024}
  }
  set pitch 0.048
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2}]
  foreach port $ports {
    set track [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
    switch $edge {
      north { set location [list $track [microns [$die yMax]]] }
      south { set location [list $track [microns [$die yMin]]] }
      east { set location [list [microns [$die xMax]] $track] }
      west { set location [list [microns [$die xMin]] $track] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc bus {name first last} {
  set ports {}
  if {$first <= $last} {
    for {set bit $first} {$bit <= $last} {incr bit} { lappend ports "$name\[$bit\]" }
  } else {
    for {set bit $first} {$bit >= $last} {incr bit -1} { lappend ports "$name\[$bit\]" }
  }
  return $ports
}

# Fill data: axi_rdata[127:0] feeds banks 0, 1, 4 and 5 (west column), [255:128] the east column.
place_pin_row [bus axi_rdata 0 127] north $column_left(0) $column_right(0)
place_pin_row [bus axi_rdata 128 255] north $column_left(1) $column_right(1)

# Output slices: ip_data[128r +: 128] comes from pair r, so slices 0 and 1 face the north row
# and slices 2 and 3 the south row, from the top down.
place_pin_row [bus ip_data 255 0] east $row_bottom(0) $row_top(0)
place_pin_row [bus ip_data 511 256] east $row_bottom(1) $row_top(1)

# The clock enters at the middle of the south edge.
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -pin_size {0.024 0.192} -force_to_die_boundary

# PINS BY REGION
proc edge_span {edge from to} {
  return "$edge:[format %.3f $from]-[format %.3f $to]"
}

set miss_left [expr {$core_left + 0.19 * $core_width}]
set_io_pin_constraint -region [edge_span top $miss_left $array_left] \
  -pin_names [get_ports {axi_arvalid axi_arready axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rvalid axi_rready axi_rid[*] axi_rresp[*] axi_rlast}]
set_io_pin_constraint -region [edge_span left [expr {$core_bottom + 0.35 * $core_height}] $core_top] \
  -pin_names [get_ports {pu_valid pu_ready pu_data[*]}]
set_io_pin_constraint -region [edge_span left $core_bottom [expr {$core_bottom + 0.35 * $core_height}]] \
  -pin_names [get_ports {prog_valid prog_slot[*] prog_rows[*]}]
set_io_pin_constraint -region [edge_span right $core_bottom $row_bottom(1)] \
  -pin_names [get_ports {ip_valid ip_ready ip_info[*]}]
set_io_pin_constraint -region [edge_span bottom $core_left [expr {$core_left + 0.4 * $core_width}]] \
  -pin_names [get_ports {pclk presetn apb_*}]
set_io_pin_constraint -region [edge_span bottom [expr {$core_left + 0.4 * $core_width}] [expr {$core_left + 0.5 * $core_width}]] \
  -pin_names [get_ports rst_n]
set_io_pin_constraint -region [edge_span bottom [expr {$core_left + 0.55 * $core_width}] [expr {$core_left + 0.95 * $core_width}]] \
  -pin_names [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

# SCAN FLOPS
# Every DFFHQN outside a synchronizer becomes the SDFH of the same drive and threshold voltage,
# with SE on scan_en; SI is stitched after placement. Synchronizers are found from the netlist,
# where each one is its own module named after its instance path.
set synchronizers {}
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module \\rfs_sync\$rfs\.(\S+) } $line -> path]} {
    lappend synchronizers "$path."
  }
}
close $netlist
if {![llength $synchronizers]} {
  error "no rfs_sync module in $::env(NETLIST)"
}

proc in_synchronizer {inst synchronizers} {
  set name [string map {/ . \\ ""} [$inst getName]]
  foreach path $synchronizers {
    if {[string first $path $name] == 0} { return 1 }
  }
  return 0
}

set scan_enable [$block findNet scan_en]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {[in_synchronizer $inst $synchronizers]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped, $kept synchronizer flops kept"

# TAPS AND MACRO HALOS
# Rows are cut 2.16 um around every macro, which is the keep-out for cells and the room for the
# macro grid's straps and the pin escapes.
set halo 2.16
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps that join M8 stand only between the reserved bands, so that no stacked via is
# drawn in a band. Each gap gets its own set of straps, centred in it.
set band_width [expr {$die_width / 32}]
set band_clearance 0.3

proc free_spans {left right} {
  global die_width band_width band_clearance
  set spans {}
  for {set k 0} {$k <= 8} {incr k} {
    set gap_left [expr {$k == 0 ? $left : max($left, ($k - 0.5) * $die_width / 8 + $band_width / 2 + $band_clearance)}]
    set gap_right [expr {$k == 8 ? $right : min($right, ($k + 0.5) * $die_width / 8 - $band_width / 2 - $band_clearance)}]
    if {$gap_right > $gap_left} {
      lappend spans [list $gap_left $gap_right]
    }
  }
  return $spans
}

proc add_strap_sets {grid left right pitch width spacing} {
  set strap_set_width [expr {2 * $width + $spacing}]
  foreach span [free_spans $left $right] {
    lassign $span gap_left gap_right
    set room [expr {$gap_right - $gap_left - $strap_set_width}]
    if {$room < 0} continue
    set count [expr {int(floor($room / $pitch)) + 1}]
    set first [expr {$gap_left + ($room - ($count - 1) * $pitch) / 2}]
    add_pdn_stripe -grid $grid -layer M5 -width $width -spacing $spacing -pitch $pitch \
      -offset [expr {$first - $left}] -number_of_straps $count
  }
}

add_strap_sets core $core_left $core_right 5.4 0.12 0.072

# M8 and M9 at 10.8 um give every tag bank a stack of each net from two M8 straps and halve the
# M8 run to the nearest M9 strap; at 21.6 um the tag banks dropped 3.66% (third full pass).
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Six rows of cuts keep the M6 and M7 pads of a stack under a 1.6 um M8 strap at 454 nm, within
# the 640 nm that M6 allows; the 80 nm cut pitch keeps V6 and V7 spacing.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The banks' supply pins are M4 stripes across their width, crossed here by M5 straps. Each bank
# has a grid of its own, so that its straps, too, stop short of a band that crosses it. The straps
# are 408 nm wide, the widest that M5 allows, which puts five columns of cuts in each stack; at
# 120 nm the straps and their single-column stacks took most of a tag bank's drop.
foreach inst [concat $data_banks $tag_banks] {
  set grid [string map {/ _ . _ [ _ ] _ \\ ""} [$inst getName]]
  set box [$inst getBBox]
  # Instance names are matched as regular expressions.
  set pattern "^[regsub -all {[][\\.*+?^$(){}|]} [$inst getName] {\\&}]\$"
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list $pattern] \
    -halo [list $halo $halo $halo $halo]
  add_strap_sets $grid [microns [$box xMin]] [microns [$box xMax]] 2.7 0.408 0.2
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6
}
pdngen -skip_trim

# M5 STRAPS IN THE BANDS
# Each band gets one strap pair over its centre, fed only through the rails. It is a copy of the
# nearest full-height pair west of the band with its rail vias, moved by a multiple of 0.432 um
# so that the copy keeps the site, M3 and M5 grids. Stacks to M8 are not copied, and nothing is
# copied over a macro or its halo, where the bank grid has straps of its own.
proc full_height_strap {net x_max y_min y_max} {
  set found NULL
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
      if {[$shape xMax] > $x_max || [$shape yMin] > $y_min || [$shape yMax] < $y_max} continue
      if {$found eq "NULL" || [$shape xMax] > [$found xMax]} {
        set found $shape
      }
    }
  }
  return $found
}

proc rail_shapes {net strap} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      if {$x < [$strap xMin] || $x > [$strap xMax]} continue
      if {[$shape isVia]} {
        set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in {M3 M4 M5}} {
        lappend shapes $shape
      }
    }
  }
  return $shapes
}

set macro_boxes {}
foreach inst [concat $data_banks $tag_banks] {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - [to_dbu $halo]}] [expr {[$box yMin] - [to_dbu $halo]}] \
    [expr {[$box xMax] + [to_dbu $halo]}] [expr {[$box yMax] + [to_dbu $halo]}]]
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set band_wires [dict create VDD [odb::dbSWire_create $vdd ROUTED] VSS [odb::dbSWire_create $vss ROUTED]]
set copied 0
for {set k 0} {$k < 8} {incr k} {
  set centre [to_dbu [expr {($k + 0.5) * $die_width / 8}]]
  set band_left [expr {$centre - [to_dbu [expr {$band_width / 2}]]}]
  set y_min [to_dbu [expr {$core_bottom + 1}]]
  set y_max [to_dbu [expr {$core_top - 1}]]
  set power_strap [full_height_strap $vdd $band_left $y_min $y_max]
  if {$power_strap eq "NULL"} {
    error "no full-height VDD strap west of band $k"
  }
  set ground_strap NULL
  foreach swire [$vss getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
      if {abs([$shape xMin] - [$power_strap xMin]) < [to_dbu 0.5]} {
        set ground_strap $shape
      }
    }
  }
  if {$ground_strap eq "NULL"} {
    error "no VSS strap beside the VDD strap at [microns [$power_strap xMin]] um"
  }
  set shift [expr {round(($centre - [$power_strap xMin]) / 432.0) * 432}]

  # Rows under a macro halo at the copy's place are left out.
  set blocked {}
  foreach box $macro_boxes {
    set copy_left [expr {min([$power_strap xMin], [$ground_strap xMin]) + $shift}]
    set copy_right [expr {max([$power_strap xMax], [$ground_strap xMax]) + $shift}]
    if {[lindex $box 2] > $copy_left && [lindex $box 0] < $copy_right} {
      lappend blocked [list [lindex $box 1] [lindex $box 3]]
    }
  }

  foreach {name strap} [list VDD $power_strap VSS $ground_strap] {
    set swire [dict get $band_wires $name]
    foreach shape [rail_shapes [$block findNet $name] $strap] {
      set type [$shape getWireShapeType]
      if {[$shape isVia]} {
        set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set inside 0
        foreach span $blocked {
          if {$y > [lindex $span 0] && $y < [lindex $span 1]} { set inside 1 }
        }
        if {$inside} continue
        odb::dbSBox_create $swire $via [expr {$x + $shift}] $y $type
        incr copied
        continue
      }
      set pieces [list [list [$shape yMin] [$shape yMax]]]
      foreach span $blocked {
        set cut {}
        foreach piece $pieces {
          lassign $piece bottom top
          if {[lindex $span 0] > $bottom} { lappend cut [list $bottom [expr {min($top, [lindex $span 0])}]] }
          if {[lindex $span 1] < $top} { lappend cut [list [expr {max($bottom, [lindex $span 1])}] $top] }
        }
        set pieces $cut
      }
      foreach piece $pieces {
        lassign $piece bottom top
        if {$top - $bottom < [to_dbu 0.5]} continue
        odb::dbSBox_create $swire [$shape getTechLayer] [expr {[$shape xMin] + $shift}] $bottom \
          [expr {[$shape xMax] + $shift}] $top $type
        incr copied
      }
    }
  }
}
puts "supply shapes copied into the bands: $copied"

# RESERVED M7 BANDS
# Eight bands of M7 are kept for the SoC's video buses, a quarter of the tracks. They are
# obstructions for every net, supplies included.
set m7 [$tech findLayer M7]
set bands {}
for {set k 0} {$k < 8} {incr k} {
  set centre [expr {($k + 0.5) * $die_width / 8}]
  set band_left [to_dbu [expr {$centre - $band_width / 2}]]
  set band_right [to_dbu [expr {$centre + $band_width / 2}]]
  odb::dbObstruction_create $block $m7 $band_left 0 $band_right [to_dbu $die_height]
  lappend bands [list $band_left $band_right]
}

# No supply shape above M5 may reach into a band.
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M6 M7}} continue
      foreach band $bands {
        if {[$shape xMax] > [lindex $band 0] && [$shape xMin] < [lindex $band 1]} {
          error "[$net getName] $layer shape in a reserved band at [microns [$shape xMin]] um"
        }
      }
    }
  }
}

# FIGURES
set placed_macros [llength [concat $data_banks $tag_banks]]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
foreach inst [concat $data_banks $tag_banks] {
  set box [$inst getBBox]
  puts [format "%-50s %s %8.3f %8.3f" [$inst getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

write_db $::env(OUTPUT)
