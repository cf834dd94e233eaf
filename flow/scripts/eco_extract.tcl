# PARASITICS OF THE ROUTED DATABASE
# Extraction drops the detailed router's patches from the database in memory, so the routed
# wires are extracted in a session of their own and the ECO reads the result.
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(INPUT)
define_process_corner -ext_model_index 0 $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(SPEF)
