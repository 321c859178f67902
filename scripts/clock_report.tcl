# ---------------------------------------------------------------------------
# clock_report.tcl  --  clock insertion delay, skew and transition by corner
# ---------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] .. flow session.tcl]

# ---------------------------------------------------------------------------
# Limits and expected derates
# ---------------------------------------------------------------------------
set limit_insertion_ns 3.5
set limit_skew_ns      0.6
set limit_slew_ns      0.5
set report_roles       {slow typical fast}

# Late and early cell derates by corner role, on top of which the SRAMs
# take 0.10 more; nets take 0.05 both ways.
set expected_cell_late  [dict create slow 1.113 typical 1.05 fast 1.05]
set expected_cell_early 0.95
set expected_net        {0.95 1.05}
set expected_sram_extra 0.10

# The three corners run at once, each on this many threads.
set corner_threads 1
if {[info exists ::env(CLOCK_THREADS)]} { set corner_threads $::env(CLOCK_THREADS) }
set_thread_count $corner_threads

set database $build_dir/final.odb
if {[info exists ::env(CLOCK_DB)]} { set database $::env(CLOCK_DB) }
if {[info exists ::env(CLOCK_SDC_DIR)]} { set sdc_dir [file normalize $::env(CLOCK_SDC_DIR)] }

proc fail {message} {
    puts "CLOCK FAIL: $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------
# From the port through buffers, inverters and clock gates. Every other
# load is a clock pin of a register or a macro, except the antenna diodes.
proc is_clock_cell {inst} {
    return [regexp {^sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv|clkdlybuf|dlygate|s?dlclkp)} [[$inst getMaster] getName]]
}

proc clock_network {port} {
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "no net on port $port" }
    set nets [list [$term getNet]]
    set all_nets {}
    set sinks {}
    set bare {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend all_nets $net
        set driver [$net getFirstOutput]
        set driven_by_tree [expr {$driver ne "NULL" && [regexp {^sky130_fd_sc_hd__clk(buf|inv)} [[[$driver getInst] getMaster] getName]]}]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_clock_cell $inst] && [[$iterm getMTerm] getName] in {A CLK}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
                continue
            }
            if {[string match sky130_fd_sc_hd__diode_* [[$inst getMaster] getName]]} continue
            lappend sinks $iterm
            if {!$driven_by_tree} { lappend bare $iterm }
        }
    }
    return [list $all_nets $sinks $bare]
}

# ---------------------------------------------------------------------------
# One corner
# ---------------------------------------------------------------------------
# Run in a session of its own for each corner, as sign-off does, and print
# the figures as RESULT lines for the parent session.
proc measure_corner {role} {
    set corner [role_corner $role]
    read_liberty [corner_lib $corner]
    foreach master $::sram_masters { read_liberty [sram_lib $master] }
    read_db $::database

    set networks [dict create]
    foreach port $::trunk_ports {
        lassign [clock_network $port] nets sinks bare
        if {![llength $sinks]} { error "no clock pin found below $port" }
        if {[llength $bare]} {
            error "no $port tree: [llength $bare] clock pins hang on the port or a gate directly, first [[lindex $bare 0] getName]"
        }
        dict set networks $port [list $nets $sinks]
    }

    set routed 0
    foreach net [lindex [dict get $networks $::clock_port] 0] { if {[$net getWire] ne "NULL"} { set routed 1; break } }
    if {$routed} {
        define_process_corner -ext_model_index 0 $role
        extract_parasitics -ext_model_file [dict get $::extraction_rules $role]
        set spef $::report_dir/clock_$role.spef
        write_spef $spef
        read_spef $spef
        set parasitics "extracted, [file tail [dict get $::extraction_rules $role]]"
    } else {
        set_estimate_rc
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }

    # Derates as the grade sets them while the SDC is read
    set ::derates {}
    trace add execution set_timing_derate enter record_derate
    set ::clock_tree_built 1
    read_sdc_at func $corner
    trace remove execution set_timing_derate enter record_derate
    if {$routed} {
        read_spef $spef
        file delete $spef
    } else {
        estimate_parasitics -placement
    }

    foreach clock [all_clocks] {
        if {![$clock is_propagated]} { error "clock [get_name $clock] is ideal" }
    }

    puts "RESULT corner $corner"
    puts "RESULT parasitics $parasitics"
    foreach entry $::derates { puts "RESULT derate $entry" }
    dict for {port network} $networks {
        lassign $network nets sinks
        measure_clock $port $nets $sinks
    }
}

