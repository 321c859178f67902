# ---------------------------------------------------------------------------
# session.tcl  --  shared OpenROAD session set-up
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count
file mkdir $report_dir

proc stage_log {text} { puts "flow: $text" }

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
proc read_physical_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::sram_masters { read_lef [sram_lef $master] }
}

proc read_timing_views {} {
    read_liberty [corner_lib $::corner_slow]
    foreach master $::sram_masters { read_liberty [sram_lib $master] }
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Every STA warning while the SDC is read stops the flow, so that a pattern
# which matches nothing can't pass unseen.
proc read_constraints {mode} {
    set ::SIGNOFF_MODE   $mode
    set ::SIGNOFF_CORNER $::corner_slow
    set ::SIGNOFF_ROLE   [dict get $::corner_role $::corner_slow]
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} { error "STA-$id while reading constraints: $message" }
    set failed [catch {read_sdc $::flow_dir/constraints/${::design_top}_$mode.sdc} message]
    rename ::sta::sta_warn {}
    rename ::sta::sta_warn_plain ::sta::sta_warn
    if {$failed} { error $message }
}

# The flow leaves the test pins free, so that the scan enable and the reset
# bypass get their buffer trees. Sign-off's modes hold them constant. Their
# delay is bounded by the shift mode's 10 ns input budget, whichever clock
# the load is on.
proc release_test_pins {} {
    set test_pins [get_ports {scan_en test_mode}]
    unset_case_analysis $test_pins
    set_max_delay 10.0 -from $test_pins
}

proc check_constraints {} {
    if {![check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks]} {
        error "check_setup is not clean"
    }
    stage_log "check_setup clean"
}

# ---------------------------------------------------------------------------
# Supplies and macros
# ---------------------------------------------------------------------------
proc check_supplies {} {
    set block [ord::get_db_block]
    set floating {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $floating]} { error "[llength $floating] supply pins unconnected, first [lindex $floating 0]" }
    foreach net [list $::power_net $::ground_net] {
        set supply [$block findNet $net]
        if {$supply eq "NULL" || ![llength [$supply getBTerms]]} { error "$net has no block pin" }
    }
    stage_log "every supply pin connected"
}

# Each macro is placed and fixed, inside the core, on the manufacturing
# grid, with a halo, and clear of every other macro.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { error "macro $name is off the manufacturing grid" }
        if {[$inst getHalo] eq "NULL"} { error "macro $name has no halo" }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    stage_log "[llength $macros] macros legal"
}

# ---------------------------------------------------------------------------
# Checkpoints
# ---------------------------------------------------------------------------
proc open_checkpoint {name} {
    read_timing_views
    read_db $::build_dir/$name.odb
}

proc save_checkpoint {name} {
    write_db $::build_dir/$name.odb
    stage_log "wrote $::build_dir/$name.odb"
}

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------
# The flops that take a west input or drive an east output, found through
# any buffers in between.
set west_port_patterns {adc_* ref_*}
set east_port_patterns {out_*}

proc edge_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
    }
    return [lsort $names]
}

proc is_flop {inst} {
    return [regexp {^sky130_fd_sc_hd__s?e?df} [[$inst getMaster] getName]]
}

proc port_registers {port_name} {
    set port [get_ports $port_name]
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -endpoints_only -flat -only_cells]
    } else {
        set cells [get_fanin -to $port -startpoints_only -flat -only_cells]
    }
    set found {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && [is_flop $inst] && $inst ni $found} { lappend found $inst }
    }
    return $found
}

proc port_location {port_name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port_name] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Stage report
# ---------------------------------------------------------------------------
proc write_stage_report {stage} {
    set block [ord::get_db_block]
    set file [open $::report_dir/$stage.txt w]

    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    puts $file "Timing at $::corner_slow (setup, func)"
    puts $file [format "  %-34s %12.3f" "worst negative slack (ns)" [expr {min(0.0, $wns)}]]
    puts $file [format "  %-34s %12.3f" "worst slack (ns)" $wns]
    puts $file [format "  %-34s %12.3f" "total negative slack (ns)" $tns]
    puts $file [format "  %-34s %12d" "failing endpoints" [sta::endpoint_violation_count max]]
    puts $file [format "  %-34s %12d" "slew violations" [sta::max_slew_violation_count]]
    puts $file [format "  %-34s %12d" "capacitance violations" [sta::max_capacitance_violation_count]]

    set counts [dict create u_chan_i 0 u_chan_q 0 "top level" 0 "added by the flow" 0]
    set taps 0
    set macros 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getName] eq $::tap_master} {
            incr taps
            set tap_area [expr {$tap_area + $area}]
            continue
        }
        set cell_area [expr {$cell_area + $area}]
        set name [$inst getName]
        set owner "added by the flow"
        if {[regexp {^_[0-9]+_$} $name] || [is_flop $inst]} { set owner "top level" }
        foreach top {u_chan_i u_chan_q} { if {[string match $top.* $name]} { set owner $top } }
        dict incr counts $owner
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    puts $file "\nCells (taps and macros apart; repair buffers count as added by the flow)"
    dict for {owner count} $counts { puts $file [format "  %-34s %12d" $owner $count] }
    puts $file [format "  %-34s %12d" total $cells]
    puts $file [format "  %-34s %12d" taps $taps]
    puts $file [format "  %-34s %12d" macros $macros]
    puts $file "\nArea"
    puts $file [format "  %-34s %12.0f" "core (um2)" $core_area]
    puts $file [format "  %-34s %12.0f" "standard cells (um2)" $cell_area]
    puts $file [format "  %-34s %12.0f" "taps (um2)" $tap_area]
    puts $file [format "  %-34s %12.0f" "macros (um2)" $macro_area]
    puts $file [format "  %-34s %12.2f" "utilization (%)" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

    puts $file "\nPort registers (Manhattan distance from pin to flop centre, um)"
    set worst 0.0
    set worst_port ""
    set unregistered {}
    foreach port [edge_ports [concat $::west_port_patterns $::east_port_patterns]] {
        set flops [port_registers $port]
        if {![llength $flops]} { lappend unregistered $port; continue }
        lassign [port_location $port] pin_x pin_y
        foreach inst $flops {
            set box [$inst getBBox]
            set distance [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) \
                                                      + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
            if {$distance > $worst} { set worst $distance; set worst_port "$port ([$inst getName])" }
        }
    }
    puts $file [format "  %-34s %12.1f" "worst distance" $worst]
    puts $file [format "  %-34s %12.1f" "limit" $::port_register_um]
    puts $file [format "  %-34s %12s" "worst port" $worst_port]
    puts $file [format "  %-34s %12d" "ports without a register" [llength $unregistered]]
    foreach port $unregistered { puts $file "    $port" }
    close $file

    set channel [open $::report_dir/$stage.txt r]
    puts [read $channel]
    close $channel
    return $worst
}
