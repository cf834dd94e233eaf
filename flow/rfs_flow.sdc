# The flow times both modes in one pass: the functional constraints with the test ports free.
# Sign-off holds them by case analysis in its functional mode, so without this no flow stage
# would buffer the scan ports, size the scan_en tree for slew, or repair hold from scan_in.
source [file join [file dirname [info script]] rfs_func.sdc]

# TEST PORTS
unset_case_analysis [get_ports {scan_en scan_in[*]}]
# test_mode only opens the scan_out gates, so it is held on, as in the shift mode, and the chain
# tails are timed to their ports.
set_case_analysis 1 [get_ports test_mode]

# Shift runs clk at 10 ns with 4 ns of port budget. At the functional period the same share,
# 500 ps, is used for setup; hold keeps the shift mode's minimum of 0, which is what binds.
set clk_test_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$clk_outside -max 500 $clk_test_inputs
set_input_delay {*}$clk_outside -min 0 $clk_test_inputs
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$clk_outside -max 500 $clk_test_outputs
set_output_delay {*}$clk_outside -min 0 $clk_test_outputs

# scan_en changes only between shift and capture, with clk at the shift mode's 10 ns, and is held
# in the functional mode. Its paths get the eight functional periods of one shift period for
# setup, and hold stays on the launch edge; otherwise every stage would size the whole scan_en
# tree, 17,000 SE pins from one port, for one 1.25 ns cycle that never occurs.
set_multicycle_path 8 -setup -from [get_ports scan_en]
set_multicycle_path 7 -hold -from [get_ports scan_en]

# Chain 15 shifts on pclk, whose period is the same in both modes.
set_input_delay {*}$pclk_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[15]}]
