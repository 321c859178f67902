# ---------------------------------------------------------------------------
# rc_check.tcl  --  wire estimates against extraction on the worst paths
# ---------------------------------------------------------------------------
# Usage: openroad -no_init -exit scripts/rc_check.tcl
#   RC_STEP=estimate   on RC_DB (default 10_grt): slack and path load with the
#                      technology LEF's RC and with the calibrated RC, both
#                      from global-route estimates
#   RC_STEP=extract    on RC_DB (default 11_drt): the same paths with the
#                      max-calibre extraction, and the comparison table
# Both steps share RC_TABLE (default reports/rc_check.csv in the build).
source [file join [file dirname [info script]] .. flow session.tcl]
set step $::env(RC_STEP)
set table_file $report_dir/rc_check.csv
if {[info exists ::env(RC_TABLE)]} { set table_file $::env(RC_TABLE) }
set path_count 20

proc fail {message} {
    puts "RC CHECK FAIL: $message"
    exit 1
}

# Load of a path: pin and wire capacitance of every net that it crosses,
# at the slow corner.
proc path_load_ff {path_end} {
    set total 0.0
    set seen {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set name [get_full_name $net]
        if {$name in $seen} continue
        lappend seen $name
        set total [expr {$total + 1e15 * [$net capacitance [sta::cmd_scene] max]}]
    }
    return $total
}

# The technology LEF's RC, as the stages used before calibration. A saved
# database keeps the layer RC that its stage set, so it is set again here.
proc set_lef_rc {} {
    set in [open $::tech_lef r]
    set layer ""
    set values [dict create]
    while {[gets $in line] >= 0} {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} { set layer $name }
        if {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} { set layer "" }
        if {$layer ni {met1 met2 met3 met4 mcon via via2 via3}} continue
        foreach {key pattern} {width {^\s*WIDTH\s+([\d.]+)\s*;} rpersq {RESISTANCE RPERSQ\s+([\d.eE+-]+)} cut {^\s*RESISTANCE\s+([\d.]+)\s*;} \
                               area {CPERSQDIST\s+([\d.eE+-]+)} edge {EDGECAPACITANCE\s+([\d.eE+-]+)}} {
            if {[regexp $pattern $line -> value]} { dict set values $layer $key $value }
        }
    }
    close $in
    foreach layer {met1 met2 met3 met4} {
        if {![dict exists $values $layer edge]} { fail "no RC for $layer in $::tech_lef" }
        set width [dict get $values $layer width]
        set_layer_rc -layer $layer -resistance [expr {[dict get $values $layer rpersq] / $width / 1000.0}] \
            -capacitance [expr {[dict get $values $layer area] * $width + 2.0 * [dict get $values $layer edge]}]
    }
    foreach via {mcon via via2 via3} {
        if {![dict exists $values $via cut]} { fail "no cut resistance for $via in $::tech_lef" }
        set_layer_rc -via $via -resistance [expr {[dict get $values $via cut] / 1000.0}]
    }
    set_wire_rc -signal -layer met2
}

proc path_figures {endpoints} {
    set rows {}
    foreach endpoint $endpoints {
        set paths [find_timing_paths -path_delay max -to [get_pins $endpoint] -group_path_count 1]
        if {![llength $paths]} { fail "no path to $endpoint" }
        set path [lindex $paths 0]
        set points [get_property $path points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        lappend rows [list [get_property $path slack] $delay [path_load_ff $path]]
    }
    return $rows
}

proc worst_endpoints {count} {
    set ranked {}
    foreach path [find_timing_paths -path_delay max -group_path_count [expr {4 * $count}] -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        lappend ranked [list [get_property $path slack] [get_full_name $pin]]
    }
    return [lmap item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] { lindex $item 1 }]
}

