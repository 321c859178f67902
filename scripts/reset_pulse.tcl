# ---------------------------------------------------------------------------
# reset_pulse.tcl  --  shortest rst_n pulse against reset pin pulse widths
# ---------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] .. flow session.tcl]

# The shortest rst_n low time that the block is built for, and the clk
# period, the shortest low time of the clk synchronizer's output
set reset_low_min_ns 2.0
set clock_period_ns  13.333

set database $build_dir/final.odb
if {[info exists ::env(PULSE_DB)]} { set database $::env(PULSE_DB) }

proc fail {message} {
    puts "RESET PULSE FAIL: $message"
    exit 1
}

proc ns {value} { return [format %.3f $value] }

# ---------------------------------------------------------------------------
# Minimum pulse width of a reset pin from the slow Liberty
# ---------------------------------------------------------------------------
# The low pulse on RESET_B is the fall_constraint of its min_pulse_width
# group, indexed by the pin's transition. Aging is not in the table, so the
# slow corner's late cell derate is applied to it.
proc pulse_table {text master} {
    set start [string first "cell (\"$master\")" $text]
    if {$start < 0} { fail "no cell $master in the slow Liberty" }
    set end [string first "\n    cell (" $text [expr {$start + 1}]]
    if {$end < 0} { set end [string length $text] }
    set cell [string range $text $start $end]
    set pin [string first "pin (\"RESET_B\")" $cell]
    if {$pin < 0} { fail "$master has no RESET_B" }
    set group [string first {timing_type : "min_pulse_width"} $cell $pin]
    if {$group < 0} { fail "$master RESET_B has no min_pulse_width" }
    set table [string last "fall_constraint" $cell $group]
    if {$table < $pin} { fail "$master RESET_B has no low pulse table" }
    set body [string range $cell $table $group]
    if {![regexp {index_1\("([^"]+)"\).*values\("([^"]+)"\)} $body -> index values]} {
        fail "cannot read the pulse table of $master RESET_B"
    }
    set slews [lmap value [split $index ,] { string trim $value }]
    set widths [lmap value [split $values ,] { string trim $value }]
    if {[llength $slews] != [llength $widths] || [llength $slews] < 2} { fail "pulse table of $master RESET_B is malformed" }
    return [list $slews $widths]
}

# Linear in the transition, and held at the table's ends
proc pulse_width {table slew} {
    lassign $table slews widths
    if {$slew <= [lindex $slews 0]} { return [lindex $widths 0] }
    for {set index 1} {$index < [llength $slews]} {incr index} {
        set high [lindex $slews $index]
        if {$slew <= $high || $index == [llength $slews] - 1} {
            set low [lindex $slews [expr {$index - 1}]]
            set fraction [expr {($slew - $low) / ($high - $low)}]
            set first [lindex $widths [expr {$index - 1}]]
            return [expr {$first + $fraction * ([lindex $widths $index] - $first)}]
        }
    }
}

# ---------------------------------------------------------------------------
# Reset pins
# ---------------------------------------------------------------------------
# Pins reached from a net through buffers and inverters alone. The test
# bypass mux is a stop, since test_mode is low in the functional mode.
proc reset_pins {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
                continue
            }
            if {[[$iterm getMTerm] getName] eq "RESET_B"} { lappend found $iterm }
        }
    }
    return $found
}

# Worst transition at a pin, and how much the pulse shrinks on the way
# there: the asserting fall arriving late against the releasing rise
# arriving early.
proc pin_figures {iterm} {
    set pin [get_pins [$iterm getName]]
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    set fall [get_property $pin arrival_max_fall]
    set rise [get_property $pin arrival_min_rise]
    if {$fall eq "" || $rise eq "" || abs($fall) > 1e6 || abs($rise) > 1e6} { fail "no reset arrival at [$iterm getName]" }
    return [list $slew [expr {max(0.0, $fall - $rise)}]]
}

# ---------------------------------------------------------------------------
# Timing at the slow corner
# ---------------------------------------------------------------------------
if {![file exists $database]} { fail "no database $database" }
read_liberty [corner_lib $corner_slow]
foreach master $sram_masters { read_liberty [sram_lib $master] }
read_db $database
set block [ord::get_db_block]

set routed 0
foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { set routed 1; break } }
if {$routed} {
    define_process_corner -ext_model_index 0 slow
    extract_parasitics -ext_model_file [dict get $extraction_rules slow]
    set spef $report_dir/reset_pulse.spef
    write_spef $spef
    set parasitics "extracted, [file tail [dict get $extraction_rules slow]]"
} else {
    set_estimate_rc
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
set ::clock_tree_built 1
read_sdc_at func $corner_slow
if {$routed} {
    read_spef $spef
    file delete $spef
}

# rst_n has no input delay in the functional mode. One of zero gives its
# edges arrivals at the pins, counted from the pin. The constraints' hold
# false paths leave the releasing edge no early arrival, so they are lifted
# in this session.
set_input_delay 0.0 -clock clk [get_ports rst_n]
sta::unset_path_exceptions -hold -from [get_ports rst_n]
sta::unset_path_exceptions -hold -from [get_clocks clk] -to [get_pins u_bridge.u_sample_reset_pclk.reset_*/RESET_B]

set text [read [set channel [open [corner_lib $corner_slow] r]]]
close $channel
set derate [expr {(1.0 + $grade::ocv) * (1.0 + $grade::aging)}]

# ---------------------------------------------------------------------------
# Pins and their needs
# ---------------------------------------------------------------------------
# rst_n reaches only the clk reset synchronizer. Its output stays low for at
# least one clk period once both of its flops are reset, and that is the
# shortest pulse that reaches the pclk side's synchronizer.
set port_pins [reset_pins [[$block findBTerm rst_n] getNet]]
if {[llength $port_pins] != 2} { fail "rst_n reaches [llength $port_pins] reset pins through buffers, expected the two of u_reset_clk" }
set sample_pins {}
foreach inst [$block getInsts] {
    if {![string match u_bridge.u_sample_reset_pclk.reset_* [$inst getName]]} continue
    set iterm [$inst findITerm RESET_B]
    if {$iterm ne "NULL"} { lappend sample_pins $iterm }
}
if {[llength $sample_pins] != 2} { fail "found [llength $sample_pins] reset pins of u_bridge.u_sample_reset_pclk, expected two" }

set failures {}
set lines {}
set needed 0.0
foreach {group pins available} [list rst_n $port_pins $reset_low_min_ns rst_sync_n $sample_pins $clock_period_ns] {
    foreach iterm $pins {
        set master [[[$iterm getInst] getMaster] getName]
        lassign [pin_figures $iterm] slew shrink
        set width [expr {$derate * [pulse_width [pulse_table $text $master] $slew]}]
        set need [expr {$width + $shrink}]
        if {$group eq "rst_n"} { set needed [expr {max($needed, $need)}] }
        lappend lines [format "  %-10s %-50s %-26s %8s %8s %8s %8s %8s" $group [$iterm getName] $master \
                           [ns $slew] [ns $width] [ns $shrink] [ns $need] [ns $available]]
        if {$need > $available} {
            lappend failures "[$iterm getName] needs a $group low pulse of [ns $need] ns, [ns $available] ns is given"
        }
    }
}

set file [open $report_dir/reset_pulse.txt w]
foreach channel [list stdout $file] {
    puts $channel "Reset pulse width at $corner_slow, $database, parasitics $parasitics"
    puts $channel "Each pin's low pulse from the Liberty at its transition, times the late cell derate [format %.3f $derate],"
    puts $channel "plus the shrink from the asserting edge arriving late and the releasing edge early (ns)"
    puts $channel ""
    puts $channel [format "  %-10s %-50s %-26s %8s %8s %8s %8s %8s" source pin cell slew width shrink need given]
    foreach line $lines { puts $channel $line }
    puts $channel ""
    puts $channel [format "  %-40s %8s" "shortest rst_n low time, stated" [ns $reset_low_min_ns]]
    puts $channel [format "  %-40s %8s" "shortest rst_n low time, needed" [ns $needed]]
    puts $channel [format "  %-40s %8s" "rst_sync_n low time, one clk period" [ns $clock_period_ns]]
    puts $channel ""
    foreach failure $failures { puts $channel "  fails: $failure" }
    puts $channel [expr {[llength $failures] ? "RESET PULSE FAIL" : "RESET PULSE PASS"}]
}
close $file
exit [expr {[llength $failures] ? 1 : 0}]
