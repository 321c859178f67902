# ---------------------------------------------------------------------------
# 15_clip_eco.tcl  --  extraction and repair after the counter ECO
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow session.tcl]
source $flow_dir/clock_trunk.tcl
source $flow_dir/reset_tree.tcl
source $flow_dir/trunk_wire.tcl
source [file join [file dirname [info script]] clip_fill.tcl]
source [file join [file dirname [info script]] clip_antenna.tcl]
source [file join [file dirname [info script]] clip_misses.tcl]
set_thread_count $stage_threads
set started [clock seconds]

proc step_log {text} {
    stage_log [format "%5.1f min  %s" [expr {([clock seconds] - $::started) / 60.0}] $text]
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# As in the release's ECO: each corner is extracted from the saved database
# in a session of its own, with the technology LEF's cut resistances set
# again first.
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
        if {[catch {exec grep -q -m 1 {^\*D_NET} $spef}]} { error "clip: extraction wrote no net to $spef" }
        dict set files $role $spef
    }
    return $files
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set isolation_buffer sky130_fd_sc_hd__buf_4

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
proc load_parasitics {files} {
    dict for {role file} $files {
        read_spef -corner $role $file
        read_spef -corner shift_$role $file
    }
}

proc open_timed {checkpoint files} {
    open_checkpoint $checkpoint
    define_corner_scenes $::repair_roles
    reset_tree::define_shift_scenes $::repair_roles
    set_estimate_rc
    load_parasitics $files
    set ::clock_tree_built 1
    read_corner_constraints func $::repair_roles
    load_parasitics $files
    reset_tree::unmute_shift $::repair_roles
}

