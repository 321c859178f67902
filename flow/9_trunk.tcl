# ---------------------------------------------------------------------------
# 9_trunk.tcl  --  the clk trunk wired by script and held for routing
# ---------------------------------------------------------------------------
# Wires every trunk net on met3 and met4 with a via stack on each pin
# (trunk_wire.tcl, trunk_route.py), checks the released wire's antennas,
# compares the clock arrivals of the scripted wire with the placement
# estimate that 9_cts padded the taps against, and saves the trunk held.
source [file join [file dirname [info script]] session.tcl]
source $flow_dir/clock_trunk.tcl
source $flow_dir/reset_tree.tcl
source $flow_dir/trunk_wire.tcl
set_thread_count $stage_threads

open_checkpoint 9_cts
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Wire
# ---------------------------------------------------------------------------
set wired [trunk_wire::route $build_dir]
stage_log "$wired trunk nets wired by script"

# Lengths, stacks and vias of the scripted wiring
set lengths [dict create met3 0 met4 0]
set stacks 0
set up_vias 0
foreach net [trunk_wire::nets] {
    foreach record [trunk_wire::wiring $net] {
        switch -- [lindex $record 0] {
            seg {
                lassign $record kind layer x0 y0 x1 y1
                dict incr lengths $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            stack { incr stacks }
            via3 { incr up_vias }
        }
    }
}

# ---------------------------------------------------------------------------
# Antennas of the released wire
# ---------------------------------------------------------------------------
# A load's met3 can reach far before the wire climbs to met4 and meets the
# driver, so the released trunk is checked here, before any signal route.
trunk_wire::release
set antenna_nets [check_antennas -report_file $report_dir/9_trunk.antenna.rpt]
if {$antenna_nets} { error "trunk: $antenna_nets trunk nets fail the antenna rule, see $report_dir/9_trunk.antenna.rpt" }

# ---------------------------------------------------------------------------
# Clock arrivals: placement estimate against the scripted wire
# ---------------------------------------------------------------------------
define_corner_scenes $repair_roles
set_estimate_rc
estimate_parasitics -placement
set ::clock_tree_built 1
read_corner_constraints func $repair_roles
foreach role $repair_roles {
    use_scene $role
    set_propagated_clock [all_clocks]
}
use_scene slow
proc arrival_figures {} {
    set arrivals [clock_trunk::tap_arrivals]
    set early [tcl::mathfunc::min {*}[lmap {tap values} $arrivals { lindex $values 1 }]]
    set late [tcl::mathfunc::max {*}[lmap {tap values} $arrivals { lindex $values 2 }]]
    return [list $early $late [clock_trunk::tap_spread] [worst_slack -max] [worst_slack -min]]
}
set estimated [arrival_figures]
trunk_wire::hold
trunk_wire::set_loads $repair_roles
estimate_parasitics -placement
set scripted [arrival_figures]
stage_log [format "slow corner, placement estimate: clock pins %.3f to %.3f ns, tap spread %.3f ns, setup %.3f ns, hold %.3f ns" {*}$estimated]
stage_log [format "slow corner, scripted trunk:     clock pins %.3f to %.3f ns, tap spread %.3f ns, setup %.3f ns, hold %.3f ns" {*}$scripted]

# ---------------------------------------------------------------------------
# Report and save
# ---------------------------------------------------------------------------
set report [open $report_dir/9_trunk.txt w]
puts $report "Trunk wired by script"
puts $report [format "  %-40s %12d" "trunk nets" $wired]
puts $report [format "  %-40s %12.1f" "met3 at the rule's width, um" [ord::dbu_to_microns [dict get $lengths met3]]]
puts $report [format "  %-40s %12.1f" "met4 at the rule's width, um" [ord::dbu_to_microns [dict get $lengths met4]]]
puts $report [format "  %-40s %12d" "pin via stacks" $stacks]
puts $report [format "  %-40s %12d" "met3 to met4 vias" $up_vias]
puts $report [format "  %-40s %12d" "trunk nets failing the antenna rule" $antenna_nets]
puts $report "\nSlow corner, placement estimates for other nets (ns)"
puts $report [format "  %-28s %10s %10s %10s %10s %10s" trunk "first pin" "last pin" "tap spread" setup hold]
puts $report [format "  %-28s %10.3f %10.3f %10.3f %10.3f %10.3f" "placement estimate" {*}$estimated]
puts $report [format "  %-28s %10.3f %10.3f %10.3f %10.3f %10.3f" "scripted wire" {*}$scripted]
close $report

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $report_dir/9_trunk.png
save_checkpoint 9_trunk
