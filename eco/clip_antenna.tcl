# ---------------------------------------------------------------------------
# clip_antenna.tcl  --  antenna rounds after an ECO's detailed route
# ---------------------------------------------------------------------------
# Pins over the antenna ratio get a diode of their own beside their cell,
# as in the release's route (plan section 8.1), and their nets are routed
# again, for at most antenna_iterations rounds. Only the fill near the pins
# comes out, since after a detailed route each removed cell costs the
# router a long update. Returns {nets left, rounds, diodes}.
source $::flow_dir/antenna_pins.tcl

proc clip_antenna_rounds {stage} {
    set block [ord::get_db_block]
    set report $::report_dir/$stage.antenna.rpt
    set rounds 0
    set diodes_added 0
    while 1 {
        set antennas [check_antennas -report_violating_nets -report_file $report]
        if {$antennas == 0 || $rounds == $::antenna_iterations} break
        set pins [antenna_pins $report]
        if {![llength $pins]} { error "$stage: $antennas nets fail the antenna rule, and the report names no pin" }
        set cleared [clear_fill_near $pins 10.0]
        set before [dict create]
        foreach inst [$block getInsts] {
            if {[string match antenna_pin_* [$inst getName]]} { dict set before [$inst getName] 1 }
        }
        set diodes [add_pin_diodes $pins $::diode_cell]
        set new_diodes {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[string match antenna_pin_* $name] && ![dict exists $before $name]} { lappend new_diodes $inst }
        }
        clear_fill_under $new_diodes
        restore_fill $cleared
        detailed_route -output_drc $::report_dir/$stage.drc.rpt -verbose 1
        incr rounds
        incr diodes_added $diodes
        stage_log "$stage antenna round $rounds: $antennas nets before, $diodes diodes, [drt::detailed_route_num_drvs] routing violations after"
    }
    return [list $antennas $rounds $diodes_added]
}
