# ---------------------------------------------------------------------------
# 14_clip.tcl  --  clipped-sample counters written into release 1.3
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow session.tcl]
source $flow_dir/clock_trunk.tcl
source $flow_dir/reset_tree.tcl
source $flow_dir/trunk_wire.tcl
source [file join [file dirname [info script]] clip_fill.tcl]
source [file join [file dirname [info script]] clip_antenna.tcl]
set_thread_count $stage_threads
set started [clock seconds]

proc step_log {text} {
    stage_log [format "%5.1f min  %s" [expr {([clock seconds] - $::started) / 60.0}] $text]
}

set start_db $::env(ECO_START)
read_timing_views
read_db $start_db
set block [ord::get_db_block]
set db [ord::get_db]
source $build_dir/clip_cells.tcl
step_log "read $start_db and [llength $clip_cells] cells of the difference"

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------
proc odb_name {name} { return [string map {[ \\[ ] \\]} $name] }

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [odb_name $name]]
    if {$inst eq "NULL"} { error "clip: no instance $name in the release database" }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "clip: $name/$pin has no net" }
    return [$iterm getNet]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { return [centre [$iterm getInst]] }
    return [list $x $y]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# ---------------------------------------------------------------------------
# Inputs of the difference
# ---------------------------------------------------------------------------
# Every input is a register output of release 1.3, whose names the
# synthesis keeps, and every output replaces the data input of a held
# register of the bridge. The clocks, the reset and the scan pins are
# chosen below for each new flop.
set inputs [dict create]
set anchors [dict create]
proc register_input {key name} {
    dict set ::inputs $key [pin_net $name Q]
    dict set ::anchors $key [centre [find_inst $name]]
}
foreach channel {i q} {
    for {set bit 21} {$bit <= 26} {incr bit} {
        register_input in:total_${channel}\[$bit\] u_chan_${channel}.u_correct.stage6_total\[$bit\]
    }
    register_input in:valid_$channel u_chan_${channel}.u_correct.stage7_valid
}
register_input in:req_synced u_bridge.u_req_sync.sync_second
register_input in:req_seen   u_bridge.req_seen
register_input in:held_write u_bridge.held_write
for {set bit 0} {$bit < 12} {incr bit} {
    register_input in:held_addr\[$bit\] u_bridge.held_addr\[$bit\]
}

set outputs [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
    set name u_bridge.held_rdata\[$bit\]
    dict set inputs in:rdata_old\[$bit\] [pin_net $name D]
    dict set anchors in:rdata_old\[$bit\] [centre [find_inst $name]]
    dict set outputs out:rdata_new\[$bit\] [[find_inst $name] findITerm D]
    dict set anchors out:rdata_new\[$bit\] [centre [find_inst $name]]
}
dict set inputs in:error_old [pin_net u_bridge.held_error D]
dict set anchors in:error_old [centre [find_inst u_bridge.held_error]]
dict set outputs out:error_new [[find_inst u_bridge.held_error] findITerm D]
dict set anchors out:error_new [centre [find_inst u_bridge.held_error]]
set chosen_later {in:pipe_clk_i in:pipe_clk_q in:regs_clk_i in:regs_clk_q in:rst_sync_n}

# ---------------------------------------------------------------------------
# Routing state before the change
# ---------------------------------------------------------------------------
# As in the release's ECO: the trunk is held as special wiring, fill comes
# out, and the global router holds the database's guides before the first
# net changes, so that it routes exactly the nets that change.
trunk_wire::hold
set saved_fill [save_fill]
set placed [dict create]
set connections [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set connections [$net getName] [net_pins $net]
}
if {![grt::have_routes]} { error "clip: the release database holds no route guides" }
set_routing_layers -signal $signal_layers -clock $clock_layers
grt::set_allow_congestion 1
grt::set_congestion_iterations 10
global_route -start_incremental

# ---------------------------------------------------------------------------
# Cells and nets
# ---------------------------------------------------------------------------
set new_insts {}
set new_flops {}
set nets [dict create]
proc clip_net {key} {
    if {[dict exists $::nets $key]} { return [dict get $::nets $key] }
    if {[dict exists $::inputs $key]} {
        set net [dict get $::inputs $key]
    } else {
        set name clip_eco_[string map {in: "" out: "" \[ _ \] ""} $key]
        set net [odb::dbNet_create [ord::get_db_block] $name]
        if {$net eq "NULL"} { error "clip: net $name exists already" }
    }
    dict set ::nets $key $net
    return $net
}

