# ---------------------------------------------------------------------------
# 12_eco.tcl  --  timing ECO on the routed database's extraction
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
source $flow_dir/clock_trunk.tcl
source $flow_dir/reset_tree.tcl
source $flow_dir/trunk_wire.tcl
set_thread_count $stage_threads
set started [clock seconds]

proc step_log {text} {
    stage_log [format "%5.1f min  %s" [expr {([clock seconds] - $::started) / 60.0}] $text]
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# extract_parasitics rewrites the wires that it reads and drops the router's
# patches, so each corner is extracted from the saved database in a session
# of its own, and this session's database is never extracted. set_layer_rc
# has overwritten the cut resistances in the database, and the extraction
# rules hold none, so the technology LEF's values are set again first.
proc cut_resistances {} {
    set channel [open $::tech_lef r]
    set text [read $channel]
    close $channel
    set found {}
    set layer ""
    set type ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set type ""; continue }
        if {[regexp {^\s*TYPE\s+(\S+)} $line -> kind]} { set type $kind; continue }
        if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} { dict set found $layer $ohms }
    }
    if {![dict size $found]} { error "no cut resistance in $::tech_lef" }
    return $found
}

proc extract_corners {checkpoint roles} {
    set files [dict create]
    foreach role $roles {
        set spef $::build_dir/$checkpoint.[role_corner $role].spef
        set script $::build_dir/$checkpoint.[role_corner $role].rcx.tcl
        set channel [open $script w]
        puts $channel [list read_db $::build_dir/$checkpoint.odb]
        puts $channel [list foreach {layer ohms} [cut_resistances] {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}]
        puts $channel "define_process_corner -ext_model_index 0 $role"
        puts $channel [list extract_parasitics -ext_model_file [dict get $::extraction_rules $role]]
        puts $channel [list write_spef $spef]
        close $channel
        file delete -force $spef
        exec openroad -no_init -exit -threads $::stage_threads $script >@ stdout 2>@ stderr
        if {[catch {exec grep -q -m 1 {^\*D_NET} $spef}]} { error "eco: extraction wrote no net to $spef" }
        dict set files $role $spef
    }
    return $files
}

set spef_files [extract_corners 11_drt $repair_roles]
step_log "extracted [join [dict values $spef_files] {, }]"

# ---------------------------------------------------------------------------
# Corners and parasitics
# ---------------------------------------------------------------------------
# Shift scenes, where the reset trees' repair is loaded, must exist before
# the wire RC is set. Nets that repair changes get estimates from global
# routes, every other net keeps its extracted parasitics.
open_checkpoint 11_drt
set block [ord::get_db_block]

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

define_corner_scenes $repair_roles
reset_tree::define_shift_scenes $repair_roles
set_estimate_rc

# The SDC's port budgets measure the extracted tree, and a load set after
# the SPEF is timed wrongly until the SPEF is read again.
proc load_parasitics {files} {
    dict for {role file} $files {
        stage_log "read_spef -corner $role $file"
        read_spef -corner $role $file
        read_spef -corner shift_$role $file
    }
}
load_parasitics $spef_files
set ::clock_tree_built 1
read_corner_constraints func $repair_roles
load_parasitics $spef_files
set_dont_use [get_lib_cells [lmap pattern $repair_dont_use { string cat */ $pattern }]]
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
clock_trunk::protect
set_routing_layers -signal $signal_layers -clock $clock_layers

