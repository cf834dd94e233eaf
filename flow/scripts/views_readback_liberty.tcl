# Reads each corner's timing model on its own and lists the pins it defines.
set out [open $::env(READBACK)/liberty.txt w]
foreach corner {SS TT FF} {
  read_liberty $::env(VIEWS)/rfs_$corner.lib
  set cells [get_lib_cells rfs_$corner/*]
  set pins [get_lib_pins rfs_$corner/rfs/*]
  puts $out "liberty $corner [get_name [lindex $cells 0]] [llength $cells] [llength $pins]"
}
close $out