foreach entry $clip_cells {
    lassign $entry name master_name pins
    set twin [scan_twin $master_name]
    if {$twin ne ""} { set master_name $twin }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "clip: no master $master_name" }
    set inst [odb::dbInst_create $block $master [odb_name $name]]
    if {$inst eq "NULL"} { error "clip: instance $name exists already" }
    lappend new_insts $inst
    if {$twin ne ""} { lappend new_flops $inst }
    foreach {pin key} $pins {
        if {$key in $chosen_later} continue
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "clip: $master_name has no pin $pin" }
        $iterm connect [clip_net $key]
    }
}

# The held registers take the new data and error nets.
dict for {key iterm} $outputs {
    if {![dict exists $nets $key]} { error "clip: the difference leaves $key undriven" }
    $iterm disconnect
    $iterm connect [dict get $nets $key]
}
step_log "[llength $new_insts] cells and [llength $new_flops] scan flops created"

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Each new cell goes to the mean of the cells that it connects to: the
# driving register for an input of the difference, the held register for
# an output, and the other new cells for a net inside it. A few passes
# settle the cells that connect only to each other.
set position [dict create]
set neighbours [dict create]
foreach entry $clip_cells inst $new_insts {
    lassign $entry name master_name pins
    set fixed {}
    set linked {}
    foreach {pin key} $pins {
        if {$key in $chosen_later} continue
        if {[dict exists $anchors $key]} {
            lappend fixed [dict get $anchors $key]
        } else {
            foreach other_entry $clip_cells other $new_insts {
                if {$other eq $inst} continue
                if {[lsearch -exact [lindex $other_entry 2] $key] >= 0} { lappend linked $other }
            }
        }
    }
    dict set neighbours $inst [list $fixed $linked]
}
set all_anchors [dict values $anchors]
set mean_x [expr {[tcl::mathop::+ {*}[lmap point $all_anchors { lindex $point 0 }]] / [llength $all_anchors]}]
set mean_y [expr {[tcl::mathop::+ {*}[lmap point $all_anchors { lindex $point 1 }]] / [llength $all_anchors]}]
foreach inst $new_insts { dict set position $inst [list $mean_x $mean_y] }
proc settle {movable} {
    for {set pass 0} {$pass < 60} {incr pass} {
        foreach inst $movable {
            lassign [dict get $::neighbours $inst] fixed linked
            set points [concat $fixed [lmap other $linked { dict get $::position $other }]]
            if {![llength $points]} continue
            set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
            set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
            dict set ::position $inst [list $x $y]
        }
    }
}
settle $new_insts

# ---------------------------------------------------------------------------
# Clock taps
# ---------------------------------------------------------------------------
# Each flop takes a tap of its own gate: the channel's pipeline gate for
# the clip flag, the free-running gate of the registers for the counter.
# A tap keeps the tree's rule of at most 12 clock pins within 80 um, so the
# trunk and every gate stay as they are.
set tap_pins [dict create]
set tap_nets [dict create]
set tap_gates [dict create]
foreach tap [clock_trunk::taps] {
    set leaves [clock_trunk::leaves $tap]
    if {![llength $leaves]} continue
    set gate [[[[$tap findITerm A] getNet] getFirstOutput] getInst]
    dict set tap_pins $tap [lmap iterm $leaves { iterm_point $iterm }]
    dict set tap_nets $tap [[lindex $leaves 0] getNet]
    dict set tap_gates $tap [string map {\\ ""} [$gate getName]]
}

proc flop_branch {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^u_chan_([iq])\.u_correct\.stage7_clip$} $name -> channel]} { return u_chan_$channel.u_gate_pipe. }
    if {[regexp {^u_chan_[iq]\.u_regs\.clip_count} $name]} { return u_gate_free. }
    error "clip: no clock branch for $name"
}