proc corner_slacks {roles} {
    set found [dict create]
    foreach role $roles {
        foreach side {max min} {
            dict lappend found $role [sta::time_sta_ui [sta::worst_slack_scene $role $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $role $side]]
        }
    }
    dict set found violations [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return $found
}

proc slack_text {figures} {
    set parts {}
    foreach role $::repair_roles {
        lappend parts [format "%s setup %.3f tns %.1f hold %.3f" [role_corner $role] {*}[lrange [dict get $figures $role] 0 2]]
    }
    return "[join $parts {, }] (ns)"
}
set before [corner_slacks $repair_roles]
step_log "before: [slack_text $before]"

# ---------------------------------------------------------------------------
# Rounds
# ---------------------------------------------------------------------------
# Nets that repair changes are sized on wire-load estimates (EST-0027),
# so a round can leave new slew misses once routed (run 007's test on run
# 006: 129 slew pins before, 35 after one round). Each round therefore
# ends with an extraction of the saved database, and another round runs
# on it while any slack, slew or capacitance miss is left.
set eco_rounds 3
proc eco_misses {figures} {
    set misses 0
    foreach role $::repair_roles {
        lassign [dict get $figures $role] setup setup_total hold hold_total
        if {$setup < 0 || $hold < 0} { incr misses }
    }
    lassign [dict get $figures violations] slews caps
    return [expr {$misses + $slews + $caps}]
}


# The router can stop on a pin without an access point (DRT-1231), on a
# net that repair did not touch (run 020: a RESET_B pin). That net loses
# its wire too, and the route runs again.
proc route_in_detail {} {
    set command [list detailed_route -output_drc $::report_dir/12_eco.drc.rpt -verbose 1]
    for {set attempt 1} {1} {incr attempt} {
        set text ""
        if {![catch {tee -variable text $command} message]} break
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
        if {$attempt == 3 || ![llength $pins]} { error $message }
        foreach {line name} $pins {
            set iterm [find_iterm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco: no pin $name to free" }
            set wire [[$iterm getNet] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            stage_log "no access point at $name, its net [[$iterm getNet] getName] routed again"
        }
    }
    return [drt::detailed_route_num_drvs]
}

proc find_iterm {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {\\ {}} $name]] {
        set split [string last / $candidate]
        set inst [$block findInst [string range $candidate 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} continue
        set iterm [$inst findITerm [string range $candidate [expr {$split + 1}] end]]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return "NULL"
}

# Signal nets named by the router's markers, the trunk aside
proc marker_nets {report} {
    set found [dict create]
    if {![file exists $report]} { return {} }
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set block [ord::get_db_block]
    set trunk [lmap net [clock_trunk::nets] { $net getName }]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [$block findNet [string map {\\ {}} $name]] }
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $trunk} continue
        dict set found [$net getName] $net
    }
    return [dict values $found]
}

# SRAM outputs over their capacitance limit
# repair_design leaves an SRAM output pin over its load limit (run 006:
# dout1[11] of the Q capture SRAM, 44.3 fF against 27.6, ten antenna
# diodes on the net), so such a pin gets a buffer just outside the macro.
proc macro_output_misses {} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set text [sta::redirect_string_end]
    set block [ord::get_db_block]
    set found {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} continue
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
        set iterm [$inst findITerm $term_name]
        if {$iterm ne "NULL" && [$iterm isOutputSignal] && $iterm ni $found} { lappend found $iterm }
    }
    return $found
}

proc buffer_macro_outputs {} {
    set count 0
    set step [ord::microns_to_dbu 3.0]
    foreach iterm [macro_output_misses] {
        set macro [[$iterm getInst] getBBox]
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gaps [list [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}] [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}]]
        set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
        switch $side {
            0 { set y [expr {[$macro yMin] - $step}] }
            1 { set y [expr {[$macro yMax] + $step}] }
            2 { set x [expr {[$macro xMin] - $step}] }
            3 { set x [expr {[$macro xMax] + $step}] }
        }
        set net [$iterm getNet]
        set name [$net getName]
        insert_buffer -net [get_nets $name] -buffer_cell sky130_fd_sc_hd__buf_4 \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name macro_out_buffer -net_name macro_out
        stage_log "buffered [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
        incr count
    }
    return $count
}

# Slew misses that repair_design leaves
# repair_design leaves pins over their slew limit behind a weak buffer
# (run 007: 17 SRAM address pins up to 0.498 ns against 0.25, each behind
# a clkbuf_1 about 15 um away) and on a long net of many antenna diodes.
# A buffer of drive 1 or 2 there becomes a buf_4, and any other data
# driver gets a buf_4 halfway to its loads (run 007: a buf_8 with 420 um
# of wire and eleven diodes). This runs after repair, since repair_design
# sized such buffers down again in run 007.
proc odb_iterm {name} {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} { return NULL }
    set block [ord::get_db_block]
    foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} { return [$inst findITerm $term_name] }
    }
    return NULL
}

proc slew_miss_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set iterm [odb_iterm $name]
        if {$iterm eq "NULL"} { error "eco: no pin $name in the database" }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && $driver ni $found} { lappend found $driver }
    }
    return $found
}

