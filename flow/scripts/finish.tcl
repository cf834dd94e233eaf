source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/scripts/settings.tcl

# FILL
# Plain fillers only, of both threshold voltages (the legalizer matches the implant of the
# neighbours): they carry the rails and nothing else. The decap cells have M1 shapes of
# their own, and placed after routing they can break spacing to the routed pin vias.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# FINAL DATABASE
write_db $::env(FINAL)/rfs.odb
write_def $::env(FINAL)/rfs.def

# NETLIST
# Taps and fill carry no signal, so the netlist for integration leaves them out.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS)/rfs.v

# PARASITICS
define_process_corner -ext_model_index 0 $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEWS)/rfs.spef

# TIMING AT THE FINAL LAYOUT
foreach corner {slow fast} { read_spef -corner $corner $::env(VIEWS)/rfs.spef }
report_clock_latency -clocks clk -scenes slow -digits 1
report_clock_latency -clocks clk -scenes fast -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay min -scenes slow -format slack_only -digits 1
report_checks -path_delay min -scenes fast -format slack_only -digits 1
