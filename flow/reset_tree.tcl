# ---------------------------------------------------------------------------
# reset_tree.tcl  --  reset trees and repair in the shift mode
# ---------------------------------------------------------------------------

namespace eval reset_tree {
    variable prefix        reset_tree
    variable ports         {rst_n presetn}
    variable nets          {rst_sync_n prst_n}
    variable leaf_loads    16
    variable branch_count  4
    variable cluster_um    150.0
    variable repeater_um   900.0
    variable leaf_buffer   sky130_fd_sc_hd__buf_8
    variable branch_buffer sky130_fd_sc_hd__buf_16
    variable clock_ports   {clk pclk}
    variable added         0
    variable shift_read    0
}

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------
# Buffers that repair put on a reset net, and that the tree replaces. Trunk
# cells and cells under do-not-touch are loads like any other.
proc reset_tree::is_buffer {inst} {
    if {[$inst isDoNotTouch] || [clock_trunk::is_trunk_inst $inst]} { return 0 }
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc reset_tree::is_sequential {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sky130_fd_sc_hd__(s?e?df|s?dl)} [$master getName]]}]
}

# Every net below a net through repair buffers, the net itself first.
proc reset_tree::buffered_nets {net} {
    set found [list $net]
    for {set index 0} {$index < [llength $found]} {incr index} {
        foreach iterm [[lindex $found $index] getITerms] {
            if {[$iterm isOutputSignal] || ![is_buffer [$iterm getInst]]} continue
            set next [clock_trunk::output_net [$iterm getInst]]
            if {$next ne "NULL" && ![llength [$next getBTerms]] && $next ni $found} { lappend found $next }
        }
    }
    return $found
}

proc reset_tree::port_net {port} {
    set term [[ord::get_db_block] findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "reset_tree: no net on port $port" }
    return [$term getNet]
}

proc reset_tree::root_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} { error "reset_tree: no driven net $name" }
    return $net
}

# ---------------------------------------------------------------------------
# Netlist edits
# ---------------------------------------------------------------------------
proc reset_tree::add_buffer {input_net x y master_name} {
    variable prefix
    variable added
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "reset_tree: no master $master_name" }
    while {[$block findInst ${prefix}_$added] ne "NULL"} { incr added }
    set inst [odb::dbInst_create $block $master ${prefix}_$added]
    set net [odb::dbNet_create $block ${prefix}_${added}_out]
    incr added
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        $iterm connect [expr {[$iterm isOutputSignal] ? $net : $input_net}]
    }
    clock_trunk::place $inst {*}[clock_trunk::clear_of_macros $x $y]
    return $net
}

# The repair buffers below a net are removed and their loads joined to the
# net. Returns the loads.
proc reset_tree::strip {net} {
    set below [buffered_nets $net]
    set loads {}
    set buffers {}
    foreach current $below {
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[clock_trunk::output_net $inst] in $below} { lappend buffers $inst; continue }
            lappend loads $iterm
        }
    }
    foreach iterm $loads { clock_trunk::move_load $iterm $net }
    foreach inst $buffers { odb::dbInst_destroy $inst }
    foreach current [lrange $below 1 end] { odb::dbNet_destroy $current }
    return $loads
}

# Buffers at equal spacing from one point to another, none of them further
# than the repeater length apart. Returns the net at the far end.
proc reset_tree::reach {net from to} {
    variable repeater_um
    variable branch_buffer
    set stops [clock_trunk::points_along [list $from $to] [clock_trunk::dbu $repeater_um]]
    foreach stop [lrange $stops 1 end-1] { set net [add_buffer $net {*}$stop $branch_buffer] }
    return $net
}

proc reset_tree::is_cluster {points} {
    variable leaf_loads
    variable cluster_um
    lassign [clock_trunk::extent $points] lx ly ux uy
    return [expr {[llength $points] <= $leaf_loads && max($ux - $lx, $uy - $ly) <= [clock_trunk::dbu $cluster_um]}]
}

