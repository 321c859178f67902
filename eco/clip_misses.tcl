# ---------------------------------------------------------------------------
# clip_misses.tcl  --  slew and setup misses that the ECO's repair leaves
# ---------------------------------------------------------------------------
# Sourced by 15_clip_eco.tcl, which times the database on its extraction
# first. Each procedure returns what it changed, one list per change.

# The pins that report_check_types names as over a limit; an unparsed
# table line or a pin not in the database stops the stage.
proc clip_limit_pins {kind} {
    sta::redirect_string_begin
    report_check_types $kind -violators
    set text [sta::redirect_string_end]
    set block [ord::get_db_block]
    set found {}
    set table 0
    foreach line [split $text "\n"] {
        if {[string match -* $line]} { set table 1; continue }
        if {[string trim $line] eq "" || [string match "max *" $line]} { set table 0; continue }
        if {!$table} continue
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
            error "clip: unparsed line of report_check_types $kind: '$line'"
        }
        if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
            if {[$block findBTerm $name] ne "NULL"} continue
            error "clip: report_check_types $kind names '$name', which is no pin"
        }
        set iterm NULL
        foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name]] {
            set inst [$block findInst $candidate]
            if {$inst ne "NULL"} { set iterm [$inst findITerm $term_name]; break }
        }
        if {$iterm eq "NULL"} { error "clip: no pin $name in the database" }
        if {$iterm ni $found} { lappend found $iterm }
    }
    return $found
}

# Loads moved behind a new buffer
# The given loads of net move to a new buf_4 beside its driver. Kept nets
# and cells (the release's) are set free for the insertion alone, and the
# new buffer and its net are kept if the net was, since the resizer
# cannot buffer in front of a kept load. insert_buffer appends a number
# to the names that it is given; the buffer's name is returned.
proc move_loads_behind_buffer {net driver loads name} {
    set kept [lmap object [list $net {*}[lmap iterm $loads { $iterm getInst }]] {
        if {![$object isDoNotTouch]} continue
        set object
    }]
    foreach object $kept { $object setDoNotTouch 0 }
    lassign [iterm_point $driver] x y
    set pins [lmap iterm $loads { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $name -net_name ${name}_net
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[string match ${name}* [[$iterm getInst] getName]]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} { error "clip: insert_buffer put no $name on [$net getName]" }
    if {[llength $kept]} { lappend kept $buffer [[$buffer findITerm X] getNet] }
    foreach object $kept { $object setDoNotTouch 1 }
    return [$buffer getName]
}

# The loads of net that have min_slack_ns of setup slack or more
proc loads_with_slack {net min_slack_ns {skip {}}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] eq $skip} continue
        set load_slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$load_slack eq "" || $load_slack < $min_slack_ns} { return {} }
        lappend found $iterm
    }
    return $found
}

# Nets over the slew or capacitance limit on the extraction
# repair_design buffers a net by its own wire estimate, so a net that the
# estimate puts under the limit and the extraction over it keeps its
# driver alone: in run 022b clip_eco_117 (nor3_4) drove 153 um to
# u_chan_i.u_regs.clip_count[0]/D, 71 fF and 1.17 ns at ss, after a repair
# on the extraction that only resized the gate. The resizer may not touch
# a net that a release cell drives, and such a net can go over a limit by
# a new load: in run 023a round 2's new buffer on place12104's net, which
# met the limit in the release, put that net at 1.0003 ns. Each net over
# a limit gets a buf_4 beside its driver for all its loads, so that the
# driver sees one short load and the wire hangs on the buffer. A net of
# the release is moved only if every load has min_slack_ns of setup
# slack, since the buffer delays them all; the others are left and
# logged.
proc buffer_limit_misses {free_nets prefix min_slack_ns} {
    set nets [dict create]
    foreach iterm [concat [clip_limit_pins -max_slew] [clip_limit_pins -max_capacitance]] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set nets [$net getName] $net
    }
    set changes {}
    set index 0
    dict for {name net} $nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            stage_log "net $name over a limit has no cell driver; left"
            continue
        }
        if {[sta::is_clock [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]} {
            stage_log "net $name over a limit is a clock net; left"
            continue
        }
        if {[dict exists $free_nets $name]} {
            set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
            set kind free
        } else {
            set loads [loads_with_slack $net $min_slack_ns]
            set kind release
        }
        if {![llength $loads]} {
            stage_log "$kind net $name over a limit: no loads to move (a load under $min_slack_ns ns of slack); left"
            continue
        }
        set buffer [move_loads_behind_buffer $net $driver $loads ${prefix}_$index]
        lappend changes [list $name $kind [[$driver getInst] getName] [llength $loads] $buffer]
        incr index
    }
    return $changes
}