# Free sites
# Fill is out, so a site is free where no cell, macro or macro halo stands.
set rows [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * [[$row getSite] getWidth]}] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set occupied [dict create]
proc occupy {x0 y0 x1 y1} {
    dict for {y row} $::rows {
        if {$y + $::row_height <= $y0 || $y >= $y1} continue
        dict lappend ::occupied $y [list $x0 $x1]
    }
}
set halo [clock_trunk::dbu $macro_halo]
foreach inst [$block getInsts] {
    if {$inst in $new_insts} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        occupy [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } else {
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# The free site nearest to a point for a cell of the given width, with its
# lower left corner inside a window, or "" if there is none. The cell keeps
# cell_pad of free sites on either side. Run 018's first try legalized the
# new cells into the narrowest gaps of the centre band, and its first
# detailed route left 5,821 violations around them, most on the new nets.
set cell_pad [expr {4 * $site_width}]

# Rows beside the macros are left alone. The macro gaps carry the write
# data and read addresses of the macros, and new cells that settled there
# in run 018 held the detailed route at several hundred violations.
set macro_bands {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_bands [list [expr {[$box yMin] - $halo - $row_height}] [expr {[$box yMax] + $halo}]]
}
# The gates that drive the held registers' data and error inputs, or take
# their old data, are the exception: those registers stand in the gap
# between the I row's capture and accumulator macros and above it, and
# the slowest release path into them (from held_addr on pclk) leaves about
# 0.9 ns for the new gates at ss. In run 018's seventh try, with every
# gate kept out of those rows, these gates went up to 263 um away, their
# nets took 0.5 pF from minimum-size drivers, and the extracted slack of
# the held data was -53.7 ns at ss.
set allow_macro_rows 0
proc beside_macro {y} {
    if {$::allow_macro_rows} { return 0 }
    foreach band $::macro_bands {
        if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} { return 1 }
    }
    return 0
}

proc free_site {width point window} {
    lassign $point px py
    lassign $window wx0 wy0 wx1 wy1
    set best ""
    dict for {y segments} $::rows {
        if {$y < $wy0 || $y > $wy1 || [beside_macro $y]} continue
        foreach row $segments {
            lassign $row rx0 rx1 orient
            if {$rx1 < $wx0 || $rx0 > $wx1 + $width} continue
            set spans [lsort -integer -index 0 [expr {[dict exists $::occupied $y] ? [dict get $::occupied $y] : {}}]]
            set free_from $rx0
            foreach span [concat $spans [list [list $rx1 $rx1]]] {
                lassign $span x0 x1
                set x0 [expr {min($x0, $rx1)}]
                set low [expr {max($free_from + $::cell_pad, $wx0)}]
                set high [expr {min($x0 - $::cell_pad, $wx1 + $width) - $width}]
                if {$low <= $high} {
                    set x [expr {$px - $width / 2}]
                    set x [expr {$x < $low ? $low : ($x > $high ? $high : $x)}]
                    set x [expr {$rx0 + (($x - $rx0 + $::site_width - 1) / $::site_width) * $::site_width}]
                    if {$x > $high} { set x [expr {$x - $::site_width}] }
                    if {$x >= $low} {
                        set gap [expr {abs($x + $width / 2 - $px) + abs($y + $::row_height / 2 - $py)}]
                        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $x $y $orient] }
                    }
                }
                set free_from [expr {max($free_from, $x1)}]
            }
        }
    }
    return $best
}

# Leaves of the sample domain's reset tree, which keep the tree's rule of
# at most 16 loads within 150 um
set leaf_loads [dict create]
foreach inst [$block getInsts] {
    if {$inst in $new_insts} continue
    if {![string match u_chan_* [$inst getName]]} continue
    set iterm [$inst findITerm RESET_B]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ${reset_tree::prefix}_* [[$driver getInst] getName]]} continue
    if {[dict exists $leaf_loads $net]} continue
    set points {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} { lappend points [iterm_point $load] }
    }
    dict set leaf_loads $net $points
}
set reset_rule [clock_trunk::dbu $reset_tree::cluster_um]
set tap_rule [clock_trunk::dbu $clock_trunk::tap_span_um]

