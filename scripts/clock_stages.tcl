# ---------------------------------------------------------------------------
# clock_stages.tcl  --  clk stage delays at the slow corner
# ---------------------------------------------------------------------------
# STAGES_DB    database to time
# STAGES_SPEF  its slow-corner SPEF
source [file join [file dirname [file normalize [info script]]] .. flow session.tcl]
source $flow_dir/clock_trunk.tcl

proc fail {message} {
    puts "STAGES FAIL: $message"
    exit 1
}

foreach name {STAGES_DB STAGES_SPEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} { fail "$name is not set or not a file" }
}
read_timing_views
read_db $::env(STAGES_DB)
define_corner_scenes slow
set_estimate_rc
read_spef -corner slow $::env(STAGES_SPEF)
set ::clock_tree_built 1
read_corner_constraints func slow
use_scene slow

# The edge that leaves the port rising, whatever the inversions since
set half_period [expr {[get_property [get_clocks $clock_port] period] / 2.0}]
proc arrival {iterm} {
    set pin [get_pins [$iterm getName]]
    set times [lmap edge {arrival_max_rise arrival_max_fall} { get_property $pin $edge }]
    set early [lmap time $times { if {$time eq "" || $time >= $::half_period} continue; set time }]
    if {![llength $early]} { fail "no arrival at [$iterm getName]" }
    return [tcl::mathfunc::min {*}$early]
}

proc output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    fail "[$inst getName] has no output"
}

# Output pin that drives the clock input of a cell
proc driver_of {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} { return $driver }
    }
    return NULL
}

proc driver_inst {inst} {
    set driver [driver_of $inst]
    if {$driver eq "NULL"} { fail "no clock driver of [$inst getName]" }
    return [$driver getInst]
}

# Stage delays, each from the output that feeds the part to the part's
# last output
set block [ord::get_db_block]
set parts [dict create]
proc note {part value} { dict lappend ::parts $part $value }

set root [$block findInst clock_trunk_root]
if {$root eq "NULL"} { fail "no clock_trunk_root" }
set root_time [arrival [output $root]]
note "port to root" $root_time
foreach inst [clock_trunk::buffers] {
    set name [$inst getName]
    if {[regexp {^clock_trunk_h[0-9]+_[0-9]+$} $name]} {
        set next [output $inst]
        set below 0
        foreach iterm [[$next getNet] getITerms] {
            if {$iterm ne $next && [string match clock_trunk_h* [[$iterm getInst] getName]]} { set below 1 }
        }
        if {!$below} { note "H-tree" [expr {[arrival $next] - $root_time}] }
    } elseif {[regexp {^clock_trunk_leaf_} $name]} {
        set node [driver_inst $inst]
        set tree [driver_of $node]
        note "node and leaf" [expr {[arrival [output $inst]] - [arrival $tree]}]
    } elseif {[regexp {_tap_[0-9]+$} $name]} {
        note "tap" [expr {[arrival [output $inst]] - [arrival [driver_of $inst]]}]
    } elseif {[regexp {_tap_[0-9]+_pad_[0-9]+$} $name]} {
        note "tap pad" [expr {[arrival [output $inst]] - [arrival [driver_of $inst]]}]
    }
}
foreach gate [clock_trunk::gates] {
    note "clock gate" [expr {[arrival [$gate findITerm GCLK]] - [arrival [driver_of $gate]]}]
}
set pins {}
foreach tap [clock_trunk::taps] {
    foreach iterm [clock_trunk::leaves $tap] { lappend pins [arrival $iterm] }
}
if {![llength $pins]} { fail "no clock pin below the taps" }
dict set parts "every clock pin" $pins

set lines [list "Stage delays of $clock_port at $corner_slow, $::env(STAGES_DB), $::env(STAGES_SPEF) (ns)" \
    [format "  %-18s %8s %8s %8s" part count min max]]
foreach part {"port to root" "H-tree" "node and leaf" "clock gate" "tap" "tap pad" "every clock pin"} {
    if {![dict exists $parts $part]} { fail "no $part found" }
    set values [dict get $parts $part]
    lappend lines [format "  %-18s %8d %8.3f %8.3f" $part [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
lappend lines "STAGES DONE"
set channel [open $report_dir/clock_stages.txt w]
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel
