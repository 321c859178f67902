# ---------------------------------------------------------------------------
# clock_trunk.tcl  --  clk trunk, spines, branches and taps
# ---------------------------------------------------------------------------

namespace eval clock_trunk {
    variable prefix       clock_trunk
    variable gate_pattern sky130_fd_sc_hd__sdlclkp_*
    variable rule         clock_trunk
}

proc clock_trunk::dbu {um} { return [ord::microns_to_dbu $um] }

# ---------------------------------------------------------------------------
# Queries
# ---------------------------------------------------------------------------
proc clock_trunk::port_net {} {
    set term [[ord::get_db_block] findBTerm $::clock_port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "clock_trunk: no net on port $::clock_port" }
    return [$term getNet]
}

proc clock_trunk::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

proc clock_trunk::is_trunk_inst {inst} {
    variable prefix
    return [string match ${prefix}_* [$inst getName]]
}

proc clock_trunk::is_buffer {inst} {
    return [regexp {^sky130_fd_sc_hd__clk(buf|inv)_} [[$inst getMaster] getName]]
}

# The clock gates are the gating cells whose clock input comes from the port
# or from the trunk.
proc clock_trunk::gates {} {
    variable gate_pattern
    set port [port_net]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $gate_pattern [[$inst getMaster] getName]]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL"} continue
        if {$clock_net eq $port} { lappend found $inst; continue }
        set driver [$clock_net getFirstOutput]
        if {$driver ne "NULL" && [is_trunk_inst [$driver getInst]]} { lappend found $inst }
    }
    return $found
}

proc clock_trunk::gate_tag {gate} {
    return [string map {. _} [regsub {\.u_gate$} [$gate getName] {}]]
}

proc clock_trunk::buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_trunk_inst $inst]} { lappend found $inst }
    }
    return $found
}

# Every net from the port down to the taps' outputs: the port net, the nets
# that trunk buffers drive and the clock gates' outputs.
proc clock_trunk::nets {} {
    set found [list [port_net]]
    foreach inst [buffers] {
        set net [output_net $inst]
        if {$net ne "NULL" && $net ni $found} { lappend found $net }
    }
    foreach gate [gates] {
        set net [[$gate findITerm GCLK] getNet]
        if {$net ne "NULL" && $net ni $found} { lappend found $net }
    }
    return $found
}

proc clock_trunk::taps {} {
    set found {}
    foreach inst [buffers] {
        if {[regexp {_tap_[0-9]+$} [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# Taps over register groups, whose nets the tree builder takes over. A tap
# of a macro pin ends in stages of the trunk.
proc clock_trunk::register_tap_nets {} {
    set found {}
    foreach tap [taps] {
        set net [output_net $tap]
        set load [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }] 0]
        if {$load ne "" && ![is_trunk_inst [$load getInst]]} { lappend found $net }
    }
    return $found
}

# Clock pins below a tap, through every buffer on the way.
proc clock_trunk::leaves {tap} {
    set found {}
    set nets [list [output_net $tap]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer $inst]} { lappend found $iterm; continue }
            # A buffer without an output net is a dummy load of the tree builder.
            set next [output_net $inst]
            if {$next ne "NULL"} { lappend nets $next }
        }
    }
    return $found
}

# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------
proc clock_trunk::centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_trunk::pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { return [list $x $y] }
    return [centre [[$iterm getInst] getBBox]]
}

