# ---------------------------------------------------------------------------
# 9_cts.tcl  --  clock trees and repair after them
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
source $flow_dir/clock_trunk.tcl
source $flow_dir/reset_tree.tcl
set_thread_count $stage_threads

set cts_from 7_dplace
if {[info exists ::env(CTS_FROM)]} { set cts_from $::env(CTS_FROM) }
open_checkpoint $cts_from
define_corner_scenes $repair_roles
reset_tree::define_shift_scenes $repair_roles
set_estimate_rc
estimate_parasitics -placement
read_corner_constraints func $repair_roles
set_dont_use [get_lib_cells [lmap pattern $repair_dont_use { string cat */ $pattern }]]
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Reset trees
# ---------------------------------------------------------------------------
reset_tree::build

# ---------------------------------------------------------------------------
# clk tree
# ---------------------------------------------------------------------------
set trunk_nets [clock_trunk::build]
stage_log "clk tree: [llength [clock_trunk::buffers]] buffers, [llength [clock_trunk::gates]] gates, [llength $trunk_nets] trunk nets, [llength [clock_trunk::taps]] taps"
detailed_placement
clock_trunk::fix
global_connect

# ---------------------------------------------------------------------------
# pclk tree
# ---------------------------------------------------------------------------
# With two corners loaded the tree builder picks a dummy load that has no
# layout (CTS-0118), so it adds none. Its nets down to the last buffer level
# take the trunk rule below, with clk's, and are wired in 9_trunk.
set pclk_net [[$block findBTerm pclk] getNet]
clock_tree_synthesis -clk_nets [$pclk_net getName] -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -apply_ndr none -dont_use_dummy_load

# A port has no diffusion to drain the charge of a long run, so the root
# buffer stands at the pin, as clk's feed inverter does, and drives the run
# to the leaves.
set pclk_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
foreach iterm [$pclk_net getITerms] {
    if {![$iterm isInputSignal]} continue
    clock_trunk::place [$iterm getInst] [expr {([$pclk_box xMin] + [$pclk_box xMax]) / 2}] [$pclk_box yMin]
}
detailed_placement
clock_trunk::fix
stage_log "pclk tree: [llength [clock_trunk::tree_buffers pclk]] buffers, [llength [clock_trunk::tree_trunk pclk]] trunk nets"

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------
foreach role $repair_roles {
    use_scene $role
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
stage_log [format "tap spread before padding %.3f ns" [clock_trunk::tap_spread]]
# A second round takes up what the first one's rounding left.
foreach round {1 2} {
    set added [clock_trunk::pad $pad_step_ns]
    detailed_placement
    clock_trunk::fix
    estimate_parasitics -placement
    stage_log [format "padding round %d: %d buffers, tap spread %.3f ns" $round $added [clock_trunk::tap_spread]]
}

# The resizer skips protected cells in global connections (ODB-0383), so
# the pads are connected before the trunk is protected.
global_connect
grade::define_trunk_rule
clock_trunk::apply_rule
clock_trunk::protect

# ---------------------------------------------------------------------------
# Repair at the slow and fast corners
# ---------------------------------------------------------------------------
# The port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_corner_constraints func $repair_roles
estimate_parasitics -placement
stage_log [format "after the tree: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

# The enable nets of the gate clones are new and long.
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
reset_tree::repair 9_cts -legalize
detailed_placement
optimize_mirroring
clock_trunk::fix
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Report and save
# ---------------------------------------------------------------------------
write_stage_report 9_cts
write_corner_report 9_cts $repair_roles

set arrivals [clock_trunk::tap_arrivals]
set report [open $report_dir/9_cts.txt a]
puts $report "\nClock tree at $corner_slow, placement parasitics (ns)"
puts $report [format "  %-34s %12d" "trunk buffers" [llength [clock_trunk::buffers]]]
puts $report [format "  %-34s %12d" "taps" [dict size $arrivals]]
puts $report [format "  %-34s %12.3f" "earliest clock pin" [tcl::mathfunc::min {*}[lmap {tap values} $arrivals { lindex $values 1 }]]]
puts $report [format "  %-34s %12.3f" "latest clock pin" [tcl::mathfunc::max {*}[lmap {tap values} $arrivals { lindex $values 2 }]]]
puts $report [format "  %-34s %12.3f" "spread of tap means" [clock_trunk::tap_spread]]
close $report

save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $report_dir/9_cts.png
save_checkpoint 9_cts