# ---------------------------------------------------------------------------
# Estimates at global route
# ---------------------------------------------------------------------------
if {$step eq "estimate"} {
    set database 10_grt
    if {[info exists ::env(RC_DB)]} { set database $::env(RC_DB) }
    open_checkpoint $database
    set ::clock_tree_built 1
    read_constraints func

    set_lef_rc
    estimate_parasitics -global_routing
    set endpoints [worst_endpoints $path_count]
    if {[llength $endpoints] < $path_count / 2} { fail "only [llength $endpoints] register endpoints found" }
    set lef_rows [path_figures $endpoints]

    set_estimate_rc
    estimate_parasitics -global_routing
    set calibrated_rows [path_figures $endpoints]

    set out [open $table_file w]
    puts $out "endpoint,lef_slack_ns,lef_delay_ns,lef_load_ff,calibrated_slack_ns,calibrated_delay_ns,calibrated_load_ff"
    foreach endpoint $endpoints lef $lef_rows calibrated $calibrated_rows {
        puts $out [join [list $endpoint {*}$lef {*}$calibrated] ,]
    }
    close $out
    puts "rc_check: [llength $endpoints] endpoints written to $table_file"
    exit 0
}

# ---------------------------------------------------------------------------
# Extraction of the routed database
# ---------------------------------------------------------------------------
if {$step ne "extract"} { fail "RC_STEP must be estimate or extract, not $step" }
set database 11_drt
if {[info exists ::env(RC_DB)]} { set database $::env(RC_DB) }
if {![file exists $table_file]} { fail "no table $table_file; run RC_STEP=estimate first" }
open_checkpoint $database
set ::clock_tree_built 1
read_constraints func
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file [dict get $extraction_rules slow]
# The timer sees the extraction only through a SPEF.
set spef $report_dir/rc_check.slow.spef
write_spef $spef
read_spef $spef
file delete $spef

set in [open $table_file r]
gets $in header
set rows {}
while {[gets $in line] >= 0} {
    if {$line eq ""} continue
    set fields [split $line ,]
    if {[llength $fields] != 7} { fail "unparsed line in $table_file: $line" }
    lappend rows $fields
}
close $in
if {![llength $rows]} { fail "no endpoint in $table_file" }
set extracted [path_figures [lmap row $rows { lindex $row 0 }]]

proc error_pct {value reference} {
    if {abs($reference) < 1e-9} { return 0.0 }
    return [expr {100.0 * ($value - $reference) / abs($reference)}]
}

set report [open $report_dir/rc_check.txt w]
foreach channel [list stdout $report] {
    puts $channel "Worst [llength $rows] register paths: global-route estimates against extraction ($database, max calibre, ss, func)"
    puts $channel [format "  %-44s %8s %8s %8s %8s %8s %8s %8s %8s %8s" endpoint "LEF" "cal." "extr." "LEF" "cal." "extr." "LEF" "cal." "extr."]
    puts $channel [format "  %-44s %26s %26s %26s" "" "slack (ns)" "path delay (ns)" "path load (fF)"]
    set errors [dict create lef_delay {} lef_load {} delay {} load {}]
    foreach row $rows figures $extracted {
        lassign $row endpoint lef_slack lef_delay lef_load slack delay load
        lassign $figures extracted_slack extracted_delay extracted_load
        puts $channel [format "  %-44s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.1f %8.1f %8.1f" [string range $endpoint end-43 end] \
            $lef_slack $slack $extracted_slack $lef_delay $delay $extracted_delay $lef_load $load $extracted_load]
        dict lappend errors lef_delay [error_pct $lef_delay $extracted_delay]
        dict lappend errors delay [error_pct $delay $extracted_delay]
        dict lappend errors lef_load [error_pct $lef_load $extracted_load]
        dict lappend errors load [error_pct $load $extracted_load]
    }
    puts $channel ""
    puts $channel [format "  %-44s %10s %10s %10s" "error against extraction (%)" "mean" "worst" "beyond 10"]
    foreach {key label} {lef_delay "path delay, LEF RC" delay "path delay, calibrated RC" lef_load "path load, LEF RC" load "path load, calibrated RC"} {
        set values [dict get $errors $key]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set worst [lindex [lsort -real -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} $values] end]
        set beyond [llength [lsearch -all -inline -not [lmap value $values { expr {abs($value) > 10.0} }] 0]]
        puts $channel [format "  %-44s %10.1f %10.1f %10d" $label $mean $worst $beyond]
    }
}
close $report
