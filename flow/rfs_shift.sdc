# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# The tree exists only from clock tree synthesis on; the flow sets clock_tree_built there and
# reads this file again, so port delays then count from the propagated mean arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST PORTS
# Shift mode: test mode is on, which opens every scan_out AND gate. scan_en stays a timed
# input, so its tree to the scan muxes and clock-gate test enables is checked here.
set_case_analysis 1 [get_ports test_mode]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load -pin_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have one typical view for every corner, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_32x46 */fakeram_256x64}]

source /opt/signoff/sdc.tcl

# CLK: DESCRIPTOR LINK
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 560 [get_ports {pu_valid pu_data[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {pu_valid pu_data[*]}]
set_output_delay {*}$clk_outside -max 560 [get_ports pu_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports pu_ready]

# CLK: RECONSTRUCTION PROGRESS
set_input_delay {*}$clk_outside -max 500 [get_ports {prog_valid prog_slot[*] prog_rows[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {prog_valid prog_slot[*] prog_rows[*]}]

# CLK: INTERPOLATOR LINK
set_input_delay {*}$clk_outside -max 440 [get_ports ip_ready]
set_input_delay {*}$clk_outside -min 0 [get_ports ip_ready]
set_output_delay {*}$clk_outside -max 440 [get_ports {ip_valid ip_data[*] ip_info[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {ip_valid ip_data[*] ip_info[*]}]

# CLK: AXI READ
# axi_arlen, axi_arsize and axi_arburst are tied (one line is a two-beat INCR burst of 32 bytes),
# so they carry no path. They keep the AXI budget and the standard load.
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_rready}]
set_input_delay {*}$clk_outside -max 625 $axi_inputs
set_input_delay {*}$clk_outside -min 0 $axi_inputs
set_output_delay {*}$clk_outside -max 625 $axi_outputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs

# CLK: SCAN
# Chains 0 to 14 shift on clk, chain 15 on pclk; scan_en serves both clocks.
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max 4000 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

# PCLK: APB
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# PCLK: SCAN
set_input_delay {*}$pclk_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_outside -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$pclk_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n and presetn are asynchronous and enter only through two-flop reset synchronizers, so
# they get a bound of one functional clk period on the first stage instead of a budget, and no
# hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Asynchronous reset inputs: the synchronizer's first stage may resolve on either edge.
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLK AND PCLK CROSSINGS
# clk and pclk are asynchronous. Every crossing goes through the APB bridge's request and
# acknowledge synchronizers, so each is bounded by one functional clk period (1250 ps) from
# launch to the first stage, in every mode.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same bound from pclk to clk, for the request and its address and data held stable beside it.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous crossing from clk to pclk: the receiving synchronizer takes either edge.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Asynchronous crossing from pclk to clk: the receiving synchronizer takes either edge.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# SCAN ENABLE
# scan_en is timed against each clock by its own input delay, and its 4 ns budget alone exceeds the
# crossing bound. Its paths to registers and clock gates are bounded by one shift period instead.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk]
# Same bound for scan_en at pclk registers (chain 15 and the APB bridge).
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
