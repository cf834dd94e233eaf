source $::env(FLOW_DIR)/scripts/views_corner.tcl
read_db $::env(FINAL)/rfs.odb
read_spef $::env(SPEF)
read_sdc $::env(MODEL_SDC)

# CLOCK INSERTION AT THE CORNER
# Latency from the clk and pclk pins to every register and SRAM clock pin, for balancing the
# parser's and interpolator's clocks against this block, and the arrival at the register whose
# clock the port delays count from.
report_clock_latency -clocks {clk pclk} -digits 1 > $::env(VIEWS)/clock_latency_$::env(CORNER).rpt
set file [open $::env(MODEL_SDC)]
set references [lsort -unique [regexp -all -inline {\-clock \[get_clocks \{\w+\}\] -m\w+ -add_delay -reference_pin \[get_pins \{[^\}]+\}\]} [read $file]]]
close $file
set report [open $::env(VIEWS)/clock_latency_$::env(CORNER).rpt a]
foreach reference $references {
  regexp {get_clocks \{(\w+)\}.*get_pins \{([^\}]+)\}} $reference -> clock pin
  if {[info exists seen($clock,$pin)]} continue
  set seen($clock,$pin) 1
  set arrival_early [get_property [get_pins $pin] arrival_min_rise]
  set arrival_late [get_property [get_pins $pin] arrival_max_rise]
  puts $report [format "port delays of %s count from %s, arrival %.1f to %.1f ps" $clock $pin $arrival_early $arrival_late]
}
close $report

# TIMING MODEL
write_timing_model -library_name rfs_$::env(CORNER) -cell_name rfs $::env(VIEWS)/rfs_$::env(CORNER).lib