# Figures of one clock, as RESULT lines headed by its port
proc measure_clock {port nets sinks} {
    set times {}
    foreach iterm $sinks {
        set pin [get_pins [$iterm getName]]
        set time [get_property $pin arrival_max_rise]
        if {$time eq "" || abs($time) > 1e6} { error "no $port arrival at [$iterm getName]" }
        lappend times [list $time [$iterm getName]]
    }
    set times [lsort -real -index 0 $times]
    set total 0.0
    foreach pair $times { set total [expr {$total + [lindex $pair 0]}] }

    set sink_slew 0.0
    set sink_pin ""
    foreach iterm $sinks {
        set pin [get_pins [$iterm getName]]
        foreach property {slew_max_rise slew_max_fall} {
            set slew [get_property $pin $property]
            if {$slew ne "" && $slew > $sink_slew} { set sink_slew $slew; set sink_pin [$iterm getName] }
        }
    }

    set worst_slew 0.0
    set worst_pin ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set pin [get_pins [$iterm getName]]
            foreach property {slew_max_rise slew_max_fall} {
                set slew [get_property $pin $property]
                if {$slew ne "" && $slew > $worst_slew} { set worst_slew $slew; set worst_pin [$iterm getName] }
            }
        }
    }
    set port_slew [tcl::mathfunc::max [get_property [get_ports $port] slew_max_rise] [get_property [get_ports $port] slew_max_fall]]
    if {$port_slew > $worst_slew} { set worst_slew $port_slew; set worst_pin $port }

    puts "RESULT $port pins [llength $times]"
    puts "RESULT $port nets [llength $nets]"
    puts "RESULT $port min [lindex $times 0 0] [lindex $times 0 1]"
    puts "RESULT $port max [lindex $times end 0] [lindex $times end 1]"
    puts "RESULT $port mean [expr {$total / [llength $times]}]"
    puts "RESULT $port slew $worst_slew $worst_pin"
    puts "RESULT $port sink_slew $sink_slew $sink_pin"
}

# set_timing_derate -early|-late -cell_delay|-net_delay value [objects]
proc record_derate {command operation} {
    set words [lrange $command 1 end]
    set side [expr {"-late" in $words ? "late" : "early"}]
    set kind [expr {"-net_delay" in $words ? "net" : "cell"}]
    set values [lsearch -all -inline -regexp $words {^[0-9.]+$}]
    set scope [expr {[llength $words] > 3 ? "sram" : "all"}]
    lappend ::derates [list $kind $side $scope [lindex $values 0]]
}

# ---------------------------------------------------------------------------
# All corners
# ---------------------------------------------------------------------------
proc run_corners {} {
    if {![file exists $::database]} { fail "no database $::database" }
    set script [file normalize [info script]]
    foreach role $::report_roles {
        set log $::report_dir/clock_report_$role.log
        file delete -force $log $log.status
        set command "CLOCK_CORNER=$role CLOCK_DB=[file normalize $::database] CLOCK_SDC_DIR=$::sdc_dir\
                     openroad -no_init -exit -threads $::corner_threads $script > $log 2>&1; echo \$? > $log.status"
        exec sh -c $command &
    }
    # Each corner's session writes its exit status when it ends.
    set waited 0
    while {[llength [lmap role $::report_roles { if {[file exists $::report_dir/clock_report_$role.log.status]} continue; set role }]]} {
        if {$waited > 3 * 3600} { fail "corner sessions still running after three hours" }
        after 5000
        incr waited 5
    }
    set results [dict create]
    foreach role $::report_roles {
        set log $::report_dir/clock_report_$role.log
        set file [open $log.status r]
        set failed [expr {[string trim [read $file]] != 0}]
        close $file
        set file [open $log r]
        set text [read $file]
        close $file
        set found [dict create derate {}]
        foreach line [split $text "\n"] {
            if {[regexp {^RESULT (\S+) (.*)$} $line -> key value]} {
                if {$key eq "derate"} {
                    dict lappend found derate $value
                } elseif {$key in $::trunk_ports} {
                    dict set found $key [lindex $value 0] [lrange $value 1 end]
                } else {
                    dict set found $key $value
                }
            }
        }
        if {[regexp -line {^CLOCK CORNER ERROR: (.*)$} $text -> message]} { fail "$role corner: $message" }
        if {$failed} { fail "$role corner did not finish, log in $log" }
        foreach port $::trunk_ports {
            if {![dict exists $found $port max]} { fail "$role corner gave no figures of $port, log in $log" }
        }
        dict set results $role $found
    }
    return $results
}