# Release paths that miss setup on the extraction
# The ECO may not resize a cell of the release, and the resizer leaves a
# path of release cells as it is. In run 022b u_chan_q.u_update.current[0]
# to offset_next[0] lost 0.036 ns against the release, from wire that
# the ECO's routes laid beside its nets (net8060 and net7949 took 1.5 and
# 0.9 fF more, though neither was routed again), and ended 0.0017 ns short.
# On each such path, the release net of the most load among those whose
# other loads all have min_slack_ns of setup slack or more keeps only the
# path's load; the others move behind a buf_4 beside the driver, which
# costs them a buffer's delay. The nets keep their extracted parasitics
# until they are routed again, so the gain shows only on the next
# extraction. Paths are taken from the worst, at most max_splits of them.
proc split_release_paths {prefix max_splits min_slack_ns} {
    set changes {}
    set tried [dict create]
    set index 0
    set ends [find_timing_paths -path_delay max -group_path_count $max_splits -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
    foreach end $ends {
        set slack [expr {[$end slack] * 1e9}]
        if {$slack >= 0} continue
        set endpoint [get_full_name [$end pin]]
        set path_pins [[$end path] pins]
        set best ""
        set best_cap 0.0
        for {set i 0} {$i < [llength $path_pins]} {incr i} {
            set pin [lindex $path_pins $i]
            if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output" || [sta::is_clock $pin]} continue
            set driver [sta::sta_to_db_pin $pin]
            if {$driver eq "NULL" || [is_new [$driver getInst]]} continue
            set net [$driver getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $tried [$net getName]]} continue
            # The path's load of this net is a neighbour in the list,
            # whichever way the list runs.
            set on_path ""
            foreach j [list [expr {$i - 1}] [expr {$i + 1}]] {
                if {$j < 0 || $j >= [llength $path_pins]} continue
                set neighbour [sta::sta_to_db_pin [lindex $path_pins $j]]
                if {$neighbour eq "NULL" || [$neighbour getNet] eq "NULL" || [[$neighbour getNet] getName] ne [$net getName]} continue
                if {[$neighbour isInputSignal]} { set on_path [list [[$neighbour getInst] getName] [[$neighbour getMTerm] getName]] }
            }
            if {$on_path eq ""} continue
            set others [loads_with_slack $net $min_slack_ns $on_path]
            if {![llength $others]} continue
            set cap [[$pin net] capacitance [sta::cmd_scene] max]
            if {$best eq "" || $cap > $best_cap} { set best [list $net $driver $others]; set best_cap $cap }
        }
        if {$best eq ""} {
            stage_log "release path to $endpoint ([format %.4f $slack] ns): no net on it whose other loads have $min_slack_ns ns of slack"
            continue
        }
        lassign $best net driver others
        dict set tried [$net getName] 1
        set buffer [move_loads_behind_buffer $net $driver $others ${prefix}_$index]
        incr index
        lappend changes [list $endpoint $slack [$net getName] [[$driver getInst] getName] [llength $others] [expr {$best_cap * 1e15}] $buffer]
    }
    return $changes
}