# The loads split into at most branch_count groups by recursive bisection.
# Each group gets a buffer at the centre of its loads, which drives the
# loads directly once they are few and close together, and the next level
# of groups otherwise. Loads that already form one cluster hang on the net
# itself.
proc reset_tree::grow {net from loads} {
    variable leaf_loads
    variable branch_count
    variable leaf_buffer
    variable branch_buffer
    set points [lmap iterm $loads { clock_trunk::pin_point $iterm }]
    if {[is_cluster $points]} {
        set centre [clock_trunk::mean_point $points]
        set feed [reach $net $from $centre]
        if {$feed ne $net} { set feed [add_buffer $feed {*}$centre $leaf_buffer] }
        foreach iterm $loads { clock_trunk::move_load $iterm $feed }
        return
    }
    set count [expr {max(2, min($branch_count, int(ceil(double([llength $loads]) / $leaf_loads))))}]
    foreach group [clock_trunk::groups $points $count] {
        set group_loads [lmap index $group { lindex $loads $index }]
        set group_points [lmap index $group { lindex $points $index }]
        set centre [clock_trunk::mean_point $group_points]
        set feed [reach $net $from $centre]
        if {[is_cluster $group_points]} {
            set output [add_buffer $feed {*}$centre $leaf_buffer]
            foreach iterm $group_loads { clock_trunk::move_load $iterm $output }
        } else {
            grow [add_buffer $feed {*}$centre $branch_buffer] $centre $group_loads
        }
    }
}

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# Each net behind a bypass keeps its driver, which moves to the centre of
# the net's loads together with the gate in front of it that takes the
# reset pin, so that the pin, the bypass and the loads lie on one short
# path. A strong buffer beside the driver feeds the tree. The pins' own
# nets are built afterwards from a buffer at the pin, so that they reach
# the bypass where it now stands.
proc reset_tree::build {} {
    variable ports
    variable nets
    variable branch_buffer
    variable added
    set start $added
    set block [ord::get_db_block]

    set port_nets {}
    foreach port $ports { lappend port_nets {*}[buffered_nets [port_net $port]] }

    foreach name $nets {
        set net [root_net $name]
        set loads [strip $net]
        set driver [[$net getFirstOutput] getInst]
        set centre [clock_trunk::clear_of_macros {*}[clock_trunk::mean_point [lmap iterm $loads { clock_trunk::pin_point $iterm }]]]
        set moved [list $driver]
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set source [[$iterm getNet] getFirstOutput]
            if {$source eq "NULL"} continue
            set gate [$source getInst]
            if {[is_sequential $gate] || [is_buffer $gate] || $gate in $moved} continue
            foreach input [$gate getITerms] {
                if {![$input isInputSignal] || [$input getNet] ni $port_nets} continue
                lappend moved $gate
                break
            }
        }
        foreach inst $moved { clock_trunk::place $inst {*}$centre }
        set root [add_buffer $net {*}$centre $branch_buffer]
        grow $root $centre $loads

        # The gate in front keeps only the driver on its own net, and its
        # other loads, left where they were, hang on a buffer of their own.
        foreach gate [lrange $moved 1 end] {
            set output [clock_trunk::output_net $gate]
            set others [lmap iterm [$output getITerms] { if {[$iterm isOutputSignal] || [$iterm getInst] in $moved} continue; set iterm }]
            if {[llength $others]} { grow [add_buffer $output {*}$centre $branch_buffer] $centre $others }
        }
        stage_log "reset tree: $name, [llength $loads] loads, bypass at [lmap value $centre { format %.0f [ord::dbu_to_microns $value] }] um, moved [lmap inst $moved { $inst getName }]"
    }

    foreach port $ports {
        set net [port_net $port]
        set loads [strip $net]
        lassign [port_location $port] x y
        set root [add_buffer $net $x $y $branch_buffer]
        grow $root [list $x $y] $loads
        stage_log "reset tree: $port, [llength $loads] loads"
    }
    stage_log "reset tree: [expr {$added - $start}] buffers"
    detailed_placement
}

# ---------------------------------------------------------------------------
# Shift mode
# ---------------------------------------------------------------------------
# The wire estimator sizes its tables for the scenes that exist when the
# wire RC is first set, and it crashes on a scene defined later. So each
# corner gets its shift scene next to the functional one, before the wire
# RC, and the shift scenes stay without constraints except while they are
# repaired.
proc reset_tree::define_shift_scenes {roles} {
    foreach role $roles { set_mode shift_$role }
    foreach role $roles {
        define_scene shift_$role -mode shift_$role -liberty [concat [corner_lib [role_corner $role]] [lmap master $::sram_masters { sram_lib $master }]]
    }
    use_scene [lindex $roles 0]
}

# The test pins stay held as the SDC sets them, as in sign-off, because the
# bypass paths exist only with test_mode at 1.
proc reset_tree::read_shift {roles} {
    set saved [list $::SIGNOFF_MODE $::SIGNOFF_CORNER $::SIGNOFF_ROLE]
    foreach role $roles {
        use_scene shift_$role
        if {[info exists ::clock_arrival::referenced]} { set ::clock_arrival::referenced {} }
        read_sdc_at shift [role_corner $role] -mode shift_$role
        check_constraints
    }
    lassign $saved ::SIGNOFF_MODE ::SIGNOFF_CORNER ::SIGNOFF_ROLE
    use_scene [lindex $roles 0]
}

# Between repairs the shift scenes are muted: both clocks and both reset
# pins are held constant, which stops every check there. Deleting the
# clocks instead leaves the timer with stale reference pins of the input
# delays, and it crashes.
proc reset_tree::mute_shift {roles} {
    variable clock_ports
    variable ports
    foreach role $roles {
        use_scene shift_$role
        set_case_analysis 0 [get_ports $clock_ports]
        set_case_analysis 1 [get_ports $ports]
    }
    use_scene [lindex $roles 0]
}

