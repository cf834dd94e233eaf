source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(INPUT)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_properties

# THRESHOLD VOLTAGE MIX
set counts {L 0 SL 0 other 0}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
  if {[regexp {_ASAP7_75t_(L|SL)$} $master -> vt]} {
    dict incr counts $vt
  } else {
    dict incr counts other
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts other]}]
puts [format "cells %d: LVT %d, SLVT %d (%.1f%%), other %d" $cells [dict get $counts L] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}] [dict get $counts other]]

# WORST PATHS
# One line per endpoint: slack, logic depth (cells between launch and capture), start and end.
set path_ends [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
puts [format "%9s %5s  %-70s %s" slack depth startpoint endpoint]
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    dict set cells [get_full_name [get_cells -of_objects $pin]] 1
  }
  set depth [expr {max(0, [dict size $cells] - 2)}]
  puts [format "%9.1f %5d  %-70s %s" $slack $depth \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1