# Window of a cell's lower left corner that keeps its pin within the rule
# of a group of pins, with 2 um to spare, in either row orientation.
set rule_margin [clock_trunk::dbu 2.0]
proc pin_window {points rule master pin} {
    set box [[lindex [[$master findMTerm $pin] getMPins] 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    lassign [clock_trunk::extent $points] lx ly ux uy
    set window [list [expr {$ux - $rule + $::rule_margin - $pin_x}] [expr {$uy - $rule + $::rule_margin}] \
                     [expr {$lx + $rule - $::rule_margin - $pin_x}] [expr {$ly + $rule - $::rule_margin - $::row_height}]]
    lassign $window x0 y0 x1 y1
    if {$x0 > $x1 || $y0 > $y1} { return "" }
    return $window
}

# Each flop goes to the free site nearest to its place where its clock pin
# keeps a tap of its gate within the tap rule and, for a counter flop, its
# reset pin keeps a reset leaf within the leaf rule.
set far [clock_trunk::dbu 1200.0]
set flop_tap [dict create]
set flop_leaf [dict create]
# A counter's flops aim at the centre of their channel's register block,
# where the RTL holds them, rather than at the mean of the gates that they
# feed. In run 018's seventh try they aimed there, and the taps with room
# split each counter between the bridge's upper end and the register
# block, 500 um apart: the counter's own nets reached 1,210 um and its
# slack -71.5 ns at ss.
set regs_centre [dict create]
foreach channel {i q} {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {![string match u_chan_${channel}.u_regs.* $name] || [string match *clip_count* $name]} continue
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "clip: no register block cell of channel $channel" }
    dict set regs_centre $channel [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
foreach inst $new_flops {
    set branch [flop_branch $inst]
    set point [dict get $position $inst]
    if {[regexp {^u_chan_([iq])\.u_regs\.clip_count} [string map {\\ ""} [$inst getName]] -> channel]} {
        set point [dict get $regs_centre $channel]
    }
    set master [$inst getMaster]
    set width [$master getWidth]
    set tap_windows {}
    foreach tap [dict keys $tap_pins] {
        if {![string match $branch* [dict get $tap_gates $tap]]} continue
        set points [dict get $tap_pins $tap]
        if {[llength $points] >= $clock_trunk::leaf_loads} continue
        if {[distance $point [lindex $points 0]] > $far} continue
        set window [pin_window $points $tap_rule $master CLK]
        if {$window ne ""} { lappend tap_windows [list $tap $window] }
    }
    set leaf_windows [list [list "" [list -$far -$far [expr {2 * $far * 10}] [expr {2 * $far * 10}]]]]
    if {[$inst findITerm RESET_B] ne "NULL"} {
        set leaf_windows {}
        dict for {net points} $leaf_loads {
            if {[llength $points] >= $reset_tree::leaf_loads} continue
            if {[distance $point [lindex $points 0]] > $far} continue
            set window [pin_window $points $reset_rule $master RESET_B]
            if {$window ne ""} { lappend leaf_windows [list $net $window] }
        }
    }
    set pairs {}
    foreach tap_entry $tap_windows {
        lassign $tap_entry tap tap_window
        foreach leaf_entry $leaf_windows {
            lassign $leaf_entry leaf leaf_window
            lassign $tap_window ax0 ay0 ax1 ay1
            lassign $leaf_window bx0 by0 bx1 by1
            set window [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
            lassign $window x0 y0 x1 y1
            if {$x0 > $x1 || $y0 > $y1} continue
            set nearest [list [expr {min(max([lindex $point 0], $x0), $x1)}] [expr {min(max([lindex $point 1], $y0), $y1)}]]
            lappend pairs [list [distance $point $nearest] $tap $leaf $window]
        }
    }
    # Where no window holds a gap that wide, the pad narrows.
    set best ""
    foreach pad_sites {4 2 1} {
        set cell_pad [expr {$pad_sites * $site_width}]
        foreach pair [lrange [lsort -integer -index 0 $pairs] 0 59] {
            lassign $pair gap tap leaf window
            set site [free_site $width $point $window]
            if {$site eq ""} continue
            if {$best eq "" || [lindex $site 0] < [lindex $best 0 0]} { set best [list $site $tap $leaf] }
        }
        if {$best ne ""} break
    }
    set cell_pad [expr {4 * $site_width}]
    if {$best eq ""} { error "clip: no free site near [$inst getName] keeps a tap of $branch* and a reset leaf within their rules" }
    lassign $best site tap leaf
    lassign $site gap x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    occupy $x $y [expr {$x + $width}] [expr {$y + $row_height}]
    dict set position $inst [centre $inst]
    dict lappend tap_pins $tap [iterm_point [$inst findITerm CLK]]
    dict set flop_tap $inst $tap
    if {$leaf ne ""} {
        dict lappend leaf_loads $leaf [iterm_point [$inst findITerm RESET_B]]
        dict set flop_leaf $inst $leaf
    }
}

# The gates at the held registers (see beside_macro) aim at their register
# alone, and the other gates settle around them and the placed flops.
set held_keys [lsearch -all -inline -regexp [concat [dict keys $outputs] [dict keys $inputs]] {^(out:|in:rdata_old|in:error_old)}]
set held_gates {}
foreach entry $clip_cells inst $new_insts {
    if {$inst in $new_flops} continue
    foreach {pin key} [lindex $entry 2] {
        if {$key ni $held_keys} continue
        set fixed [lindex [dict get $neighbours $inst] 0]
        dict set position $inst [list [expr {[tcl::mathop::+ {*}[lmap p $fixed { lindex $p 0 }]] / [llength $fixed]}] \
                                      [expr {[tcl::mathop::+ {*}[lmap p $fixed { lindex $p 1 }]] / [llength $fixed]}]]
        lappend held_gates $inst
        break
    }
}
settle [lmap inst $new_insts { if {$inst in $new_flops || $inst in $held_gates} continue; set inst }]

# The gates go one by one to the free site nearest to their place, within
# 400 um, so that no cell of the release moves.
set reach [clock_trunk::dbu 400.0]
foreach inst $new_insts {
    if {$inst in $new_flops} continue
    set allow_macro_rows [expr {$inst in $held_gates}]
    set point [dict get $position $inst]
    lassign $point x y
    set width [[$inst getMaster] getWidth]
    set site ""
    foreach pad_sites {4 2 1} {
        set cell_pad [expr {$pad_sites * $site_width}]
        set site [free_site $width $point [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]]
        if {$site ne ""} break
    }
    set cell_pad [expr {4 * $site_width}]
    if {$site eq ""} { error "clip: no free site within 400 um of ([lmap value $point { ord::dbu_to_microns [expr {int($value)}] }]) for [$inst getName]" }
    lassign $site gap x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    occupy $x $y [expr {$x + $width}] [expr {$y + $row_height}]
}
set allow_macro_rows 0

# An input net of the difference whose new loads reach over 50 um from its
# release driver gets a buffer beside that driver, which takes the new
# loads. The release net then gains one short branch, and the long wire
# hangs on a new cell that repair may size. In run 018 the new loads of
# u_bridge.held_write took its net from 27 to 71 fF and its slew from 0.41
# to 1.06 ns at ss, and a buffer put in by the repair stage after routing
# left u_chan_i._6599_ at 1.12 ns, because its net had been routed again.
set split_reach [clock_trunk::dbu 50.0]
set split_buffer sky130_fd_sc_hd__buf_4
set splits {}
dict for {key net} $inputs {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] in $new_insts} continue
    set driver_point [iterm_point $driver]
    set loads {}
    set far_reach 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] ni $new_insts} continue
        lappend loads $iterm
        set far_reach [expr {max($far_reach, [distance $driver_point [iterm_point $iterm]])}]
    }
    if {$far_reach < $split_reach} continue
    set index [llength $splits]
    set buffer [odb::dbInst_create $block [$db findMaster $split_buffer] clip_split_$index]
    set split_net [odb::dbNet_create $block clip_split_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $split_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $split_net
    }
    set allow_macro_rows 1
    set width [[$buffer getMaster] getWidth]
    lassign $driver_point x y
    set site ""
    foreach pad_sites {4 2 1} {
        set cell_pad [expr {$pad_sites * $site_width}]
        set site [free_site $width $driver_point [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]]
        if {$site ne ""} break
    }
    set cell_pad [expr {4 * $site_width}]
    set allow_macro_rows 0
    if {$site eq ""} { error "clip: no free site within 400 um of the driver of [$net getName] for its buffer" }
    lassign $site gap x y orient
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    occupy $x $y [expr {$x + $width}] [expr {$y + $row_height}]
    lappend new_insts $buffer
    dict set nets split:$index $split_net
    dict set position $buffer [centre $buffer]
    lappend splits [list [$net getName] [llength $loads] [ord::dbu_to_microns $far_reach] [ord::dbu_to_microns $gap]]
}
step_log "[llength $splits] input nets with new loads over 50 um from their driver split by a buffer"
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} continue
    if {[dict get $placed $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} { lappend moved $name }
}
if {[llength $moved]} { error "clip: legalization moved [llength $moved] cells of the release, first [lindex $moved 0]" }
set displacement 0
set shifts {}
foreach inst $new_insts {
    set shift [distance [dict get $position $inst] [centre $inst]]
    set displacement [expr {max($displacement, $shift)}]
    lappend shifts [list $shift [$inst getName] [lmap value [dict get $position $inst] { ord::dbu_to_microns [expr {int($value)}] }] [lmap value [centre $inst] { ord::dbu_to_microns $value }]]
}
foreach entry [lrange [lsort -decreasing -integer -index 0 $shifts] 0 4] {
    lassign $entry shift name target final
    stage_log "  shift [ord::dbu_to_microns $shift] um: $name from $target to $final"
}
step_log "new cells legalized, none of the release moved, largest shift [ord::dbu_to_microns $displacement] um"

