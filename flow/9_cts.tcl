# ---------------------------------------------------------------------------
# 9_cts.tcl  --  clk trunk, leaf clusters and repair after the tree
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
source $flow_dir/clock_trunk.tcl
set_thread_count $stage_threads

set cts_from 7_dplace
if {[info exists ::env(CTS_FROM)]} { set cts_from $::env(CTS_FROM) }
open_checkpoint $cts_from
define_corner_scenes $repair_roles
set_estimate_rc
estimate_parasitics -placement
read_corner_constraints func $repair_roles
set_dont_use [get_lib_cells [lmap pattern $repair_dont_use { string cat */ $pattern }]]
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
set trunk_nets [clock_trunk::build]
stage_log "trunk: [llength [clock_trunk::buffers]] buffers, [llength $trunk_nets] nets, [llength [clock_trunk::taps]] taps"
detailed_placement
clock_trunk::fix

# ---------------------------------------------------------------------------
# Leaf clusters
# ---------------------------------------------------------------------------
# Only the listed nets get a tree, so the trunk above the taps is left as
# built. The trunk takes its own rule below, not the tree builder's. With
# two corners loaded the tree builder picks a dummy load that has no
# layout (CTS-0118), so it adds none.
set pclk_net [[$block findBTerm pclk] getNet]
set leaf_roots [lmap net [concat [clock_trunk::register_tap_nets] $pclk_net] { $net getName }]
clock_tree_synthesis -clk_nets $leaf_roots -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -apply_ndr none -dont_use_dummy_load
detailed_placement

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

grade::define_trunk_rule
clock_trunk::apply_rule
# Cells marked do-not-touch are skipped by global_connect, so the trunk's
# supplies are joined first.
global_connect
clock_trunk::protect

# ---------------------------------------------------------------------------
# Repair at the slow and fast corners
# ---------------------------------------------------------------------------
# The port budgets follow the tree, so the constraints are read again.
set ::clock_tree_built 1
read_corner_constraints func $repair_roles
estimate_parasitics -placement
stage_log [format "after the tree: setup %.3f ns, hold %.3f ns" [worst_slack -max] [worst_slack -min]]

repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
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
