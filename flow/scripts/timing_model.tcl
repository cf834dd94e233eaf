# One corner a session: with both loaded, the fast view takes the slow clock-to-output.
source $::env(FLOW_DIR)/scripts/load_corner.tcl
read_db $::env(FINAL)/rfs.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl
read_spef $::env(VIEWS)/rfs.spef

# The model would count the clock ports' driving cell into every arc, and the parent's tree
# drives them, so they are given an ideal drive here.
set_drive 0 [get_ports {clk pclk}]

write_timing_model -library_name rfs_$::env(CORNER) -cell_name rfs $::env(VIEWS)/rfs_$::env(CORNER).lib