# Half-perimeter of each net of the difference, its clock, reset and scan
# pins aside, by the legalized pins
set spans {}
dict for {key net} $nets {
    set points {}
    foreach iterm [$net getITerms] { lappend points [iterm_point $iterm] }
    if {[llength $points] < 2} continue
    lassign [clock_trunk::extent $points] lx ly ux uy
    lappend spans [list [expr {$ux - $lx + $uy - $ly}] [$net getName]]
}
set spans [lsort -decreasing -integer -index 0 $spans]
set net_total [tcl::mathop::+ {*}[lmap span $spans { lindex $span 0 }]]
foreach span [lrange $spans 0 4] {
    stage_log "  net [lindex $span 1]: half-perimeter [ord::dbu_to_microns [lindex $span 0]] um"
}
step_log "[llength $spans] nets of the difference, [ord::dbu_to_microns $net_total] um of half-perimeter in all"

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The rule is checked again on the legalized clock pins.
set tap_used {}
dict for {inst tap} $flop_tap {
    [$inst findITerm CLK] connect [dict get $tap_nets $tap]
}
foreach tap [lsort -unique [dict values $flop_tap]] {
    set leaves [clock_trunk::leaves $tap]
    lassign [clock_trunk::extent [lmap iterm $leaves { iterm_point $iterm }]] lx ly ux uy
    if {[llength $leaves] > $clock_trunk::leaf_loads || $ux - $lx > $tap_rule || $uy - $ly > $tap_rule} {
        error "clip: [$tap getName] has [llength $leaves] clock pins over [ord::dbu_to_microns [expr {$ux - $lx}]] x [ord::dbu_to_microns [expr {$uy - $ly}]] um"
    }
}
dict for {inst tap} $flop_tap {
    set leaves [clock_trunk::leaves $tap]
    lassign [clock_trunk::extent [lmap iterm $leaves { iterm_point $iterm }]] lx ly ux uy
    lappend tap_used [list [$inst getName] [$tap getName] [llength $leaves] \
        [format "%.1f x %.1f" [ord::dbu_to_microns [expr {$ux - $lx}]] [ord::dbu_to_microns [expr {$uy - $ly}]]]]
}
step_log "[llength $tap_used] clock pins on [llength [lsort -unique [dict values $flop_tap]]] taps"

