# ---------------------------------------------------------------------------
# handoff_facts.tcl  --  clock arrivals and slack of one mode and corner
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
if {[info exists ::env(HANDOFF_THREADS)]} { set_thread_count $::env(HANDOFF_THREADS) }
set database    $::env(HANDOFF_DB)
set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(HANDOFF_MODE)
set corner      $::env(HANDOFF_CORNER)

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------
read_liberty [corner_lib $corner]
foreach master $sram_masters { read_liberty [sram_lib $master] }
read_db $database
puts "handoff: reading the hand-off views"
read_spef $handoff_dir/spef/$design_top.$corner.spef
puts "handoff: hand-off views read"

# ---------------------------------------------------------------------------
# Constraints as sign-off reads them
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc_at $mode $corner

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------
# The constraints' port budgets count from a register picked at this
# corner. The hand-off constraints name that register for each corner.
set facts [dict create mode $mode corner $corner role [dict get $corner_role $corner]]
foreach clock {clk pclk} {
    set picked [lsearch -all -inline [array names ::clock_arrival::chosen] $clock,*]
    if {[llength $picked] != 1} { error "handoff: $clock has [llength $picked] reference registers, not one" }
    dict set facts $clock reference [string range [lindex $picked 0] [string length $clock,] end]
    dict set facts $clock mean_ns [format %.3f [mean_clock_arrival $clock]]

    sta::redirect_string_begin
    report_clock_latency -clocks $clock -digits 3
    set text [sta::redirect_string_end]
    set rising [lindex [split $text "\n"] 1]
    if {$rising ne "rise -> rise"
        || ![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $text -> low high]
        || ![regexp -line {^\s+([-0-9.]+)\s+skew$} $text -> skew]} {
        error "handoff: no rise latency for $clock in\n$text"
    }
    dict set facts $clock min_ns $low
    dict set facts $clock max_ns $high
    dict set facts $clock skew_ns $skew
}
# ---------------------------------------------------------------------------
# Timed ports
# ---------------------------------------------------------------------------
# The timing model must have an arc at each side where a port has a path,
# and the hand-off constraints must give each port the same slack.
set slacks [dict create]
foreach side {max min} {
    set timed {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name in {clk pclk} || [get_property $port direction] ni {input output}} continue
        set key [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        if {![llength [find_timing_paths $key $port -path_delay $side]]} continue
        lappend timed $name
        dict set slacks $name $side [format %.3f [get_property $port slack_$side]]
    }
    dict set facts timed_$side [lsort -dictionary $timed]
}
dict set facts port_slacks $slacks

dict set facts setup_ns [format %.3f [worst_slack -max]]
dict set facts hold_ns  [format %.3f [worst_slack -min]]

set file [open $handoff_dir/work/$mode.$corner.facts w]
puts $file $facts
close $file
stage_log "$mode $corner: [dict remove $facts timed_max timed_min port_slacks]"
