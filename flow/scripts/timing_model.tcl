source $::env(FLOW_DIR)/scripts/views_corner.tcl
read_db $::env(FINAL)/rfs.odb
read_spef $::env(SPEF)
read_sdc $::env(MODEL_SDC)

# CLOCK INSERTION AT THE CORNER
# Latency from the clk and pclk pins to every register and SRAM clock pin, for balancing the
# parser's and interpolator's clocks against this block.
report_clock_latency -clocks {clk pclk} -digits 1 > $::env(VIEWS)/clock_latency_$::env(CORNER).rpt

# TIMING MODEL
write_timing_model -library_name rfs_$::env(CORNER) -cell_name rfs $::env(VIEWS)/rfs_$::env(CORNER).lib
