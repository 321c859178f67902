# ---------------------------------------------------------------------------
# 11_drt.tcl  --  fill and detailed routing
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
source $flow_dir/clock_trunk.tcl
source $flow_dir/reset_tree.tcl
source $flow_dir/sram_drivers.tcl
source $flow_dir/trunk_wire.tcl
source $flow_dir/antenna_pins.tcl
set_thread_count $stage_threads
open_checkpoint 10_grt
set_routing_layers -signal $signal_layers -clock $clock_layers

# ---------------------------------------------------------------------------
# Repair after the antenna diodes
# ---------------------------------------------------------------------------
# 10_grt's diodes come after its repair, and the nets that needed them are
# the long ones (run 011: 84 slew misses by the estimates after the diodes,
# 216 once routed and extracted, 124 of them at diode pins). The estimate
# refuses the antenna routes in the session that made them (EST-0104), so
# the repair runs here, in a new session on the saved routes, so that the
# ECO after detailed routing rarely has a round to run.
define_corner_scenes $repair_roles
reset_tree::define_shift_scenes $repair_roles
set_estimate_rc
trunk_wire::set_loads $repair_roles
set ::clock_tree_built 1
read_corner_constraints func $repair_roles
set_dont_use [get_lib_cells [lmap pattern $repair_dont_use { string cat */ $pattern }]]
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
estimate_parasitics -global_routing
proc repair_figures {} {
    return [format "setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses" [worst_slack -max] [worst_slack -min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set repair_before [repair_figures]
stage_log "with the diodes: $repair_before"
# The slew margin is wider than the other stages' 10%, since a net that
# the estimate put just inside it came out up to 12% over the limit once
# routed and extracted (run 011: 38 pins between 1.00 and 1.12 ns).
set preroute_slew_margin 30
global_route -start_incremental
repair_design -slew_margin $preroute_slew_margin -cap_margin $repair_margin
# This repair adds buffers at SRAM pins too, and they get the same strong
# drive as in 10_grt: in run 012's first 11_drt the one pin over its limit
# by the flow's extraction was an SRAM address pin at 0.309 ns against
# 0.25, behind a buf_2 that this repair had put 86 um from the macro, and
# the ECO ran two rounds of detailed routing for it.
set sram_drivers [strengthen_sram_drivers]
stage_log "[llength $sram_drivers] buffers at SRAM address and mask pins made buf_4"
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
reset_tree::repair 11_drt
foreach buffer $sram_drivers { $buffer setDoNotTouch 0 }
detailed_placement
global_route -end_incremental -allow_congestion -congestion_iterations 50
clock_trunk::fix
estimate_parasitics -global_routing
set repair_after [repair_figures]
stage_log "after repair: $repair_after"

# The trunk stays held through every detailed route, and each saved
# database holds it released.
proc route_in_detail {} {
    detailed_route -output_drc $::report_dir/11_drt.drc.rpt -drc_report_iter_step 10 -verbose 1
    return [drt::detailed_route_num_drvs]
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Decap and fill cells go in before detailed routing, so that the router
# sees them. Added after it, a decap cell can end too close to a wire.
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supplies
stage_log "[fill_count] fill and decap cells"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
set violations [route_in_detail]
stage_log "detailed route: $violations violations"
proc save_released {} {
    trunk_wire::release
    save_checkpoint 11_drt
    trunk_wire::hold
}
save_released

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# A rerouted net can break an antenna rule again, so each repair is routed
# and checked anew.
set antenna_rounds 0
while 1 {
    set antennas [check_antennas -report_file $report_dir/11_drt.antenna.rpt]
    if {$antennas == 0 || $antenna_rounds == 3} break
    remove_fillers
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
    filler_placement $fill_masters
    global_connect
    set violations [route_in_detail]
    incr antenna_rounds
    stage_log "antenna round $antenna_rounds: $antennas nets before, $violations routing violations after"
    save_released
}

# Pins that the rounds above leave over the ratio get diodes of their own
# (antenna_pins.tcl).
set pin_rounds 0
while {$antennas && $pin_rounds < 2} {
    check_antennas -report_violating_nets -report_file $report_dir/11_drt.antenna.rpt
    set pins [antenna_pins $report_dir/11_drt.antenna.rpt]
    if {![llength $pins]} { error "11_drt: $antennas nets fail the antenna rule, and the report names no pin" }
    remove_fillers
    add_pin_diodes $pins $diode_cell
    filler_placement $fill_masters
    global_connect
    set violations [route_in_detail]
    incr pin_rounds
    set antennas [check_antennas -report_file $report_dir/11_drt.antenna.rpt]
    stage_log "antenna pin round $pin_rounds: [llength $pins] pins given a diode, $violations routing violations, $antennas nets left"
    save_released
}

# ---------------------------------------------------------------------------
# Report and save
# ---------------------------------------------------------------------------
trunk_wire::release
set trunk_antennas 0
foreach net [trunk_wire::nets] { incr trunk_antennas [check_antennas -net [$net getName]] }
set report [open $report_dir/11_drt.txt w]
puts $report "Repair on the antenna routes, by global-route estimates"
puts $report "  before  $repair_before"
puts $report "  after   $repair_after"
puts $report "\nDetailed route"
puts $report [format "  %-34s %12d" "router violations" $violations]
puts $report [format "  %-34s %12d" "nets failing the antenna rule" $antennas]
puts $report [format "  %-34s %12d" "trunk nets failing it, released" $trunk_antennas]
puts $report [format "  %-34s %12d" "antenna repair rounds" $antenna_rounds]
puts $report [format "  %-34s %12d" "rounds of diodes at pins" $pin_rounds]
puts $report [format "  %-34s %12d" "fill and decap cells" [fill_count]]
close $report
tee -file $report_dir/11_drt.txt -append -quiet {report_wire_length -detailed_route -summary}

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/11_drt.png
save_checkpoint 11_drt
