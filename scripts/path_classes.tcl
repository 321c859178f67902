# ---------------------------------------------------------------------------
# path_classes.tcl  --  worst setup slack by path class
# ---------------------------------------------------------------------------
# Usage: openroad -no_init -exit scripts/path_classes.tcl  (FLOW_DB=NAME, a
# checkpoint name such as 7_dplace, default 7_dplace)
source [file join [file dirname [info script]] .. flow session.tcl]
set checkpoint 7_dplace
if {[info exists ::env(FLOW_DB)]} { set checkpoint $::env(FLOW_DB) }
open_checkpoint $checkpoint
read_constraints func
set_estimate_rc
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
# Each class names its endpoints (or start points) by register name. A class
# that matches no pin is an error, so a renamed register cannot hide a path.
set classes {
    sram_read_data   -from {*u_sram/dout*}
    update_loop      -to   {*u_update.gradient*/D}
    accum_rmw        -to   {*u_accum.wdata_4*/D}
    correct_mults    -to   {*u_correct.stage*/D}
    farrow_mult      -to   {*u_farrow.*/D}
    update_mult      -to   {*u_update.*/D}
    apb_crossing     -to   {u_bridge.u_req_sync.sync_first*/D u_bridge.u_ack_sync.sync_first*/D}
    west_inputs      -from {adc_* ref_*}
    east_outputs     -to   {out_*}
}

puts [format "%-18s %10s  %s" class "slack (ns)" "worst endpoint"]
foreach {name direction patterns} $classes {
    set objects {}
    foreach pattern $patterns {
        set found [get_pins -quiet $pattern]
        if {![llength $found]} { set found [get_ports -quiet $pattern] }
        if {![llength $found]} { error "class $name: $pattern matches nothing" }
        lappend objects {*}$found
    }
    set paths [find_timing_paths $direction $objects -path_delay max -group_path_count 1]
    if {![llength $paths]} { error "class $name: no timed path" }
    set path [lindex $paths 0]
    puts [format "%-18s %10.3f  %s" $name [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}

# ---------------------------------------------------------------------------
# Worst path overall
# ---------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -format end
