# ---------------------------------------------------------------------------
# katowice_cal_shift.sdc  --  scan shift mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.4  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Test pins
# ---------------------------------------------------------------------------
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses both reset synchronizers so that the tester owns the resets.
set_case_analysis 1 [get_ports test_mode]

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

set clk_inputs [get_ports {adc_* ref_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_arrival -max 10.0 $clk_inputs
set_input_delay {*}$clk_arrival -min 0.0  $clk_inputs

set clk_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_arrival -max 10.0 $clk_outputs
set_output_delay {*}$clk_arrival -min 0.0  $clk_outputs

# ---------------------------------------------------------------------------
# pclk interfaces
# ---------------------------------------------------------------------------
set pclk_arrival [at_mean_arrival pclk]

set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[8]}]
set_input_delay {*}$pclk_arrival -max 10.0 $pclk_inputs
set_input_delay {*}$pclk_arrival -min 0.0  $pclk_inputs

set pclk_outputs [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[8]}]
set_output_delay {*}$pclk_arrival -max 10.0 $pclk_outputs
set_output_delay {*}$pclk_arrival -min 0.0  $pclk_outputs

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# The tester drives both resets against the scan clocks, so they take the
# shift budget of every port. In test mode rst_n also reaches the first
# stage of the pclk hold synchronizer as data, through the bypasses of both
# reset synchronizers, where it is timed as such.
set_input_delay {*}$clk_arrival -max 10.0 [get_ports rst_n]
set_input_delay {*}$clk_arrival -min 0.0  [get_ports rst_n]
set_input_delay {*}$pclk_arrival -max 10.0 [get_ports presetn]
set_input_delay {*}$pclk_arrival -min 0.0  [get_ports presetn]

# In test mode both resets reach their flops through the bypass and are
# timed against the shift clocks by recovery and removal, like any shift
# input. A set_max_delay is not used here: it would count from the input
# delay, which already holds the tree's mean latency (13.5 ns at ss), and
# leave the reset network less than nothing.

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
