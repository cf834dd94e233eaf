source $::env(FLOW_DIR)/scripts/views_corner.tcl
read_db $::env(FINAL)/rfs.odb
read_spef $::env(SPEF)

# CONSTRAINTS AS TIMED AFTER THE TREE
# The mode's source file is read as the flow reads it after clock tree synthesis and written
# back out. The copy stands alone: clocks are propagated in it, and each port delay names the
# register clock pin at the mean arrival, so it needs neither the flow's clock_tree_built flag
# nor the sign-off helper that the source file sources.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set mode [file rootname [file tail $::env(MODE_SDC)]]
write_sdc -digits 3 $::env(VIEWS)/$mode.sdc

# CONSTRAINTS FOR THE TIMING MODEL
# write_timing_model counts the driving cell of a clock port into every arc and into the
# clock-tree insertion, and set_drive does not remove it, so the model reads a copy without
# the clock ports' driving cells. The parent's tree drives those ports.
if {$mode eq "rfs_func"} {
  set source [open $::env(VIEWS)/$mode.sdc]
  set kept {}
  set dropped 0
  foreach line [split [read $source] \n] {
    if {[regexp {^set_driving_cell .*\[get_ports \{(clk|pclk)\}\]$} $line]} {
      incr dropped
    } else {
      lappend kept $line
    }
  }
  close $source
  set model [open $::env(VIEWS)/rfs_func_model.sdc w]
  puts -nonewline $model [join $kept \n]
  close $model
  if {$dropped != 2} { error "expected driving cells on clk and pclk in $mode.sdc, found $dropped" }
}