# {scene {setup_wns setup_tns hold_wns hold_tns recovery removal}} for both
# modes, and the slew and capacitance pins over their limits
proc timing_figures {} {
    set scenes [concat $::repair_roles [lmap role $::repair_roles { string cat shift_ $role }]]
    set figures [reset_tree::figures $scenes]
    dict set figures violations [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return $figures
}

proc timing_misses {figures} {
    set misses 0
    dict for {scene values} $figures {
        if {$scene eq "violations"} continue
        foreach value $values {
            if {$value ne "" && $value < 0} { incr misses }
        }
    }
    lassign [dict get $figures violations] slews caps
    return [expr {$misses + $slews + $caps}]
}

proc figures_text {figures} {
    set parts {}
    dict for {scene values} $figures {
        if {$scene eq "violations"} continue
        lappend parts [format "%s setup %.3f hold %.3f" $scene [lindex $values 0] [lindex $values 2]]
    }
    return "[join $parts {, }], [join [dict get $figures violations] { slew and }] capacitance pins over"
}

# ---------------------------------------------------------------------------
# Rounds and new cells
# ---------------------------------------------------------------------------
# The stage runs four times. Round 1 repairs 14_clip on its extraction,
# and sizes the nets that it makes on placement estimates; rounds 2 to 4
# repair the previous round's result on its own extraction, and a round
# that finds no miss there changes nothing. In run 018 a single round left
# 49 slew and 5 capacitance pins over their limits at ss, on repair
# buffers sized for estimated nets (a buffer on a scan net took 190 fF).
set round [expr {[info exists ::env(CLIP_ROUND)] ? $::env(CLIP_ROUND) : 1}]
set source [expr {$round == 1 ? "14_clip" : "15_clip_eco"}]

# A cell is new if release 1.3's database lacks it. The release's cells are
# listed in a session of their own; the ECO's diodes and repair buffers
# have names of the flow's kinds, so their names do not tell.
set release_list $build_dir/15_clip_eco.release_cells
set script $build_dir/15_clip_eco.release_cells.tcl
set channel [open $script w]
puts $channel [list read_db $::env(ECO_START)]
puts $channel "set out \[open [list $release_list] w\]"
puts $channel {foreach inst [[ord::get_db_block] getInsts] { puts $out [$inst getName] }}
puts $channel {close $out}
close $channel
file delete -force $release_list
exec openroad -no_init -exit -threads 1 $script >@ stdout 2>@ stderr
set channel [open $release_list r]
set release_cells [dict create]
foreach name [split [string trim [read $channel]] \n] { dict set release_cells $name 1 }
close $channel
if {[dict size $release_cells] < 1000} { error "clip: $release_list lists [dict size $release_cells] cells" }
proc is_new {inst} { return [expr {![dict exists $::release_cells [$inst getName]]}] }

set spef_files [extract_corners $source $repair_roles]
open_timed $source $spef_files
set before [timing_figures]
step_log "round $round, extracted $source: [figures_text $before]"
set after $before
set repaired 0
set isolated {}
set slew_buffers {}
set path_splits {}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Only the ECO may change: every cell of the release is kept from resizing
# and removal, so that repair can add cells but never moves or changes one
# of the release. New cells are legalized with the others locked, and the
# nets whose pins changed are routed again with the trunk held.
if {[timing_misses $before]} {
    set block [ord::get_db_block]
    set original [dict create]
    foreach inst [$block getInsts] { dict set original [$inst getName] [[$inst getMaster] getName] }
    set_dont_use [get_lib_cells [lmap pattern $repair_dont_use { string cat */ $pattern }]]

    trunk_wire::hold
    set saved_fill [save_fill]
    set placed [dict create]
    set connections [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set connections [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    }
    if {![grt::have_routes]} { error "clip: $source holds no route guides" }
    set_routing_layers -signal $signal_layers -clock $clock_layers
    grt::set_allow_congestion 1
    grt::set_congestion_iterations 10
    global_route -start_incremental

    # A release net whose new loads lie over 100 um from its driver gets a
    # new buffer beside the driver for those loads, so that the driver
    # sees one short load more and the long wire hangs on a new cell that
    # repair may size. Without it, run 018's repair left 108 slew and 8
    # capacitance pins over their limits, against none in the release, on
    # release nets that repair may not change.
    set far_load [ord::microns_to_dbu 100.0]
    set isolated {}
    set candidates [dict create]
    foreach inst [$block getInsts] {
        if {![is_new $inst]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK RESET_B SCE}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [is_new [$driver getInst]]} continue
            dict lappend candidates [$net getName] $iterm
        }
    }
    dict for {name loads} $candidates {
        set net [$block findNet $name]
        lassign [iterm_point [$net getFirstOutput]] dx dy
        set reach 0
        foreach iterm $loads {
            lassign [iterm_point $iterm] lx ly
            set reach [expr {max($reach, abs($lx - $dx) + abs($ly - $dy))}]
        }
        if {$reach < $far_load} continue
        set index [llength $isolated]
        set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
        insert_buffer -buffer_cell $isolation_buffer -load_pins $pins \
            -location [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] \
            -buffer_name clip_eco_split_$index -net_name clip_eco_split_net_$index
        lappend isolated [list $name [llength $loads] [ord::dbu_to_microns $reach]]
    }
    step_log "[llength $isolated] release nets with new loads over 100 um away split by a new buffer"

    # Fill is out by now: a kept cell cannot be removed. Repair sees only
    # the nets that new cells drive: every other net is kept, and so is
    # every cell of the release but the loads of those nets, since the
    # resizer cannot buffer a net in front of a kept load (RSZ-3006 on a
    # counter's output in run 018). A net that a release cell drives stays
    # kept even where new cells load it: given those, the resizer stopped
    # on the scan net from u_chan_q.u_update.step[12] to a new flop
    # (RSZ-3006 again), so such nets are timed and checked but not
    # repaired. The check after legalization fails if a release cell
    # changed.
    set free_nets [dict create]
    foreach inst [$block getInsts] {
        if {![is_new $inst]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE} || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[$net getSigType] in {POWER GROUND CLOCK}} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_new [$driver getInst]]} continue
            dict set free_nets [$net getName] $net
        }
    }
    set free_cells [dict create]
    foreach inst [$block getInsts] {
        if {[is_new $inst]} { dict set free_cells [$inst getName] 1 }
    }
    dict for {name net} $free_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_new [$driver getInst]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { dict set free_cells [[$iterm getInst] getName] 1 }
        }
    }
    set kept_nets 0
    foreach net [$block getNets] {
        if {[dict exists $free_nets [$net getName]] || [$net getSigType] in {POWER GROUND}} continue
        $net setDoNotTouch 1
        incr kept_nets
    }
    set kept 0
    foreach inst [$block getInsts] {
        if {[dict exists $free_cells [$inst getName]]} continue
        $inst setDoNotTouch 1
        incr kept
    }
    step_log "repair sees [dict size $free_nets] nets and [dict size $free_cells] cells; $kept_nets nets and $kept cells kept"

    # No margin here: with the flow's 10%, the resizer took up release nets
    # that meet the limits, behind a free load of a new cell, and stopped
    # on their kept loads (RSZ-3006 on u_chan_q.u_update.step[12], run 018).
    repair_design -slew_margin 0 -cap_margin 0
    repair_timing -setup -setup_margin $setup_margin_ns
    repair_timing -hold -hold_margin $hold_margin_ns
    step_log "after repair on the extraction: [figures_text [timing_figures]]"

    # What the repair leaves on the extraction: nets over a limit get a
    # buffer beside their driver, and release paths that miss setup lose
    # the load of other paths at one net (clip_misses.tcl). Both stay
    # timed on the extraction of the nets as they were until the next
    # round extracts them again.
    set slew_buffers [buffer_limit_misses $free_nets clip_slew_$round 0.5]
    set path_splits [split_release_paths clip_setup_$round 10 0.5]
    step_log "[llength $slew_buffers] nets over a limit given a buffer beside the driver, [llength $path_splits] release paths split"

    # The repair above times the extracted nets, but a net that it makes
    # has no parasitics (EST-0027) and counts as pin load alone, so a
    # buffer it adds can be left driving a long wire: a clkbuf_1 for 675 um
    # to the read mux beside the bridge, 150 fF and 2.7 ns at ss. A second
    # repair of the free nets on placement estimates, which the resizer
    # renews for every net it changes, sees those wires.
    estimate_parasitics -placement
    repair_design -slew_margin 0 -cap_margin 0
    step_log "after repair on placement estimates: [figures_text [timing_figures]]"

    # The release's cells are locked; the new ones, some of them resized
    # by repair, are legalized with the repair's buffers.
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $placed [$inst getName]] || [is_new $inst]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $tie_cell -left 1 -right 1
    set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set moved {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $placed $name] || ![dict exists $release_cells $name]} continue
        if {[dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} { lappend moved $name }
    }
    if {[llength $moved]} { error "clip: repair moved or resized [llength $moved] cells of the release, first [lindex $moved 0]" }

    set touched [dict create]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$net getSigType] in {POWER GROUND}} continue
        if {![dict exists $connections $name] || [dict get $connections $name] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]} {
            dict set touched $name $net
        }
    }
    # As in 14_clip, a net that only gained pins keeps its wire.
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {[dict exists $connections $name]} {
            set now [lmap iterm [$net getITerms] { $iterm getName }]
            set lost [lmap pin [dict get $connections $name] { if {$pin in $now} continue; set pin }]
            if {![llength $lost]} continue
        }
        odb::dbWire_destroy $wire
    }
    set repaired [dict size $touched]
    global_route -end_incremental -allow_congestion -congestion_iterations 10
    restore_fill $saved_fill
    detailed_route -output_drc $report_dir/15_clip_eco.drc.rpt -verbose 1
    step_log "[dict size $touched] nets routed again, [drt::detailed_route_num_drvs] routing violations"
    # Repair is over, and the antenna diodes connect to kept nets too.
    foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
    foreach net [$block getNets] { $net setDoNotTouch 0 }
    # global_connect skips cells marked do not touch (ODB-0383), such as a
    # buffer that took a release net's loads; they are connected now.
    global_connect
    lassign [clip_antenna_rounds 15_clip_eco] antennas antenna_rounds antenna_diodes
    if {$antennas} { error "clip: $antennas antenna nets after the repair's route and $antenna_rounds antenna rounds" }
    trunk_wire::release
    check_supplies
    clock_trunk::fix
    check_placement -verbose
    if {![design_is_routed -verbose]} { error "clip: the design has unrouted nets" }
    save_checkpoint 15_clip_eco
    set added [llength [lsearch -all -not -inline [lmap inst [$block getInsts] { expr {[dict exists $original [$inst getName]] ? 1 : 0} }] 1]]
    step_log "repair added $added cells"

    # 16_clip_final times the saved database on this extraction.
    set after [timing_figures]
    set spef_files [extract_corners 15_clip_eco $repair_roles]
} else {
    # Nothing to mend: the database and its extraction are taken as they
    # are, dated now so that make sees the stage as done.
    if {$source ne "15_clip_eco"} {
        file copy -force $build_dir/$source.odb $build_dir/15_clip_eco.odb
        foreach role $repair_roles {
            set corner [role_corner $role]
            file copy -force [dict get $spef_files $role] $build_dir/15_clip_eco.$corner.spef
        }
    }
    file mtime $build_dir/15_clip_eco.odb [clock seconds]
    foreach role $repair_roles { file mtime $build_dir/15_clip_eco.[role_corner $role].spef [clock seconds] }
    step_log "round $round: no miss on $source's extraction, 15_clip_eco is $source"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set channel [open $report_dir/15_clip_eco.txt [expr {$round == 1 ? "w" : "a"}]]
puts $channel "[expr {$round == 1 ? "" : "\n"}]Round $round: extraction of $source and repair of the new cells only"
puts $channel [format "  %-34s %12d" "nets routed again by repair" $repaired]
puts $channel [format "  %-34s %12d" "release nets split by a buffer" [llength $isolated]]
foreach entry $isolated { puts $channel [format "    %-48s %3d new loads, %8.1f um" {*}$entry] }
puts $channel [format "  %-34s %12d" "nets over a limit buffered" [llength $slew_buffers]]
foreach entry $slew_buffers { puts $channel [format "    %-48s %s net, driver %s, %d loads behind %s" {*}$entry] }
puts $channel [format "  %-34s %12d" "release paths split after repair" [llength $path_splits]]
foreach entry $path_splits {
    lassign $entry endpoint slack net driver loads cap buffer
    puts $channel [format "    %-48s %8.4f ns: %s (%s, %.1f fF), %d loads behind %s" $endpoint $slack $net $driver $cap $loads $buffer]
}
reset_tree::write_figures $channel "Slack on $source's extraction (ns)" [dict remove $before violations]
puts $channel [format "  slew pins over %d, capacitance pins over %d" {*}[dict get $before violations]]
reset_tree::write_figures $channel "Slack after repair, on placement estimates (ns)" [dict remove $after violations]
puts $channel [format "  slew pins over %d, capacitance pins over %d" {*}[dict get $after violations]]
close $channel
if {[timing_misses $after]} { stage_log "misses left after repair: [figures_text $after]" }
