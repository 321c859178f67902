# ---------------------------------------------------------------------------
# 11_drt.tcl  --  fill and detailed routing
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
source $flow_dir/clock_trunk.tcl
set_thread_count $stage_threads
open_checkpoint 10_grt
set_routing_layers -signal $signal_layers -clock $clock_layers

# The trunk's long guides below met3 move up first (see clock_trunk.tcl).
proc route_in_detail {} {
    stage_log "[clock_trunk::lift_guides [split $::clock_layers -]] trunk guides moved to $::clock_layers"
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
save_checkpoint 11_drt

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# A rerouted net can break an antenna rule again, so each repair is routed
# and checked anew. The global router's maze stage fails with a heap
# underflow (GRT-0183) next to the trunk's wide nets, so their rule is taken
# off while diodes go in, and given back before the detailed router runs.
set antenna_rounds 0
while 1 {
    set antennas [check_antennas -report_file $report_dir/11_drt.antenna.rpt]
    if {$antennas == 0 || $antenna_rounds == 3} break
    set trunk_nets [clock_trunk::nets]
    foreach net $trunk_nets { $net setNonDefaultRule NULL }
    remove_fillers
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
    clock_trunk::apply_rule
    filler_placement $fill_masters
    global_connect
    set violations [route_in_detail]
    incr antenna_rounds
    stage_log "antenna round $antenna_rounds: $antennas nets before, $violations routing violations after"
    save_checkpoint 11_drt
}

# ---------------------------------------------------------------------------
# Report and save
# ---------------------------------------------------------------------------
set report [open $report_dir/11_drt.txt w]
puts $report "Detailed route"
puts $report [format "  %-34s %12d" "router violations" $violations]
puts $report [format "  %-34s %12d" "nets failing the antenna rule" $antennas]
puts $report [format "  %-34s %12d" "antenna repair rounds" $antenna_rounds]
puts $report [format "  %-34s %12d" "fill and decap cells" [fill_count]]
close $report
tee -file $report_dir/11_drt.txt -append -quiet {report_wire_length -detailed_route -summary}

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/11_drt.png
save_checkpoint 11_drt
