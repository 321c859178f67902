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
    read_sdc_at $mode $::corner_slow
}

proc read_sdc_at {mode corner args} {
    set ::SIGNOFF_MODE   $mode
    set ::SIGNOFF_CORNER $corner
    set ::SIGNOFF_ROLE   [dict get $::corner_role $corner]
    rename ::sta::sta_warn ::sta::sta_warn_plain
    proc ::sta::sta_warn {id message} { error "STA-$id while reading constraints: $message" }
    set failed [catch {read_sdc {*}$args $::sdc_dir/${::design_top}_$mode.sdc} message]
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
# Corners
# ---------------------------------------------------------------------------
# Each corner is a timing mode and a scene of its own, so that the SDC, and
# with it the grade's derate, is read once for each corner. set_mode does
# not return to a mode that exists, so commands are sent to a corner's mode
# through its scene.
proc role_corner {role} {
    dict for {corner known} $::corner_role { if {$known eq $role} { return $corner } }
    error "no corner has the role $role"
}

proc define_corner_scenes {roles} {
    foreach role $roles {
        set corner [role_corner $role]
        if {![llength [get_libs -quiet sky130_fd_sc_hd__$corner]]} { read_liberty [corner_lib $corner] }
    }
    foreach role $roles { set_mode $role }
    foreach role $roles {
        define_scene $role -mode $role -liberty [concat [corner_lib [role_corner $role]] [lmap master $::sram_masters { sram_lib $master }]]
    }
}

# Wire RC fitted to an extracted routed run: per layer for global-route
# estimates, their mean for placement estimates, and the trunk's own wire
# for clock nets. The technology LEF's values give about half the
# extracted capacitance.
proc set_estimate_rc {} {
    dict for {layer values} $::layer_rc {
        lassign $values ohm_per_um ff_per_um
        set_layer_rc -layer $layer -resistance [expr {$ohm_per_um / 1000.0}] -capacitance [expr {$ff_per_um / 1000.0}]
    }
    foreach via $::via_layers { set_layer_rc -via $via -resistance [expr {$::via_ohm / 1000.0}] }
    lassign $::signal_rc ohm_per_um ff_per_um
    set_wire_rc -signal -resistance [expr {$ohm_per_um / 1000.0}] -capacitance [expr {$ff_per_um / 1000.0}]
    set_wire_rc -clock -resistance [expr {$::trunk_ohm_per_um / 1000.0}] -capacitance [expr {$::trunk_ff_per_um / 1000.0}]
}

proc use_scene {role} {
    sta::set_cmd_scene [sta::find_scene $role]
}

# Scenes must exist and parasitics be estimated first: at_mean_arrival in
# the SDC measures the tree of the corner that it is read for.
# The arrival helper refuses a second reference-pin delay on a port. It
# keeps one list for the session, and each mode sets its ports afresh, so
# the list is cleared between modes.
proc read_corner_constraints {mode roles} {
    foreach role $roles {
        use_scene $role
        if {[info exists ::clock_arrival::referenced]} { set ::clock_arrival::referenced {} }
        read_sdc_at $mode [role_corner $role] -mode $role
        check_constraints
        release_test_pins
    }
    use_scene [lindex $roles 0]
}

proc write_corner_report {stage roles} {
    set file [open $::report_dir/$stage.txt a]
    puts $file "\nTiming by corner (func)"
    puts $file [format "  %-12s %12s %12s %12s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach role $roles {
        set values {}
        foreach side {max min} {
            lappend values [expr {min(0.0, [sta::time_sta_ui [sta::worst_slack_scene $role $side]])}]
            lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $role $side]]
        }
        puts $file [format "  %-12s %12.3f %12.3f %12.3f %12.3f" [role_corner $role] {*}$values]
    }
    close $file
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
    set fills 0
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[info exists ::fill_masters] && [$master getName] in $::fill_masters} {
            incr fills
            continue
        }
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
    if {$fills} { puts $file [format "  %-34s %12d" "fill and decap (not counted)" $fills] }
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

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
proc is_fill {inst} {
    return [expr {[[$inst getMaster] getName] in $::fill_masters}]
}

proc fill_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] { if {[is_fill $inst]} { incr count } }
    return $count
}

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
# KLayout reads the DEF through a run-time copy of the flow platform's
# technology file. Its LEF paths would count from the DEF's folder, and a
# LEF that is not found costs the vias with a warning only, so the copy
# names every LEF by its full path. Pins of the block and of the LEFs go to
# the pin purpose (datatype 16) of their layer, where sign-off reads them,
# and the soft placement blockages stay out of the GDS.
proc write_layout_technology {file} {
    set platform $::env(FLOW_HOME)/platforms/sky130hd
    set channel [open $platform/sky130hd.lyt r]
    set text [read $channel]
    close $channel
    set lefs [concat $::tech_lef $::cell_lef [lmap master $::sram_masters { sram_lef $master }]]
    set entries [join [lmap lef $lefs { string cat <lef-files> [file normalize $lef] </lef-files> }] ""]
    foreach {pattern replacement} [list \
        {<lef-files>[^<]*</lef-files>} $entries \
        {<base-path>[^<]*</base-path>} <base-path>$platform</base-path> \
        {<produce-pins>true</produce-pins>} "<produce-pins>true</produce-pins><pins-suffix-string>.pin</pins-suffix-string><pins-datatype-string>16</pins-datatype-string><lef_pins-suffix-string>.pin</lef_pins-suffix-string><lef_pins-datatype-string>16</lef_pins-datatype-string>" \
        {<produce-placement-blockages>true</produce-placement-blockages>} <produce-placement-blockages>false</produce-placement-blockages>] {
        if {![regsub $pattern $text $replacement text]} { error "layout technology: no match for $pattern in $platform/sky130hd.lyt" }
    }
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

proc stream_gds {def gds} {
    set technology $::view_dir/${::design_top}.lyt
    write_layout_technology $technology
    set layouts [concat $::cell_dir/gds/sky130_fd_sc_hd.gds [lmap master $::sram_masters { string cat $::sram_dir/gds/$master.gds }]]
    foreach layout $layouts { if {![file exists $layout]} { error "stream: no layout $layout" } }
    file delete -force $gds
    exec klayout -zz -rd design_name=$::design_top -rd in_def=[file normalize $def] -rd in_files=[join $layouts " "] \
        -rd seal_file= -rd out_file=[file normalize $gds] -rd tech_file=[file normalize $technology] -rd layer_map= \
        -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
    if {![file exists $gds]} { error "stream: KLayout wrote no $gds" }
    stage_log "wrote $gds"
}