proc clock_trunk::mean_point {points} {
    set count [llength $points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
    return [list $x $y]
}

proc clock_trunk::extent {points} {
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc clock_trunk::macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# A point inside a macro or its halo moves up or down, whichever is nearer,
# to just outside it.
proc clock_trunk::clear_of_macros {x y} {
    set keep [dbu [expr {$::macro_halo + 2 * $::row_height}]]
    foreach box [macro_boxes] {
        lassign $box lx ly ux uy
        if {$x <= $lx - $keep || $x >= $ux + $keep || $y <= $ly - $keep || $y >= $uy + $keep} continue
        set y [expr {$y - ($ly - $keep) < ($uy + $keep) - $y ? $ly - $keep : $uy + $keep}]
    }
    return [list $x $y]
}

# Recursive bisection of points into groups of nearly equal size, each cut
# across the longer side of the group's extent. Returns lists of indices.
proc clock_trunk::groups {points count {indices ""}} {
    if {$indices eq ""} {
        for {set index 0} {$index < [llength $points]} {incr index} { lappend indices $index }
    }
    if {$count <= 1 || [llength $indices] < 2} { return [list $indices] }
    lassign [extent [lmap index $indices { lindex $points $index }]] lx ly ux uy
    set axis [expr {($ux - $lx) >= ($uy - $ly) ? 0 : 1}]
    set order [lsort -integer -index 1 [lmap index $indices { list $index [lindex $points $index $axis] }]]
    set first_count [expr {$count / 2}]
    set split [expr {int(round(double([llength $indices]) * $first_count / $count))}]
    set first [lmap pair [lrange $order 0 [expr {$split - 1}]] { lindex $pair 0 }]
    set second [lmap pair [lrange $order $split end] { lindex $pair 0 }]
    return [concat [groups $points $first_count $first] [groups $points [expr {$count - $first_count}] $second]]
}

# Path from the pin to the centre of the core: east along the south strip,
# then north through the gap of the south macro row nearest the centre.
proc clock_trunk::route_points {pin_x pin_y centre_x centre_y} {
    set south [lsort -integer -index 0 [lmap box [macro_boxes] { if {[lindex $box 3] < $centre_y} { set box } else { continue } }]]
    if {[llength $south] < 2} { return [list [list $pin_x $pin_y] [list $centre_x $centre_y]] }
    set gap_x ""
    foreach left [lrange $south 0 end-1] right [lrange $south 1 end] {
        set x [expr {([lindex $left 2] + [lindex $right 0]) / 2}]
        if {$gap_x eq "" || abs($x - $centre_x) < abs($gap_x - $centre_x)} { set gap_x $x }
    }
    set strip_y [expr {max($pin_y, [tcl::mathfunc::min {*}[lmap box $south { lindex $box 1 }]] / 2)}]
    set mouth_y [expr {[tcl::mathfunc::max {*}[lmap box $south { lindex $box 3 }]] + [dbu [expr {$::macro_halo + 2 * $::row_height}]]}]
    return [list [list $pin_x $pin_y] [list $gap_x $strip_y] [list $gap_x $mouth_y] [list $centre_x $centre_y]]
}

# Points at equal spacing along a path, both ends included, with no step
# longer than the given length.
proc clock_trunk::points_along {points step} {
    set lengths {}
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lappend lengths [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set total [tcl::mathop::+ {*}$lengths]
    set count [expr {max(1, int(ceil(double($total) / $step)))}]
    set result {}
    for {set index 0} {$index <= $count} {incr index} {
        set distance [expr {double($total) * $index / $count}]
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] length $lengths {
            if {$distance <= $length || $to eq [lindex $points end]} {
                set share [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
                lappend result [list [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
                                     [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
                break
            }
            set distance [expr {$distance - $length}]
        }
    }
    return $result
}

# ---------------------------------------------------------------------------
# Netlist edits
# ---------------------------------------------------------------------------
proc clock_trunk::place {inst x y} {
    set core [[ord::get_db_block] getCoreArea]
    set site [dbu $::site_width]
    set row [dbu $::row_height]
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $x - [[$inst getMaster] getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row, $y))}]
    $inst setLocation [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}] \
                      [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
    $inst setPlacementStatus PLACED
}

proc clock_trunk::add_buffer {name input_net x y {master_name ""}} {
    variable prefix
    if {$master_name eq ""} { set master_name $::clock_buffer }
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "clock_trunk: no master $master_name" }
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    if {$inst eq "NULL"} { error "clock_trunk: ${prefix}_$name exists already" }
    set net [odb::dbNet_create $block ${prefix}_${name}_out]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        $iterm connect [expr {[$iterm isOutputSignal] ? $net : $input_net}]
    }
    place $inst $x $y
    return $inst
}

proc clock_trunk::move_load {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# ---------------------------------------------------------------------------
# Build
# ---------------------------------------------------------------------------
# The feed runs from the pin to the root at the centre of the core, which
# drives every clock gate. The loads of each gate span most of the core, so
# each gate drives its own half spines, west and east, each split into
# branches north and south, whose drivers sit beside the gate and run out
# to a few taps each. A tap drives one group of loads, and the tree builder
# adds one cluster level below it. The feed and the root are a pair of
# clkinv_16, which drive their 0.3 pF faster than a clkbuf_16 would. Below
# the gate the loads are lighter, and the buffers' smaller input keeps the
# gate fast.
proc clock_trunk::build {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    lassign [centre $core] centre_x centre_y
    set port [port_net]
    set gates [gates]
    if {![llength $gates]} { error "clock_trunk: no clock gate on $::clock_port" }

    # Feed and root
    set pin_box [[lindex [[$block findBTerm $::clock_port] getBPins] 0] getBBox]
    lassign [centre $pin_box] pin_x pin_y
    set path [route_points [expr {max($pin_x, [$core xMin])}] $pin_y $centre_x $centre_y]
    set stops [points_along $path [dbu $::trunk_step_um]]
    if {[llength $stops] % 2} { error "clock_trunk: the feed needs an even number of inverters, set trunk_step_um to suit" }
    set feed $port
    set index 0
    foreach stop [lrange $stops 0 end-1] {
        set feed [output_net [add_buffer feed_$index $feed {*}$stop $::clock_inverter]]
        incr index
    }
    set feed [output_net [add_buffer root $feed {*}[lindex $stops end] $::clock_inverter]]

    # The gates stand in a bank of three by three around the root, so that
    # the root's net stays short. The loads of every gate span most of the
    # core, and the centre of the core is near the centre of each gate's
    # loads.
    set pitch_x [dbu $::bank_pitch_um]
    set pitch_y [dbu [expr {$::bank_pitch_um / 2}]]
    set slot 0
    foreach gate $gates {
        set gate_net [[$gate findITerm GCLK] getNet]
        set loads [lmap iterm [$gate_net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        set gate_x [expr {$centre_x + ($slot % 3 - 1) * $pitch_x}]
        set gate_y [expr {$centre_y + ($slot / 3 % 3 - 1) * $pitch_y}]
        place $gate $gate_x $gate_y
        move_load [$gate findITerm CLK] $feed
        incr slot

        # Loads by quarter around the gate: the half spine west or east, and
        # its branch north or south
        set quarters [dict create]
        foreach iterm $loads {
            lassign [pin_point $iterm] x y
            dict lappend quarters [expr {$x < $gate_x ? "west" : "east"}]_[expr {$y < $gate_y ? "south" : "north"}] $iterm
        }
        set tag [gate_tag $gate]
        dict for {quarter iterms} $quarters {
            # Register groups of equal size, and one group for each macro pin
            set registers {}
            set macro_pins {}
            foreach iterm $iterms {
                if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm } else { lappend registers $iterm }
            }
            set points [lmap iterm $registers { pin_point $iterm }]
            set groups {}
            if {[llength $registers]} {
                set groups [lmap group [groups $points [expr {int(ceil(double([llength $registers]) / $::tap_loads))}]] {
                    lmap index $group { lindex $registers $index }
                }]
            }
            set taps [lmap group $groups { clear_of_macros {*}[mean_point [lmap iterm $group { pin_point $iterm }]] }]
            foreach iterm $macro_pins {
                lappend groups [list $iterm]
                lappend taps [clear_of_macros {*}[pin_point $iterm]]
            }

            # Branch drivers beside the gate, each for a group of nearby taps
            set number 0
            foreach branch [groups $taps [expr {int(ceil(double([llength $taps]) / $::branch_taps))}]] {
                set offset_x [dbu [expr {([string match west* $quarter] ? -1 : 1) * (6 + 8 * ($number / 2)) * $::site_width}]]
                set offset_y [dbu [expr {([string match *south $quarter] ? -1 : 1) * (1 + $number % 2) * $::row_height}]]
                set branch_name ${tag}_${quarter}_$number
                set branch_net [output_net [add_buffer $branch_name $gate_net [expr {$gate_x + $offset_x}] [expr {$gate_y + $offset_y}]]]
                foreach index $branch {
                    set tap [lindex $taps $index]
                    set group [lindex $groups $index]
                    set tap_name ${branch_name}_tap_$index
                    set tap_net [output_net [add_buffer $tap_name $branch_net {*}$tap]]
                    # A macro pin gets trunk stages in place of the two levels
                    # that the tree builder puts below a register tap.
                    if {[[[[lindex $group 0] getInst] getMaster] isBlock]} {
                        for {set stage 0} {$stage < $::macro_stages} {incr stage} {
                            set tap_net [output_net [add_buffer ${tap_name}_stage_$stage $tap_net {*}$tap]]
                        }
                    }
                    foreach iterm $group { move_load $iterm $tap_net }
                }
                incr number
            }
        }
    }

    if {[llength [$port getITerms]] != 1} {
        error "clock_trunk: $::clock_port still has loads besides the first feed buffer"
    }
    return [nets]
}

# The trunk's nets take the double-width rule.
proc clock_trunk::apply_rule {} {
    variable rule
    set ndr [[ord::get_db_block] findNonDefaultRule $rule]
    if {$ndr eq "NULL"} { error "clock_trunk: rule $rule is not defined" }
    foreach net [nets] {
        $net setNonDefaultRule $ndr
        $net setSigType CLOCK
    }
}

proc clock_trunk::fix {} {
    foreach inst [concat [buffers] [gates]] { $inst setPlacementStatus FIRM }
}

# Repair must not resize or remove a trunk buffer, which would undo the
# balance. The gates stay free, since a do-not-touch gate also bars buffers
# on its enable net (RSZ-3006).
proc clock_trunk::protect {} {
    foreach inst [buffers] { $inst setDoNotTouch 1 }
}

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------
proc clock_trunk::arrival {iterm} {
    return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# {tap {mean min max count}} of the late arrival at the clock pins below
# each tap, in ns.
proc clock_trunk::tap_arrivals {} {
    set found {}
    foreach tap [taps] {
        set times [lmap iterm [leaves $tap] { arrival $iterm }]
        if {![llength $times]} continue
        dict set found $tap [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                                 [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
    }
    return $found
}

# Pads go between a tap and its loads, where the tap's light load gives
# them a sharp input and so a steady delay.
proc clock_trunk::insert_pads {tap count} {
    variable prefix
    set net [output_net $tap]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    lassign [centre [$tap getBBox]] x y
    set name [string range [$tap getName] [string length ${prefix}_] end]
    set index 0
    while {[[ord::get_db_block] findInst ${prefix}_${name}_pad_$index] ne "NULL"} { incr index }
    for {set stop [expr {$index + $count}]} {$index < $stop} {incr index} {
        set net [output_net [add_buffer ${name}_pad_$index $net $x $y]]
    }
    foreach iterm $loads { move_load $iterm $net }
}

# Taps whose clock pins are early by a step or more get pads of about one
# step each, never past the latest tap, which is left as it is. Returns the
# number of buffers added.
proc clock_trunk::pad {step} {
    set arrivals [tap_arrivals]
    set latest [tcl::mathfunc::max {*}[lmap {tap values} $arrivals { lindex $values 0 }]]
    set added 0
    dict for {tap values} $arrivals {
        set count [expr {int(floor(($latest - [lindex $values 0]) / $step))}]
        if {$count <= 0} continue
        insert_pads $tap $count
        incr added $count
    }
    return $added
}

# Spread of the mean arrival over the taps, in ns.
proc clock_trunk::tap_spread {} {
    set means [lmap {tap values} [tap_arrivals] { lindex $values 0 }]
    return [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
}

# ---------------------------------------------------------------------------
# Guides
# ---------------------------------------------------------------------------
# The global router leaves stretches of the trunk on met1 and met2, even
# though the block's clock layers are met3 and met4, and joins pins that
# share a gcell there too. Every wire guide of a trunk net below met3 moves
# to met3 and met4, so that the detailed router keeps the trunk there. Its
# end gcells keep the old layer and get a via guide up to each new layer,
# so that the route still joins the pins' guides. Returns the number of
# guides moved.
proc clock_trunk::lift_guides {layers} {
    set tech [[ord::get_db] getTech]
    set by_level [dict create]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} { dict set by_level [$layer getRoutingLevel] $layer }
    }
    set targets [lmap name $layers { $tech findLayer $name }]
    set levels [lmap target $targets { $target getRoutingLevel }]
    set lowest [tcl::mathfunc::min {*}$levels]
    set highest [tcl::mathfunc::max {*}$levels]
    set moved 0
    foreach net [nets] {
        foreach guide [$net getGuides] {
            set layer [$guide getLayer]
            set level [$layer getRoutingLevel]
            if {[$layer getName] eq "li1" || $level >= $lowest} continue
            if {[[$guide getViaLayer] getName] ne [$layer getName]} continue
            set box [$guide getBox]
            set side [expr {min([$box dx], [$box dy])}]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
            if {[$box dx] == [$box dy]} {
                set ends [list $box]
            } elseif {[$box dx] > [$box dy]} {
                set ends [list [odb::new_Rect $lx $ly [expr {$lx + $side}] $uy] [odb::new_Rect [expr {$ux - $side}] $ly $ux $uy]]
            } else {
                set ends [list [odb::new_Rect $lx $ly $ux [expr {$ly + $side}]] [odb::new_Rect $lx [expr {$uy - $side}] $ux $uy]]
            }
            foreach end $ends {
                odb::dbGuide_create $net $layer $layer $end 0
                for {set step $level} {$step < $highest} {incr step} {
                    odb::dbGuide_create $net [dict get $by_level $step] [dict get $by_level [expr {$step + 1}]] $end 0
                }
            }
            foreach target $targets { odb::dbGuide_create $net $target $target $box 0 }
            odb::dbGuide_destroy $guide
            incr moved
        }
    }
    return $moved
}