# An SRAM input over its limit behind a buf_4 that also drives other
# loads stays over it when more buffers go halfway (release 1.3: addr0[0]
# of u_chan_i.u_acc_lo at 0.31 ns after two rounds, its driver 85 um off
# in the macro gap). Such a pin gets a buf_4 of its own just outside the
# macro's nearest edge.
proc buffer_macro_inputs {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set step [ord::microns_to_dbu 3.0]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set iterm [odb_iterm $name]
        if {$iterm eq "NULL"} { error "eco: no pin $name in the database" }
        if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isInputSignal]} continue
        lappend drivers [[$iterm getNet] getFirstOutput]
        set macro [[$iterm getInst] getBBox]
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set gaps [list [expr {$y - [$macro yMin]}] [expr {[$macro yMax] - $y}] [expr {$x - [$macro xMin]}] [expr {[$macro xMax] - $x}]]
        switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
            0 { set y [expr {[$macro yMin] - $step}] }
            1 { set y [expr {[$macro yMax] + $step}] }
            2 { set x [expr {[$macro xMin] - $step}] }
            3 { set x [expr {[$macro xMax] + $step}] }
        }
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $name] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name macro_in_buffer -net_name macro_in
        stage_log "buffered $name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
    }
    return $drivers
}

proc mend_slew_misses {} {
    set swapped 0
    set buffered 0
    set strong [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set macro_drivers [buffer_macro_inputs]
    foreach driver [slew_miss_drivers] {
        if {$driver in $macro_drivers} continue
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
        if {[regexp {__(clkinv|s?dlclkp)_} $master] || [regexp {^(clkbuf_[0-9]+_|clkload|clock_trunk_)} [$inst getName]]} continue
        if {[regexp {^sky130_fd_sc_hd__(clk)?buf_[12]$} $master]} {
            $inst swapMaster $strong
            incr swapped
        } else {
            set net [$driver getNet]
            lassign [$inst getLocation] x y
            set sum_x 0
            set sum_y 0
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                lassign [[$iterm getInst] getLocation] load_x load_y
                incr sum_x $load_x
                incr sum_y $load_y
                incr loads
            }
            if {!$loads} continue
            set x [expr {($x + $sum_x / $loads) / 2}]
            set y [expr {($y + $sum_y / $loads) / 2}]
            insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_4 \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name slew_buffer -net_name slew_net
            incr buffered
        }
    }
    return "[llength $macro_drivers] SRAM inputs buffered, $swapped buffers swapped for buf_4, $buffered drivers buffered"
}

# The full repair of a round: design rules, setup, hold and shift mode
proc full_repair {} {
    global repair_margin setup_margin_ns hold_margin_ns
    # The gates' enable nets can need a buffer in front of the gate, which
    # repair_design refuses at a do-not-touch pin (RSZ-3006). It leaves
    # clock nets alone, so the gates are free while it runs, and a gate
    # that it resizes all the same goes back to its master.
    set gate_masters [lmap gate [clock_trunk::gates] { list $gate [$gate getMaster] }]
    foreach pair $gate_masters { [lindex $pair 0] setDoNotTouch 0 }
    repair_design -slew_margin $repair_margin -cap_margin $repair_margin
    foreach pair $gate_masters {
        lassign $pair gate master
        if {[$gate getMaster] ne $master} {
            stage_log "repair_design resized [$gate getName], set back to [$master getName]"
            $gate swapMaster $master
        }
    }
    clock_trunk::protect
    step_log "repair_design done"
    repair_timing -setup -setup_margin $setup_margin_ns
    step_log "setup repair done"
    repair_timing -hold -hold_margin $hold_margin_ns
    step_log "hold repair done"
    reset_tree::repair 12_eco
    step_log "shift-mode repair done"
    step_log "slew misses: [mend_slew_misses]"
}

# SRAM inputs that the slew check reports over their limit
proc sram_input_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set found {}
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set iterm [find_iterm $name]
        if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || $name in $found} continue
        lappend found $name
    }
    return [llength $found]
}

proc timing_misses {figures} {
    set misses 0
    foreach role $::repair_roles {
        lassign [dict get $figures $role] setup setup_total hold hold_total
        if {$setup < 0 || $hold < 0} { incr misses }
    }
    return $misses
}

