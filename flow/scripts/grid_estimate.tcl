# Static IR drop of a new supply grid, estimated before the design is built on it. The grid comes
# from a floorplan database (GRID_DB); every cell is put where it stands in a routed database
# (PLACED_DB) and draws the power that a sign-off run gave it (POWER_TSV, with MACRO_MW added to
# each bank as sign-off adds it). Sheet and cut resistances are the figures that sign-off applies
# for the kit, so that the two read a grid alike. The estimate judges grid designs against each
# other; sign-off's own drop is the one that counts.

# PLACEMENT OF THE ROUTED DESIGN
# A session holds one database, so a child session writes the placement out.
set placement [file rootname $::env(OUTPUT)]_placement.txt
set dump [file rootname $::env(OUTPUT)]_placement.tcl
set file [open $dump w]
puts $file "read_db $::env(PLACED_DB)
set out \[open $placement w\]
foreach inst \[\[ord::get_db_block\] getInsts\] {
  set master \[\$inst getMaster\]
  if {\[\$master isBlock\] || \[string match TAPCELL* \[\$master getName\]\] || \[string match FILLER* \[\$inst getName\]\]} continue
  puts \$out \"\[string map {\\\\ {}} \[\$inst getName\]\] \[\$master getName\] \[\$inst getOrient\] \[\$inst getLocation\]\"
}
close \$out"
close $file
exec openroad -exit -no_init -no_splash $dump >@ stdout 2>@ stderr

# GRID AND RESISTANCES
read_db $::env(GRID_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
                      V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0

# POWER PER INSTANCE
set watts [dict create]
set file [open $::env(POWER_TSV)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name master internal switching leakage total
  if {[dict exists $::env(MACRO_MW) $master]} {
    set total [expr {$total + [dict get $::env(MACRO_MW) $master] * 1e-3}]
  }
  dict set watts $name $total
}
close $file

# CELLS AT THEIR ROUTED PLACES
# Cells that the flow added after the floorplan are created unconnected, and global_connect gives
# them their supply pins, which is all the solver reads. Cells that it removed are deleted.
set located [dict create]
set file [open $placement]
while {[gets $file line] >= 0} {
  dict set located [lindex $line 0] [lrange $line 1 end]
}
close $file
set total 0.0
set removed {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    set total [expr {$total + [dict get $watts $name]}]
    continue
  }
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED}} continue
  if {![dict exists $located $name]} {
    lappend removed $inst
    continue
  }
  lassign [dict get $located $name] master orient x y
  dict unset located $name
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    set total [expr {$total + [dict get $watts $name]}]
  }
}
foreach inst $removed { odb::dbInst_destroy $inst }

set added 0
dict for {name entry} $located {
  lassign $entry master orient x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "estimate_$added"]
  incr added
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
    set total [expr {$total + [dict get $watts $name]}]
  }
}

global_connect
puts [format "estimate: %d cells removed and %d added after the floorplan, %.1f mW in all" [llength $removed] $added [expr {$total * 1e3}]]

# DROP PER NET
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file [file rootname $::env(OUTPUT)]_$net.csv
}
