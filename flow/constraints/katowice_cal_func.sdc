# ---------------------------------------------------------------------------
# katowice_cal_func.sdc  --  functional mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk  -period 13.333 [get_ports clk]
create_clock -name pclk -period 25.0   [get_ports pclk]
set_clock_uncertainty -setup 0.4  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------------
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizers are in use in functional mode.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set clock_ports [get_ports {clk pclk}]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4    $data_inputs
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------------------
# Grade
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. grade.tcl]

# ---------------------------------------------------------------------------
# clk interfaces
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]

set west_inputs [get_ports {adc_* ref_*}]
set_input_delay {*}$clk_arrival -max 5.3 $west_inputs
set_input_delay {*}$clk_arrival -min 0.0 $west_inputs

set east_outputs [get_ports out_*]
set_output_delay {*}$clk_arrival -max 6.0 $east_outputs
set_output_delay {*}$clk_arrival -min 0.0 $east_outputs

set clk_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$clk_arrival -max 10.0 $clk_scan_inputs
set_input_delay  {*}$clk_arrival -min 0.0  $clk_scan_inputs
set_output_delay {*}$clk_arrival -max 10.0 $clk_scan_outputs
set_output_delay {*}$clk_arrival -min 0.0  $clk_scan_outputs

# ---------------------------------------------------------------------------
# pclk interfaces
# ---------------------------------------------------------------------------
set pclk_arrival [at_mean_arrival pclk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$pclk_arrival -max 12.5 $apb_inputs
set_input_delay {*}$pclk_arrival -min 0.0  $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$pclk_arrival -max 12.5 $apb_outputs
set_output_delay {*}$pclk_arrival -min 0.0  $apb_outputs

set_input_delay  {*}$pclk_arrival -max 10.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$pclk_arrival -min 0.0  [get_ports {scan_in[8]}]
set_output_delay {*}$pclk_arrival -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_arrival -min 0.0  [get_ports {scan_out[8]}]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# rst_n asserts asynchronously into the clk reset synchronizer and is
# released through its two stages, so only a bound on its delay is kept.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# The pclk side's view of the sample-domain reset comes from the clk
# synchronizer's output, which asserts the pclk reset synchronizer
# asynchronously and is released through its two pclk stages.
set sample_reset_pins [get_pins u_bridge.u_sample_reset_pclk.reset_*/RESET_B]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to $sample_reset_pins
# The clk synchronizer's output has no hold relation to pclk.
set_false_path -hold -from [get_clocks clk] -to $sample_reset_pins

# presetn asserts asynchronously into the pclk reset synchronizer.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports presetn]
# presetn has no hold relation to pclk.
set_false_path -hold -from [get_ports presetn]

# ---------------------------------------------------------------------------
# APB bridge crossings
# ---------------------------------------------------------------------------
set req_sync_first [get_pins u_bridge.u_req_sync.sync_first*/D]
set ack_sync_first [get_pins u_bridge.u_ack_sync.sync_first*/D]
set held_pclk [get_cells {u_bridge.held_addr* u_bridge.held_wdata* u_bridge.held_write*}]
set held_clk  [get_cells {u_bridge.held_rdata* u_bridge.held_error*}]

# The request level enters the clk domain through a two-flop synchronizer.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks pclk] -to $req_sync_first
# The request synchronizer's first stage may go metastable, so hold is not checked.
set_false_path -hold -from [get_clocks pclk] -to $req_sync_first

# The acknowledge level enters the pclk domain through a two-flop synchronizer.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to $ack_sync_first
# The acknowledge synchronizer's first stage may go metastable, so hold is not checked.
set_false_path -hold -from [get_clocks clk] -to $ack_sync_first

# Address, write data and direction are held stable in pclk registers from
# before the request rises until after the acknowledge is seen.
set_max_delay 13.333 -ignore_clock_latency -from $held_pclk -to [get_clocks clk]
# The held request words do not change while the clk side samples them.
set_false_path -hold -from $held_pclk -to [get_clocks clk]

# Read data and the error flag are held stable in clk registers from before
# the acknowledge rises until the next request.
set_max_delay 13.333 -ignore_clock_latency -from $held_clk -to [get_clocks pclk]
# The held response words do not change while the pclk side samples them.
set_false_path -hold -from $held_clk -to [get_clocks pclk]