set original [dict create]
foreach inst [$block getInsts] {
    dict set original [$inst getName] [[$inst getMaster] getName]
}

# The global router estimates the nets that repair changes. It must hold
# the database's guides before incremental routing starts, or the
# resizer's rip-up drives the edge usage below zero (GRT-0228 at 65535),
# and incremental routing must start before repair, or the nets that
# repair_design makes get no guide and stay unrouted. The trunk is held
# through the round, so neither router sees it as a net to route, and it
# is released again before the save. Overflow at the SRAMs' pin rows
# cannot be removed, so the router is allowed to keep it rather than rip up
# the nets around it round after round.
set grt_congestion_iterations 10
grt::set_allow_congestion 1
grt::set_congestion_iterations $grt_congestion_iterations

# Nothing to mend
# A routed database with no miss on its own extraction is taken as it is,
# which saves a detailed route. The database and its extraction are
# copied, since both are unchanged.
# A copy keeps its source's date, which lies before this stage's stamp, so
# make would run the stage again each time (run 013): the copies are dated
# now.
set latest $before
set touched_total 0
set round_figures {}
set probe_cells [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] sky130_fd_sc_hd__probe_p_*]]
# Nets under markers that 11_drt left are routed anew in the first round.
set left_markers [marker_nets $report_dir/11_drt.drc.rpt]
step_log "[llength $left_markers] nets under 11_drt's router markers"
if {![eco_misses $before] && !$probe_cells && ![llength $left_markers]} {
    step_log "no miss on 11_drt's extraction: 12_eco is 11_drt, no round run"
    file copy -force $build_dir/11_drt.odb $build_dir/12_eco.odb
    foreach role $repair_roles {
        file copy -force [dict get $spef_files $role] $build_dir/12_eco.[role_corner $role].spef
        file mtime $build_dir/12_eco.[role_corner $role].spef [clock seconds]
    }
    file mtime $build_dir/12_eco.odb [clock seconds]
    set eco_rounds 0
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    step_log "round $round"

    # Repair
    # Fill comes out so that new and resized cells find room, and the
    # placement is recorded for the comparison after legalization.
    trunk_wire::hold
    remove_fillers
    set placed [dict create]
    set connections [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set connections [$net getName] [net_pins $net]
    }

    # A probe cell that an earlier stage took by mistake is swapped for the
    # buffer of the same drive, since sign-off's LVS finds an open and a
    # short at each (run 006: two, on scan nets).
    if {$round == 1} {
        set probes 0
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match sky130_fd_sc_hd__probe_p_* $master]} continue
            $inst swapMaster [[ord::get_db] findMaster [string map {probe_p buf} $master]]
            incr probes
        }
        stage_log "$probes probe cells swapped for buffers"
    }

    if {![grt::have_routes]} { error "eco: no route guides before round $round" }
    global_route -start_incremental
    step_log "[buffer_macro_outputs] SRAM outputs buffered"

    # Where the only misses are SRAM inputs over the slew limit, each gets
    # a buffer beside its pin and the round changes nothing else (run 020:
    # repair_design's buffer in the macro gap and hold buffers at the SRAM
    # pin row left shorts that no reroute cleared).
    lassign [dict get $latest violations] slews caps
    if {![timing_misses $latest] && [sram_input_misses] == $slews + $caps} {
        step_log "[llength [buffer_macro_inputs]] SRAM inputs buffered, no other repair"
    } else {
        full_repair
    }
    set repaired [corner_slacks $repair_roles]
    step_log "after repair, estimated: [slack_text $repaired]"

    # Legalization
    # Unchanged cells are locked, so that only new and resized ones move.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name]} continue
        if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }

    # Nets whose pins changed or moved lose their wires and are routed again.
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} continue
        if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} { dict set touched $name $net }
    }
    if {$round == 1} {
        foreach net $left_markers { dict set touched [$net getName] $net }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    incr touched_total [dict size $touched]
    step_log "[dict size $touched] nets to route again"
    set congestion_file $report_dir/12_eco.congestion.rpt
    file delete $congestion_file
    global_route -end_incremental -allow_congestion -congestion_iterations $grt_congestion_iterations \
        -congestion_report_file $congestion_file
    set overflow 0
    if {[file exists $congestion_file]} {
        set channel [open $congestion_file r]
        set overflow [regexp -all -line {bbox = } [read $channel]]
        close $channel
    }
    step_log "incremental global route done, $overflow overflowing gcells"

    # Detailed route and antennas
    # Fill goes back before the router runs, since a decap cell placed
    # after it can end too close to a wire.
    filler_placement $fill_masters
    global_connect
    set violations [route_in_detail]
    step_log "detailed route: $violations violations"

    set antenna_rounds 0
    while 1 {
        set antennas [check_antennas -report_file $report_dir/12_eco.antenna.rpt]
        if {$antennas == 0 || $antenna_rounds == 3} break
        remove_fillers
        repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
        filler_placement $fill_masters
        global_connect
        set violations [route_in_detail]
        incr antenna_rounds
        step_log "antenna round $antenna_rounds: $antennas nets before, $violations routing violations after"
    }

    # Nets under markers that the route leaves get new guides and wires.
    set marker_rounds 0
    while {$violations && $marker_rounds < 2} {
        set nets [marker_nets $report_dir/12_eco.drc.rpt]
        if {![llength $nets]} break
        incr marker_rounds
        global_route -start_incremental
        foreach net $nets {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        global_route -end_incremental -allow_congestion -congestion_iterations $grt_congestion_iterations
        set violations [route_in_detail]
        step_log "marker round $marker_rounds: [llength $nets] nets routed again, $violations routing violations after"
    }

    # Save and extract
    trunk_wire::release
    check_supplies
    clock_trunk::fix
    check_placement -verbose
    if {![design_is_routed -verbose]} { error "eco: the design has unrouted nets" }
    save_checkpoint 12_eco

    set after_files [extract_corners 12_eco $repair_roles]
    load_parasitics $after_files
    set latest [corner_slacks $repair_roles]
    lappend round_figures [list $round $repaired $latest [dict size $touched] $overflow $violations $antennas $antenna_rounds]
    step_log "round $round, extracted: [slack_text $latest], [join [dict get $latest violations] { slew and }] capacitance pins over the limit"
    if {![eco_misses $latest]} break
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set added 0
set diodes 0
set resized 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {![dict exists $original $name] && [[$inst getMaster] getName] eq $diode_cell} { incr diodes; continue }
    if {![dict exists $original $name]} { incr added; continue }
    if {[dict get $original $name] ne [[$inst getMaster] getName]} { incr resized }
}

set lines [list "ECO on 11_drt with its own extraction (func), [llength $round_figures] round(s)"]
foreach {label value} [list \
        "cells added" $added \
        "diodes added" $diodes \
        "cells resized" $resized \
        "nets routed again" $touched_total] {
    lappend lines [format "  %-34s %12d" $label $value]
}
lappend lines "" "By round"
lappend lines [format "  %-6s %10s %10s %10s %10s %10s" round nets overflow "drc viol." antennas "ant. rnds"]
foreach entry $round_figures {
    lassign $entry round repaired extracted nets overflow violations antennas antenna_rounds
    lappend lines [format "  %-6d %10d %10d %10d %10d %10d" $round $nets $overflow $violations $antennas $antenna_rounds]
}

set columns [list before]
set sets [list $before]
foreach entry $round_figures {
    lassign $entry round repaired extracted
    lappend columns "est. $round" "round $round"
    lappend sets $repaired $extracted
}
set header [format "  %-14s %-16s" corner check]
foreach column $columns { append header [format " %10s" $column] }
lappend lines "" "Slack (ns): extracted before, estimated after each repair, extracted after each round" $header
foreach role $repair_roles {
    foreach label {"setup WNS" "setup TNS" "hold WNS" "hold TNS"} index {0 1 2 3} {
        set line [format "  %-14s %-16s" [role_corner $role] $label]
        foreach figures $sets { append line [format " %10.3f" [lindex [dict get $figures $role] $index]] }
        lappend lines $line
    }
}
foreach label {"slew violations" "cap violations"} index {0 1} {
    set line [format "  %-14s %-16s" "" $label]
    foreach figures $sets { append line [format " %10d" [lindex [dict get $figures violations] $index]] }
    lappend lines $line
}
set report_text "[join $lines \n]\n"
set channel [open $report_dir/12_eco.txt w]
puts -nonewline $channel $report_text
close $channel
puts -nonewline $report_text