# ---------------------------------------------------------------------------
# Reset
# ---------------------------------------------------------------------------
# The leaf rule is checked again on the legalized reset pins.
set reset_used {}
dict for {inst leaf} $flop_leaf {
    [$inst findITerm RESET_B] connect $leaf
}
foreach leaf [lsort -unique [dict values $flop_leaf]] {
    set points {}
    foreach load [$leaf getITerms] {
        if {[$load isInputSignal]} { lappend points [iterm_point $load] }
    }
    lassign [clock_trunk::extent $points] lx ly ux uy
    if {[llength $points] > $reset_tree::leaf_loads || $ux - $lx > $reset_rule || $uy - $ly > $reset_rule} {
        error "clip: reset leaf [$leaf getName] has [llength $points] loads over [ord::dbu_to_microns [expr {$ux - $lx}]] x [ord::dbu_to_microns [expr {$uy - $ly}]] um"
    }
}
dict for {inst leaf} $flop_leaf {
    set points {}
    foreach load [$leaf getITerms] {
        if {[$load isInputSignal]} { lappend points [iterm_point $load] }
    }
    lassign [clock_trunk::extent $points] lx ly ux uy
    lappend reset_used [list [$inst getName] [$leaf getName] [llength $points] \
        [format "%.1f x %.1f" [ord::dbu_to_microns [expr {$ux - $lx}]] [ord::dbu_to_microns [expr {$uy - $ly}]]]]
}
step_log "[llength $reset_used] reset pins on [llength [lsort -unique [dict values $flop_leaf]]] reset leaves"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# The test enable comes from the nearest flop of the sample domain.
set domain_flops {}
foreach inst [$block getInsts] {
    if {$inst in $new_insts || ![is_flop $inst]} continue
    if {[string match u_chan_* [$inst getName]]} { lappend domain_flops $inst }
}
foreach inst $new_flops {
    set point [centre $inst]
    set nearest ""
    foreach other $domain_flops {
        set gap [distance $point [centre $other]]
        if {$nearest eq "" || $gap < $nearest_distance} { set nearest $other; set nearest_distance $gap }
    }
    [$inst findITerm SCE] connect [[$nearest findITerm SCE] getNet]
}

