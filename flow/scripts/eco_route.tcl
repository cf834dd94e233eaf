# DETAILED ROUTE OF THE ECO
# Routes the database that eco.tcl placed and globally routed. Should the detailed router still
# stop with DRT-1231 (a pin without access point), the pin is written to ECO_PINS and the session
# ends with code 3; the next session destroys the wires of every net on the cells within
# ECO_RADIUS um of the pins listed so far, routes them globally again and repeats the detailed
# route.
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(ECO_PLACED)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl
source $::env(FLOW_DIR)/scripts/clock_nets.tcl
source $::env(FLOW_DIR)/scripts/trunk_hold.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pins {}
if {[file exists $::env(ECO_PINS)]} {
  set file [open $::env(ECO_PINS)]
  set pins [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
}

set trunk [trunk_nets {clk pclk}]
set trunk_names {}
foreach net $trunk { dict set trunk_names [$net getName] 1 }

# KEPT WIRES ON A PIN AT A GCELL EDGE
# The detailed router works in windows bounded by gcell edges. A kept wire that leaves a pin of its
# own net at a gcell edge, toward the side where the pin ends within one M2 pitch, brings the pin
# into the window on that side without any of its access points, and the route stops with DRT-1231
# (sixth full pass, first ECO round). With ECO_EDGE_NETS = 1 such nets are routed again. The base
# flow leaves it at 0, which is how release 1.2 was routed.
set edge_nets {}
set edge_scan [expr {[info exists ::env(ECO_EDGE_NETS)] && $::env(ECO_EDGE_NETS)}]
set grid [$block getGCellGrid]
set edges_x {}
foreach x [$grid getGridX] { dict set edges_x $x 1 }
set edges_y {}
foreach y [$grid getGridY] { dict set edges_y $y 1 }
set pitch [[[ord::get_db_tech] findLayer M2] getPitch]
foreach net [expr {$edge_scan ? [$block getNets] : {}}] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $trunk_names [$net getName]]} continue
  set shapes {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  if {![llength $shapes]} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set previous {}
  while {![dict exists $edge_nets [$net getName]]} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getName]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] && $previous ne $point} {
        foreach {from to} [list $previous $point $point $previous] {
          lassign $from x y
          lassign $to to_x to_y
          foreach shape $shapes {
            lassign $shape name x1 y1 x2 y2
            if {$name ne $layer || $x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} continue
            if {($to_x > $x && [dict exists $edges_x $x] && $x2 - $x < $pitch) ||
                ($to_x < $x && [dict exists $edges_x $x] && $x - $x1 < $pitch) ||
                ($to_y > $y && [dict exists $edges_y $y] && $y2 - $y < $pitch) ||
                ($to_y < $y && [dict exists $edges_y $y] && $y - $y1 < $pitch)} {
              dict set edge_nets [$net getName] $net
            }
          }
        }
      }
      set previous $point
    }
  }
}
if {$edge_scan} {
  puts "ECO route: [dict size $edge_nets] nets with a kept wire that leaves a pin at a gcell edge"
}

if {[llength $pins] || [dict size $edge_nets]} {
  set radius [expr {round($::env(ECO_RADIUS) * $dbu)}]
  set boxes {}
  foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst "NULL"
    foreach candidate [list $name [string map {\\ ""} $name] [string map {\[ \\\[ \] \\\]} $name]] {
      set inst [$block findInst $candidate]
      if {$inst ne "NULL"} break
    }
    if {$inst eq "NULL"} { error "ECO route: no instance for pin $pin" }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $radius}] [expr {[$box yMin] - $radius}] \
                        [expr {[$box xMax] + $radius}] [expr {[$box yMax] + $radius}]]
  }
  foreach net $trunk { $net setSpecial }
  global_route -start_incremental
  foreach net [dict values $edge_nets] { odb::dbWire_destroy [$net getWire] }
  set destroyed 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach area $boxes {
      lassign $area x1 y1 x2 y2
      if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        set near 1
        break
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      if {[dict exists $trunk_names [$net getName]]} continue
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  if {[llength $pins]} {
    puts "ECO route: [llength $pins] pins without access point so far, wires of $destroyed nets within $::env(ECO_RADIUS) um destroyed"
  }
  global_route -end_incremental
  foreach net $trunk { $net clearSpecial }
}

# With the spaced trunk, the trunk's wires are held, as in the full route.
set_routing_layers -signal M2-M7 -clock M2-M7
set spaced_trunk [expr {[info exists ::env(SPACED_TRUNK)] && $::env(SPACED_TRUNK)}]
if {$spaced_trunk} {
  # Trunk nets without wire, as the clock ECO leaves those it changed, are routed here.
  set trunk [lmap net [trunk_nets {clk pclk}] {expr {[$net getWire] ne "NULL" ? $net : [continue]}}]
  set before [trunk_digest $trunk]
  set held [hold_trunk $trunk trunk]
}
if {[catch {detailed_route -output_drc $::env(REPORTS)/eco$::env(ECO_ROUND)_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
  puts "ECO route: detailed routing stopped: $message"
  exit 3
}
puts "routing violations: [detailed_route_num_drvs]"
if {$spaced_trunk} {
  release_trunk $trunk $held
  if {[trunk_digest $trunk] ne $before} { error "the ECO route changed the trunk's wires" }
  puts "trunk wires unchanged by the ECO route"
}
write_db $::env(OUTPUT)

# FIGURES AFTER THE ECO
# Extracted after the database is written, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(REPORTS)/eco$::env(ECO_ROUND).spef
foreach corner {slow fast} { read_spef -corner $corner $::env(REPORTS)/eco$::env(ECO_ROUND).spef }
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay min -scenes slow -format slack_only -digits 1
report_checks -path_delay min -scenes fast -format slack_only -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_check_types -max_slew -max_capacitance -violators
