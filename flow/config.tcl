# ---------------------------------------------------------------------------
# config.tcl  --  flow settings for katowice_cal
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design and folders
# ---------------------------------------------------------------------------
set design_top   katowice_cal
set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname $flow_dir]
set build_dir    build/katowice_cal
if {[info exists ::env(FLOW_BUILD)]} { set build_dir $::env(FLOW_BUILD) }
set report_dir   $build_dir/reports
set sdc_dir      $flow_dir/constraints
set view_dir     $build_dir/views
set cal_stages   4
if {[info exists ::env(CAL_STAGES)]} { set cal_stages $::env(CAL_STAGES) }
set thread_count 4

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------
set kit_dir      $::env(PDK_ROOT)/sky130A/libs.ref
set cell_dir     $kit_dir/sky130_fd_sc_hd
set sram_dir     $kit_dir/sky130_sram_macros
set tech_lef     $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
# The cells' LEF is a run-time copy (grade.tcl), in which the diode's pin
# has no gate area.
set kit_cell_lef $cell_dir/lef/sky130_fd_sc_hd.lef
set cell_lef     $view_dir/sky130_fd_sc_hd.lef
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

# Corner names follow the kit's Liberty files. The SRAMs have a typical view
# only, which is used at every corner under the grade's extra derate.
set corner_slow    ss_100C_1v60
set corner_typical tt_025C_1v80
set corner_fast    ff_n40C_1v95
set corner_role    [dict create $corner_slow slow $corner_typical typical $corner_fast fast]
proc corner_lib {corner} { return $::cell_dir/lib/sky130_fd_sc_hd__$corner.lib }
proc sram_lib {master} { return $::view_dir/$master.lib }
proc sram_lef {master} { return $::view_dir/$master.lef }

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# Probe, low-power and dual-output cells are kept out, and so are enable,
# negative-edge and latch-based flops, whose scan twins would need care.
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_*
    sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfrtn_*
    sky130_fd_sc_hd__edfxbp_* sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__dl*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__clkdlybuf4s*
}
set tie_cell     sky130_fd_sc_hd__conb_1
set buffer_cell  sky130_fd_sc_hd__buf_2

# ABC maps against the slow corner. Its target is the aged period less the
# setup uncertainty and about 0.8 ns of flop overhead.
set abc_target_ps [expr {round((13.333 - 0.4 - 0.8) / 1.113 * 1000)}]

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set site_name        unithd
set row_height       2.72
set site_width       0.46
set core_aspect      1.5
set core_utilization 0.46
set core_margin      12.0
set strip_height     130.0
set macro_gap        70.0
set macro_gap_min    60.0
set macro_halo       6.0
set macro_track_period 6.9
set macro_track_offset 0.8
set utilization_tolerance 0.02
set scan_prefix      sky130_fd_sc_hd__s
set pin_layer_ew     met3
set pin_layer_ns     met2
# The clock ports are on met3 on either edge, where their trunks start.
set clock_pin_layer  met3

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
set tap_master   sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
set power_net        vccd1
set ground_net       vssd1
set rail_width       0.48
set met4_strap_width 1.6
set met4_strap_pitch 60.0
set met5_strap_width 3.2
set met5_strap_pitch 80.0
set met5_share_max   0.10

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set signal_layers     met1-met4
set clock_layers      met3-met4
set top_signal_layer  met4
set place_density     0.60
set port_buffer_cell  sky130_fd_sc_hd__buf_2
set max_fanout        24
set repair_margin     10
set port_register_um  100.0

# ---------------------------------------------------------------------------
# Scan twins
# ---------------------------------------------------------------------------
# Every sky130hd flop has its scan twin under the same name with an 's' in
# front (dfxtp_1 becomes sdfxtp_1). Clock gates and latches are not flops.
proc scan_twin {master_name} {
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> base]} { return "" }
    return ${::scan_prefix}$base
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
set clock_port      clk
# Every clock whose tree has a trunk under the trunk rule: clk's is built
# by clock_trunk.tcl, pclk's by the tree builder, and both are wired by
# trunk_wire.tcl.
set trunk_ports     {clk pclk}
set clock_buffer    sky130_fd_sc_hd__clkbuf_16
set clock_inverter  sky130_fd_sc_hd__clkinv_16
set stage_threads   8
if {[info exists ::env(ROUTE_THREADS)]} { set stage_threads $::env(ROUTE_THREADS) }

# One inverter at the pin drives the run of about 2 mm to the root at the
# centre, and the root drives the gates. Each net has about 0.3 pF, where a
# single driver for both left 0.58 ns of transition at the slow corner.
set trunk_step_um   2500.0

# Trunk wire for estimates, double width on met3 and met4. The capacitance
# is that of an extracted half spine of an earlier routed run (0.29 pF on
# 1.8 mm), about twice what the technology LEF gives.
set trunk_ohm_per_um 0.078
set trunk_ff_per_um  0.16

# Leaf transition at the typical corner must stay under 0.15 ns for
# sign-off, so the tree builder's levels are clkbuf_16 too.
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers     {sky130_fd_sc_hd__clkbuf_16}

# Below each tap the tree builder adds its root buffer and splits the group
# in halves of at most 15 loads, so a tap of up to 30 loads gets exactly
# two levels, the same under every tap.
set tap_loads       30
set macro_stages    2

# A branch driver with more taps than this, spread over a quarter of the
# core, passes 0.5 ns of transition at the slow corner.
set branch_taps     4

# The gates stand in a bank around the root. At the centre of their own
# loads they stood up to 0.7 mm from it, and the root drove 0.39 pF, which
# cost every path 0.25 ns at the slow corner.
set bank_pitch_um   60.0

# Early taps are padded with trunk buffers of 0.22 ns each, the delay of a
# clkbuf_16 behind a tap at the slow corner with the aging derate.
set pad_step_ns     0.22

# ---------------------------------------------------------------------------
# Timing repair after the tree
# ---------------------------------------------------------------------------
set repair_roles    {slow fast}
set repair_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s*}
set setup_margin_ns 0.0
set hold_margin_ns  0.05

# ---------------------------------------------------------------------------
# Wire estimates
# ---------------------------------------------------------------------------
# Fitted by scripts/calibrate_rc.py to run 004's routed DEF and its
# max-calibre extraction (40,187 nets). Values are ohm and fF per um; the
# signal figure is the mean over all routed wire, vias included.
set layer_rc [dict create \
    met1 {1.667 0.1442} \
    met2 {1.629 0.1594} \
    met3 {0.182 0.1935} \
    met4 {0.193 0.1643}]
set via_layers {mcon via via2 via3}
set via_ohm    6.64
set signal_rc  {2.281 0.1887}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
set extraction_rules [dict create \
    slow    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
    typical $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre \
    fast    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]

# ---------------------------------------------------------------------------
# Routing and fill
# ---------------------------------------------------------------------------
# Set just before global routing. Placement must not see them: the placer
# would inflate the cells and overflow.
set layer_adjustments  {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set diode_cell         sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_margin     30
set fill_masters {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