proc judge {results} {
    set failures {}
    set lines {}
    set places {}
    lappend lines [format "%-6s %-10s %-14s %8s %8s %8s %8s %8s %8s   %s" clock corner "" min max mean skew slew "at pins" "parasitics"]
    foreach role $::report_roles {
        set found [dict get $results $role]
        foreach port $::trunk_ports {
            set figures [dict get $found $port]
            set minimum [lindex [dict get $figures min] 0]
            set maximum [lindex [dict get $figures max] 0]
            set mean [lindex [dict get $figures mean] 0]
            set skew [expr {$maximum - $minimum}]
            set slew [lindex [dict get $figures slew] 0]
            lappend lines [format "%-6s %-10s %-14s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f   %s" $port $role [dict get $found corner] \
                               $minimum $maximum $mean $skew $slew [lindex [dict get $figures sink_slew] 0] [dict get $found parasitics]]
            lappend places "$port $role: latest [lindex [dict get $figures max] 1], earliest [lindex [dict get $figures min] 1], worst transition [lindex [dict get $figures slew] 1]"
            if {$maximum > $::limit_insertion_ns} { lappend failures "$port $role: insertion delay [format %.3f $maximum] ns at [lindex [dict get $figures max] 1]" }
            if {$skew > $::limit_skew_ns} { lappend failures "$port $role: skew [format %.3f $skew] ns" }
            if {$slew > $::limit_slew_ns} { lappend failures "$port $role: transition [format %.3f $slew] ns at [lindex [dict get $figures slew] 1]" }
        }

        # Derates
        set seen [dict create]
        foreach entry [dict get $found derate] {
            lassign $entry kind side scope value
            dict set seen $kind,$side,$scope $value
        }
        set expected [dict create cell,late,all [dict get $::expected_cell_late $role] cell,early,all $::expected_cell_early \
                          net,early,all [lindex $::expected_net 0] net,late,all [lindex $::expected_net 1]]
        dict set expected cell,late,sram [expr {[dict get $::expected_cell_late $role] + $::expected_sram_extra}]
        dict set expected cell,early,sram [expr {$::expected_cell_early - $::expected_sram_extra}]
        dict for {key value} $expected {
            if {![dict exists $seen $key]} {
                lappend failures "$role: no $key derate set"
            } elseif {abs([dict get $seen $key] - $value) > 0.0005} {
                lappend failures [format "%s: %s derate %.3f, expected %.3f" $role $key [dict get $seen $key] $value]
            }
        }
    }
    return [list $lines $places $failures]
}

# ---------------------------------------------------------------------------
# Entry
# ---------------------------------------------------------------------------
if {[info exists ::env(CLOCK_CORNER)]} {
    if {[catch {measure_corner $::env(CLOCK_CORNER)} message]} {
        puts "CLOCK CORNER ERROR: $message"
        exit 1
    }
    exit 0
}

set results [run_corners]
lassign [judge $results] lines places failures

set file [open $report_dir/clock_report.txt w]
foreach channel [list stdout $file] {
    puts $channel "Clocks [join $trunk_ports {, }], $database"
    puts $channel "Insertion delay from each clock port to every register and macro clock pin, late, rising (ns)"
    puts $channel ""
    foreach line $lines { puts $channel "  $line" }
    puts $channel ""
    puts $channel "  Transition is the worst on any clock net, and at pins the worst at a register or macro clock pin."
    foreach line $places { puts $channel "  $line" }
    puts $channel ""
    puts $channel [format "  %-34s %8.3f" "insertion delay limit" $limit_insertion_ns]
    puts $channel [format "  %-34s %8.3f" "skew limit" $limit_skew_ns]
    puts $channel [format "  %-34s %8.3f" "transition limit" $limit_slew_ns]
    foreach port $trunk_ports {
        puts $channel [format "  %-34s %8s" "$port clock pins" [lindex [dict get $results slow $port pins] 0]]
        puts $channel [format "  %-34s %8s" "$port clock nets" [lindex [dict get $results slow $port nets] 0]]
    }
    puts $channel ""
    foreach failure $failures { puts $channel "  fails: $failure" }
    puts $channel [expr {[llength $failures] ? "CLOCK FAIL" : "CLOCK PASS"}]
}
close $file
exit [expr {[llength $failures] ? 1 : 0}]
