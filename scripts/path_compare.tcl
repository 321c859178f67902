# ---------------------------------------------------------------------------
# path_compare.tcl  --  worst setup paths with their clock latencies
# ---------------------------------------------------------------------------
# COMPARE_DB       database to time
# COMPARE_SPEF     slow-corner SPEF to read; without it, global-route
#                  estimates, and the trunk's wire loads where it is held
# COMPARE_ENDPOINTS file of endpoints to report; without it, the 20 worst
#                  setup endpoints at the slow corner in func, which are
#                  written to COMPARE_OUT.endpoints
# COMPARE_OUT      report file
source [file join [file dirname [file normalize [info script]]] .. flow session.tcl]
source $flow_dir/clock_trunk.tcl
source $flow_dir/trunk_wire.tcl

foreach name {COMPARE_DB COMPARE_OUT} {
    if {![info exists ::env($name)]} { error "path_compare: $name is not set" }
}
set out_file $::env(COMPARE_OUT)
read_timing_views
read_db $::env(COMPARE_DB)
define_corner_scenes $repair_roles
set_estimate_rc
if {[info exists ::env(COMPARE_SPEF)]} {
    read_spef -corner slow $::env(COMPARE_SPEF)
    set source "SPEF $::env(COMPARE_SPEF)"
} else {
    estimate_parasitics -global_routing
    set source "global-route estimates"
    set held [llength [lmap net [clock_trunk::nets] { if {![$net isSpecial]} continue; set net }]]
    if {$held} {
        trunk_wire::set_loads $repair_roles
        append source ", trunk held with its wire loads"
    }
}
set ::clock_tree_built 1
read_corner_constraints func $repair_roles
use_scene slow

# Endpoints
if {[info exists ::env(COMPARE_ENDPOINTS)]} {
    set channel [open $::env(COMPARE_ENDPOINTS) r]
    set endpoints [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] ""]
    close $channel
} else {
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -endpoint_path_count 1 -group_path_count 20 -sort_by_slack] {
        lappend ends [list [$path_end slack] [get_full_name [$path_end pin]]]
    }
    set endpoints [lmap entry [lrange [lsort -real -index 0 $ends] 0 19] { lindex $entry 1 }]
    set channel [open $out_file.endpoints w]
    puts $channel [join $endpoints "\n"]
    close $channel
}

# One path per endpoint, read from the report: the clock latency is the
# time at the register's clock pin less the clock edge.
proc path_figures {endpoint} {
    set object [get_pins -quiet $endpoint]
    if {![llength $object]} { set object [get_ports $endpoint] }
    sta::redirect_string_begin
    report_checks -scenes [sta::find_scene slow] -to $object -path_delay max -format full_clock -digits 3
    set text [sta::redirect_string_end]
    if {![regexp -line {^Startpoint: (\S+)} $text -> startpoint]} { error "path_compare: no startpoint for $endpoint" }
    if {![regexp -line {^\s*([-0-9.]+)\s+data arrival time} $text -> arrival]} { error "path_compare: no arrival for $endpoint" }
    if {![regexp -line {^\s*([-0-9.]+)\s+slack} $text -> slack]} { error "path_compare: no slack for $endpoint" }
    set split [string first "data arrival time" $text]
    set halves [list [string range $text 0 $split] [string range $text $split end]]
    set end_inst [regsub {/[^/]+$} $endpoint {}]
    set figures {}
    foreach half $halves inst [list $startpoint $end_inst] {
        if {![regexp -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $half -> edge]} {
            error "path_compare: no clock edge in the path to $endpoint"
        }
        set pattern [format {^\s*[-0-9.]+\s+([-0-9.]+) [v^] %s/} [string map {. \\. [ \\[ ] \\]} $inst]]
        if {[regexp -line $pattern $half -> time]} {
            lappend figures [expr {$time - $edge}]
        } else {
            lappend figures 0.0
        }
    }
    lassign $figures launch capture
    regexp -line {^\s*[-0-9.]+\s+([-0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} [lindex $halves 0] -> launch_edge
    set data [expr {$arrival - $launch_edge - $launch}]
    return [list $startpoint $slack $launch $capture [expr {$capture - $launch}] $data]
}

set channel [open $out_file w]
puts $channel "Worst setup paths at $corner_slow (func), $::env(COMPARE_DB), $source (ns)"
puts $channel [format "%-52s %8s %8s %8s %8s %8s  %s" endpoint slack launch capture skew data startpoint]
foreach endpoint $endpoints {
    lassign [path_figures $endpoint] startpoint slack launch capture skew data
    puts $channel [format "%-52s %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $endpoint $slack $launch $capture $skew $data $startpoint]
}
close $channel
puts [exec cat $out_file]