# The eight clk chains, each from its scan_in port through SCD and Q
proc scan_next {net} {
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} { return $inst }
            if {[regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return ""
}

set chains [dict create]
for {set index 0} {$index < 8} {incr index} {
    set flops {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    while {[set inst [scan_next $net]] ne ""} {
        lappend flops $inst
        set net [[$inst findITerm Q] getNet]
    }
    dict set chains $index $flops
}
set lengths_before [lmap index [dict keys $chains] { llength [dict get $chains $index] }]

# A flop whose scan input comes from a synchronizer's first stage stays
# right behind it, so that the first stage feeds one flop only.
proc after_first_stage {inst} {
    set driver [[[$inst findITerm SCD] getNet] getFirstOutput]
    while {$driver ne "NULL"} {
        set source [$driver getInst]
        if {[is_flop $source]} { return [regexp {sync_first|reset_first} [$source getName]] }
        set input [$source findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
        set driver [[$input getNet] getFirstOutput]
    }
    return 0
}

# Each new flop goes in where it adds the least scan wire: ahead of a flop
# of a chain, costed as the detour from that flop's predecessor through the
# new flop. Taking the shortest chain wherever it ran gave scan nets of up
# to 806 um in run 018, which broke the slew limit. A chain may take a flop
# only while it stays within the floorplan check's balance (1% of the
# mean length) of the shortest chain, so the spread holds at the end.
set chain_total [expr {[tcl::mathop::+ {*}$lengths_before] + [llength $new_flops]}]
set chain_balance [expr {int(0.01 * $chain_total / 8.0)}]
set points [dict create]
set blocked [dict create]
dict for {index flops} $chains {
    foreach inst $flops {
        dict set points $inst [centre $inst]
        if {[after_first_stage $inst]} { dict set blocked $inst 1 }
    }
}
foreach inst $new_flops { dict set points $inst [centre $inst] }

proc scan_detour {point before after} {
    return [expr {[distance $before $point] + [distance $point $after] - [distance $before $after]}]
}

set waiting $new_flops
set scan_used {}
while {[llength $waiting]} {
    set lengths [lmap index [dict keys $chains] { llength [dict get $chains $index] }]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set best ""
    dict for {index flops} $chains {
        if {[llength $flops] + 1 - $shortest > $chain_balance} continue
        set previous [dict get $points [lindex $flops 0]]
        foreach other [lrange $flops 1 end] {
            set here [dict get $points $other]
            if {![dict exists $blocked $other]} {
                foreach inst $waiting {
                    set cost [scan_detour [dict get $points $inst] $previous $here]
                    if {$best eq "" || $cost < $best_cost} { set best [list $inst $index $other]; set best_cost $cost }
                }
            }
            set previous $here
        }
    }
    lassign $best inst chain follower
    set scan_in [$follower findITerm SCD]
    set chain_net [$scan_in getNet]
    $scan_in disconnect
    [$inst findITerm SCD] connect $chain_net
    $scan_in connect [[$inst findITerm Q] getNet]
    set flops [dict get $chains $chain]
    set at [lsearch -exact $flops $follower]
    dict set chains $chain [linsert $flops $at $inst]
    set waiting [lsearch -all -inline -not -exact $waiting $inst]
    lappend scan_used [list [$inst getName] $chain [$follower getName] [ord::dbu_to_microns $best_cost]]
}
set lengths_after [lmap index [dict keys $chains] { llength [dict get $chains $index] }]
step_log "chain lengths [join $lengths_before /] before, [join $lengths_after /] after"

foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { error "clip: [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    }
}
global_connect


# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Nets whose pins changed lose their wires and are routed again, as in the
# release's ECO, with the trunk held and fill put back first.
set touched [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} { dict set touched $name $net }
}
# A release net that only gained pins keeps its wire, so that its release
# part is not routed again on another path: u_chan_i._6599_, routed anew in
# run 018, took 78 fF of wire against its release's 48 fF.
set wires_kept 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    if {[dict exists $connections $name]} {
        set now [net_pins $net]
        set lost [lmap pin [dict get $connections $name] { if {$pin in $now} continue; set pin }]
        if {![llength $lost]} { incr wires_kept; continue }
    }
    odb::dbWire_destroy $wire
}
step_log "[dict size $touched] nets to route, $wires_kept of them release nets that keep their wire"
set congestion_file $report_dir/14_clip.congestion.rpt
file delete $congestion_file
global_route -end_incremental -allow_congestion -congestion_iterations 10 -congestion_report_file $congestion_file
set overflow 0
if {[file exists $congestion_file]} {
    set channel [open $congestion_file r]
    set overflow [regexp -all -line {bbox = } [read $channel]]
    close $channel
}
step_log "incremental global route done, $overflow overflowing gcells"

lassign [restore_fill $saved_fill] fill_restored fill_dropped fill_gap_cells
step_log "$fill_restored fill and decap cells back in place, $fill_dropped under new cells, $fill_gap_cells fill cells in the gaps"
check_placement -verbose
detailed_route -output_drc $report_dir/14_clip.drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
step_log "detailed route: $violations violations"
# Kept for a restart of the antenna rounds; not a stage of its own.
write_db $build_dir/14_clip.routed.odb

lassign [clip_antenna_rounds 14_clip] antennas antenna_rounds antenna_diodes
if {$antenna_rounds} { set violations [drt::detailed_route_num_drvs] }

trunk_wire::release
check_supplies
clock_trunk::fix
if {[catch {check_placement -verbose} message]} {
    write_db $build_dir/14_clip.failed.odb
    error "clip: $message (database kept as 14_clip.failed.odb)"
}
if {![design_is_routed -verbose]} { error "clip: the design has unrouted nets" }
save_checkpoint 14_clip

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set masters [dict create]
foreach inst $new_insts { dict incr masters [[$inst getMaster] getName] }
set lines [list "Clipped-sample counters written into [file tail $start_db]"]
foreach {label value} [list \
        "cells added" [llength $new_insts] \
        "scan flops added" [llength $new_flops] \
        "cells of the release moved" [llength $moved] \
        "fill and decap cells under new cells" $fill_dropped \
        "largest legalization shift (um)" [format %.2f [ord::dbu_to_microns $displacement]] \
        "input nets split by a buffer" [llength $splits] \
        "nets routed" [dict size $touched] \
        "release nets that kept their wire" $wires_kept \
        "overflowing gcells" $overflow \
        "routing violations" $violations \
        "antenna rounds" $antenna_rounds \
        "antenna diodes added" $antenna_diodes \
        "antenna nets left" $antennas] {
    lappend lines [format "  %-34s %12s" $label $value]
}
lappend lines "" "Cells by master"
dict for {master count} $masters { lappend lines [format "  %-34s %12d" $master $count] }
lappend lines "" "Input nets split by a buffer" [format "  %-40s %6s %12s %12s" net loads "reach (um)" "buffer (um)"]
foreach entry $splits { lappend lines [format "  %-40s %6d %12.1f %12.1f" {*}$entry] }
lappend lines "" "Clock taps" [format "  %-40s %-52s %6s %14s" flop tap pins "extent (um)"]
foreach entry $tap_used { lappend lines [format "  %-40s %-52s %6d %14s" {*}$entry] }
lappend lines "" "Reset leaves" [format "  %-40s %-24s %6s %14s" flop leaf loads "extent (um)"]
foreach entry $reset_used { lappend lines [format "  %-40s %-24s %6d %14s" {*}$entry] }
lappend lines "" "Scan chains: [join $lengths_before /] flops before, [join $lengths_after /] after" \
    [format "  %-40s %6s %-44s %10s" flop chain "ahead of" "detour (um)"]
foreach entry $scan_used { lappend lines [format "  %-40s %6d %-44s %10.1f" {*}$entry] }
set channel [open $report_dir/14_clip.txt w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