# The shift SDC is read once in a session and unmuted after that.
proc reset_tree::unmute_shift {roles} {
    variable clock_ports
    variable ports
    variable shift_read
    if {!$shift_read} {
        read_shift $roles
        set shift_read 1
        return
    }
    foreach role $roles {
        use_scene shift_$role
        unset_case_analysis [get_ports [concat $clock_ports $ports]]
    }
    use_scene [lindex $roles 0]
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
proc reset_tree::report_text {command} {
    sta::redirect_string_begin
    if {[catch {uplevel #0 $command} message]} {
        sta::redirect_string_end
        error $message
    }
    return [sta::redirect_string_end]
}

# Worst slack of the checks that end at an asynchronous set or reset pin:
# recovery (max) or removal (min), or a path delay bound in their place.
proc reset_tree::async_slack {scene side} {
    set text [report_text [list report_checks -scenes [sta::find_scene $scene] -path_delay $side \
        -to [all_registers -async_pins] -format end -group_path_count 1]]
    set worst ""
    foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9]+\.[0-9]+)\s+\((?:MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}

# {scene {setup_wns setup_tns hold_wns hold_tns recovery removal}}, in ns
proc reset_tree::figures {scenes} {
    set found [dict create]
    foreach scene $scenes {
        set values {}
        foreach side {max min} {
            lappend values [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            lappend values [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
        }
        lappend values [async_slack $scene max] [async_slack $scene min]
        dict set found $scene $values
    }
    return $found
}

# A functional scene is worse when a setup or hold violation grew.
proc reset_tree::worse {before after} {
    dict for {scene values} $after {
        foreach index {0 1 2 3} {
            set old [expr {min(0.0, [lindex [dict get $before $scene] $index])}]
            set new [expr {min(0.0, [lindex $values $index])}]
            if {$new < $old - 0.001} { return 1 }
        }
    }
    return 0
}

proc reset_tree::write_figures {file title figures} {
    puts $file "\n$title"
    puts $file [format "  %-12s %-6s %10s %10s %10s %10s %10s %10s" corner mode "setup WNS" "setup TNS" "hold WNS" "hold TNS" recovery removal]
    dict for {scene values} $figures {
        set mode [expr {[string match shift_* $scene] ? "shift" : "func"}]
        set role [regsub {^shift_} $scene {}]
        set cells {}
        foreach value $values {
            if {$value eq "" || abs($value) > 1e6} { lappend cells - } else { lappend cells [format %.3f $value] }
        }
        puts $file [format "  %-12s %-6s %10s %10s %10s %10s %10s %10s" [role_corner $role] $mode {*}$cells]
    }
}

# ---------------------------------------------------------------------------
# Repair in both modes
# ---------------------------------------------------------------------------
# Repair sees the functional and the shift scenes together, so a change for
# one mode is weighed against the other. Should the functional figures
# still come out worse, one more round repairs the functional mode alone,
# and the shift figures are measured again after it. With -legalize the
# cells are legalized before each measure, because the displacement of
# their neighbours costs functional slack too. Without it the stage
# legalizes afterwards, as in an incremental route.
proc reset_tree::repair {stage args} {
    set legalize [expr {"-legalize" in $args}]
    set roles $::repair_roles
    set shift_scenes [lmap role $roles { string cat shift_ $role }]
    set func_before [figures $roles]
    unmute_shift $roles
    set shift_before [figures $shift_scenes]
    repair_timing -setup -setup_margin $::setup_margin_ns
    repair_timing -hold -hold_margin $::hold_margin_ns
    if {$legalize} { detailed_placement }
    set shift_after [figures $shift_scenes]
    mute_shift $roles
    set func_after [figures $roles]

    set rounds 1
    if {[worse $func_before $func_after]} {
        stage_log "reset tree: functional slack worse after the shift repair, repairing it alone"
        repair_timing -setup -setup_margin $::setup_margin_ns
        repair_timing -hold -hold_margin $::hold_margin_ns
        if {$legalize} { detailed_placement }
        set func_after [figures $roles]
        unmute_shift $roles
        set shift_after [figures $shift_scenes]
        mute_shift $roles
        incr rounds
    }

    set file [open $::report_dir/$stage.reset.txt w]
    puts $file "Repair in the functional and shift modes at $stage, $rounds round(s) (ns)"
    write_figures $file "Before" [dict merge $func_before $shift_before]
    write_figures $file "After" [dict merge $func_after $shift_after]
    close $file
    dict for {scene values} [dict merge $func_after $shift_after] {
        stage_log [format "reset tree: %-10s setup %.3f ns, tns %.3f ns, hold %.3f ns" $scene [lindex $values 0] [lindex $values 1] [lindex $values 2]]
    }
    return [worse $func_before $func_after]
}
