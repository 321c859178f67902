# ---------------------------------------------------------------------------
# clock_trunk.tcl  --  clk feed, H-tree, gate clones and taps
# ---------------------------------------------------------------------------

namespace eval clock_trunk {
    variable prefix       clock_trunk
    variable gate_pattern sky130_fd_sc_hd__sdlclkp_*
    variable rule         clock_trunk

    # One feed inverter at the pin drives the 2 mm to the root.
    variable feed_step_um 2500.0

    # Leaf columns along the band, a power of two. Eight columns give
    # leaves of about 300 x 260 um and three H levels below the root.
    variable columns      8

    # A clkbuf_16 tap with 18 registers keeps the typical clock-pin slew
    # near 0.1 ns. A gate with three taps drives about 0.05 pF, where the
    # sdlclkp_4 is still under 0.3 ns of transition at the slow corner.
    variable leaf_loads   12
    variable gate_taps    1
    variable leaf_gates   14
    variable node_leaves  4

    # Enable buffers, each for a group of nearby clones of one gate
    variable enable_buffer sky130_fd_sc_hd__buf_4
    variable enable_loads  8
    variable enable_span_um 300.0

    # Largest extent of a tap's registers and of a gate's taps, so that
    # no tap or gate drives a long net
    variable tap_span_um  80.0
    variable gate_span_um 200.0
    variable leaf_span_um 400.0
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

# ---------------------------------------------------------------------------
# Trees of the other clock ports
# ---------------------------------------------------------------------------
# Every clock port but clk has a tree of the tree builder. Its trunk runs
# from the port to the inputs of the last buffer level, so it holds every
# net of the tree whose loads are all buffers.
proc clock_trunk::other_ports {} {
    return [lmap name $::trunk_ports { if {$name eq $::clock_port} continue; set name }]
}

proc clock_trunk::tree_nets {port} {
    set term [[ord::get_db_block] findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "clock_trunk: no net on port $port" }
    set found {}
    set nets [list [$term getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend found $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![is_buffer $inst]} continue
            set next [output_net $inst]
            if {$next ne "NULL"} { lappend nets $next }
        }
    }
    return $found
}

proc clock_trunk::tree_buffers {port} {
    set found {}
    foreach net [tree_nets $port] {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]]} { lappend found [$driver getInst] }
    }
    return $found
}

# A port whose net has a load that is not a buffer has no tree yet, and so
# no trunk.
proc clock_trunk::tree_trunk {port} {
    set found {}
    foreach net [tree_nets $port] {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
        if {![llength $loads]} continue
        set all_buffers 1
        foreach iterm $loads { if {![is_buffer [$iterm getInst]]} { set all_buffers 0; break } }
        if {$all_buffers} { lappend found $net }
    }
    return $found
}

# Every net from the port down to the taps: the port net, the nets that
# trunk buffers drive above the taps and the clock gates' outputs. The taps'
# own nets and their pads reach the registers and are not trunk. The other
# clock ports' trunks follow.
proc clock_trunk::nets {} {
    set found [clk_nets]
    foreach port [other_ports] { lappend found {*}[tree_trunk $port] }
    return $found
}

proc clock_trunk::clk_nets {} {
    set found [list [port_net]]
    foreach inst [buffers] {
        if {[regexp {_tap_[0-9]+(_pad_[0-9]+)?$} [$inst getName]]} continue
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
    variable boxes
    if {[info exists boxes]} { return $boxes }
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

# Clusters of points, each of at most size points and at most span wide
# and high. A cluster is cut across its longer side at the widest gap that
# leaves both parts able to meet the size, so that a cut falls between two
# rows of registers rather than through one. Returns lists of indices.
proc clock_trunk::clusters {points size span {indices ""}} {
    if {$indices eq ""} {
        for {set index 0} {$index < [llength $points]} {incr index} { lappend indices $index }
    }
    set count [llength $indices]
    lassign [extent [lmap index $indices { lindex $points $index }]] lx ly ux uy
    if {$count < 2 || ($count <= $size && $ux - $lx <= $span && $uy - $ly <= $span)} { return [list $indices] }
    set axis [expr {($ux - $lx) >= ($uy - $ly) ? 0 : 1}]
    set order [lsort -integer -index 1 [lmap index $indices { list $index [lindex $points $index $axis] }]]

    # Parts of whole multiples of the size where the cluster is too large
    set parts [expr {int(ceil(double($count) / $size))}]
    if {$parts < 2} {
        set low 1
        set high [expr {$count - 1}]
    } else {
        set first_parts [expr {$parts / 2}]
        set low [expr {max(1, $count - ($parts - $first_parts) * $size)}]
        set high [expr {min($count - 1, $first_parts * $size)}]
    }
    set split [expr {($low + $high) / 2}]
    set widest -1
    for {set cut $low} {$cut <= $high} {incr cut} {
        set gap [expr {[lindex $order $cut 1] - [lindex $order [expr {$cut - 1}] 1]}]
        if {$gap > $widest} { set widest $gap; set split $cut }
    }
    set first [lmap pair [lrange $order 0 [expr {$split - 1}]] { lindex $pair 0 }]
    set second [lmap pair [lrange $order $split end] { lindex $pair 0 }]
    return [concat [clusters $points $size $span $first] [clusters $points $size $span $second]]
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
# The feed runs from the pin to the root at the centre of the band between
# the macro rows, where nearly all clock pins lie. From the root an H-tree
# of equal arms runs along the band to its last nodes, and each of these
# drives four band leaves, two columns by two rows, and a strip leaf north
# and south of the macro rows, through a driver of its own. Every clock pin
# belongs to its nearest leaf, and each gate is cloned into every leaf that
# holds its pins, once for each few taps, so that a gate drives a short net
# of at most gate_taps leaf buffers. Every path from the port thus has the
# same stages: the feed and root, the H levels, a leaf inverter, a gate and
# a tap.
proc clock_trunk::build {} {
    variable columns
    variable feed_step_um
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set port [port_net]
    set gates [gates]
    if {![llength $gates]} { error "clock_trunk: no clock gate on $::clock_port" }

    # Band and strips
    lassign [centre $core] centre_x centre_y
    set south {}
    set north {}
    foreach box [macro_boxes] {
        if {([lindex $box 1] + [lindex $box 3]) / 2 < $centre_y} { lappend south $box } else { lappend north $box }
    }
    set band_low [$core yMin]
    set band_high [$core yMax]
    set strips {}
    if {[llength $south]} {
        set row_low [tcl::mathfunc::min {*}[lmap box $south { lindex $box 1 }]]
        set band_low [tcl::mathfunc::max {*}[lmap box $south { lindex $box 3 }]]
        dict set strips south [list [expr {([$core yMin] + $row_low) / 2}] [expr {($row_low + $band_low) / 2}]]
    }
    if {[llength $north]} {
        set band_high [tcl::mathfunc::min {*}[lmap box $north { lindex $box 1 }]]
        set row_high [tcl::mathfunc::max {*}[lmap box $north { lindex $box 3 }]]
        dict set strips north [list [expr {($row_high + [$core yMax]) / 2}] [expr {($band_high + $row_high) / 2}]]
    }
    set band_y [expr {($band_low + $band_high) / 2}]
    set row_offset [expr {($band_high - $band_low) / 4}]

    # Feed and root
    set levels [expr {int(round(log($columns) / log(2)))}]
    set pin_box [[lindex [[$block findBTerm $::clock_port] getBPins] 0] getBBox]
    lassign [centre $pin_box] pin_x pin_y
    set path [route_points [expr {max($pin_x, [$core xMin])}] $pin_y $centre_x $band_y]
    set stops [points_along $path [dbu $feed_step_um]]
    if {([llength $stops] + $levels + 1) % 2} {
        error "clock_trunk: [llength $stops] feed stages and $levels H levels give an odd number of inverters, set feed_step_um to suit"
    }
    set feed $port
    set index 0
    foreach stop [lrange $stops 0 end-1] {
        set feed [output_net [add_buffer feed_$index $feed {*}$stop $::clock_inverter]]
        incr index
    }
    set root [output_net [add_buffer root $feed {*}[lindex $stops end] $::clock_inverter]]

    # Leaf sites below the last H nodes
    set width [expr {[$core xMax] - [$core xMin]}]
    set node_xs [level_xs $centre_x $width [expr {$levels - 1}]]
    set column_offset [expr {$width >> ($levels + 1)}]
    set sites [dict create]
    for {set node 0} {$node < [llength $node_xs]} {incr node} {
        set x [lindex $node_xs $node]
        foreach {name side row} {southwest -1 -1 southeast 1 -1 northwest -1 1 northeast 1 1} {
            dict set sites ${node}_$name [list $node band [expr {$x + $side * $column_offset}] [expr {$band_y + $row * $row_offset}]]
        }
        dict for {strip values} $strips {
            dict set sites ${node}_$strip [list $node $strip {*}[clear_of_macros $x [lindex $values 0]]]
        }
    }

    # Clock pins by leaf and gate. A pin in the outer half of a macro row
    # belongs to the strip beyond it.
    set assigned [dict create]
    foreach gate $gates {
        foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [pin_point $iterm] x y
            set kind band
            dict for {strip values} $strips {
                set cut [lindex $values 1]
                if {($strip eq "north" && $y > $cut) || ($strip eq "south" && $y < $cut)} { set kind $strip }
            }
            set best ""
            dict for {site values} $sites {
                lassign $values node site_kind site_x site_y
                if {$site_kind ne $kind} continue
                set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
                if {$best eq "" || $distance < $best_distance} { set best $site; set best_distance $distance }
            }
            dict lappend assigned $best [list $gate $iterm]
        }
    }

    # H levels
    set nodes [list $root]
    for {set level 1} {$level < $levels} {incr level} {
        set offset [expr {$width >> ($level + 1)}]
        set next {}
        set index 0
        foreach net $nodes x [level_xs $centre_x $width [expr {$level - 1}]] {
            foreach side {-1 1} {
                set child_x [expr {$x + $side * $offset}]
                lappend next [output_net [add_buffer h${level}_$index $net $child_x $band_y $::clock_inverter]]
                incr index
            }
        }
        set nodes $next
    }

    # Leaves, gate clones and taps. The band and each strip of a node have
    # drivers of their own, each for at most node_leaves leaf inverters, so
    # that a dense node is as fast as a sparse one.
    set clones [dict create]
    for {set node 0} {$node < [llength $node_xs]} {incr node} {
        set parent [lindex $nodes $node]
        set x [lindex $node_xs $node]
        foreach group {band north south} {
            set driver ""
            dict for {site values} $sites {
                lassign $values site_node kind site_x site_y
                if {$site_node != $node || $kind ne $group || ![dict exists $assigned $site]} continue
                if {$driver eq ""} { set driver [add_buffer node_${node}_${group}_0 $parent $x $band_y $::clock_inverter] }
                build_leaf $site [output_net $driver] [dict get $assigned $site] clones
            }
            if {$driver ne ""} { share_leaves $driver $parent $x $band_y }
        }
    }

    if {[llength [$port getITerms]] != 1} {
        error "clock_trunk: $::clock_port still has loads besides the first feed buffer"
    }
    foreach gate $gates { spread_enables $gate }
    return [nets]
}

# Each group of nearby clones of a gate takes its enable and test enable
# through buffers of its own. The resizer stops with an error when it has
# to buffer a net whose loads are protected trunk cells (RSZ-3006), so the
# clones never hang on the long enable nets, and each buffer drives a net
# short enough to need no repair.
proc clock_trunk::spread_enables {gate} {
    variable enable_buffer
    variable enable_loads
    variable enable_span_um
    set block [ord::get_db_block]
    set family [lmap inst [$block getInsts] {
        set name [$inst getName]
        if {$inst ne $gate && ![string match [$gate getName]_clone_* $name]} continue
        set inst
    }]
    set points [lmap inst $family { centre [$inst getBBox] }]
    set sources [dict create]
    foreach pin {GATE SCE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set sources $pin $net }
    }
    set number 0
    foreach indices [clusters $points $enable_loads [dbu $enable_span_um]] {
        set centre [mean_point [lmap index $indices { lindex $points $index }]]
        dict for {pin net} $sources {
            set name [$gate getName]_[string tolower $pin]_$number
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $enable_buffer] $name]
            if {$buffer eq "NULL"} { error "clock_trunk: $name exists already" }
            set output [odb::dbNet_create $block ${name}_out]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            place $buffer {*}[clear_of_macros {*}$centre]
            foreach index $indices { move_load [[lindex $family $index] findITerm $pin] $output }
        }
        incr number
    }
}

# Leaf inverters beyond node_leaves on a node driver go to more drivers
# beside it, in clusters of nearby leaves.
proc clock_trunk::share_leaves {driver parent x y} {
    variable node_leaves
    variable prefix
    set net [output_net $driver]
    set leaves [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $leaves] <= $node_leaves} return
    set points [lmap iterm $leaves { centre [[$iterm getInst] getBBox] }]
    set name [regsub {_0$} [string range [$driver getName] [string length ${prefix}_] end] {}]
    set number 0
    foreach indices [clusters $points $node_leaves [dbu 1e6]] {
        if {$number > 0} {
            set next [output_net [add_buffer ${name}_$number $parent $x $y $::clock_inverter]]
            foreach index $indices { move_load [lindex $leaves $index] $next }
        }
        incr number
    }
}

# X of every node of an H level, from west to east
proc clock_trunk::level_xs {centre_x width level} {
    set xs [list $centre_x]
    for {set step 1} {$step <= $level} {incr step} {
        set offset [expr {$width >> ($step + 1)}]
        set xs [concat {*}[lmap x $xs { list [expr {$x - $offset}] [expr {$x + $offset}] }]]
    }
    return $xs
}

# Gates and taps of one leaf. Each gate's clock pins are split into taps
# of at most leaf_loads within tap_span, and the taps are shared out to
# clones of at most gate_taps within gate_span, each clone at the centre of
# its taps. A macro clock pin joins the registers beside it, because a tap
# of its own would be early by two pad steps. The clones take leaf
# inverters of at most leaf_gates each, so that a leaf inverter drives about
# the same load in a dense leaf as in a sparse one.
proc clock_trunk::build_leaf {site driver_net pairs clones_name} {
    variable leaf_loads
    variable gate_taps
    variable leaf_gates
    variable tap_span_um
    variable gate_span_um
    variable leaf_span_um
    upvar $clones_name clones
    set by_gate [dict create]
    foreach pair $pairs { dict lappend by_gate [lindex $pair 0] [lindex $pair 1] }

    # {gate centre taps} for every clone, where taps is a list of {centre members}
    set plans {}
    dict for {gate iterms} $by_gate {
        set points [lmap iterm $iterms { pin_point $iterm }]
        set taps [lmap indices [clusters $points $leaf_loads [dbu $tap_span_um]] {
            lmap index $indices { lindex $iterms $index }
        }]
        set tap_points [lmap members $taps { mean_point [lmap iterm $members { pin_point $iterm }] }]
        foreach indices [clusters $tap_points $gate_taps [dbu $gate_span_um]] {
            set centre [mean_point [lmap index $indices { lindex $tap_points $index }]]
            lappend plans [list $gate $centre [lmap index $indices { list [lindex $tap_points $index] [lindex $taps $index] }]]
        }
    }

    set plan_points [lmap plan $plans { lindex $plan 1 }]
    set number 0
    foreach indices [clusters $plan_points $leaf_gates [dbu $leaf_span_um]] {
        set centre [clear_of_macros {*}[mean_point [lmap index $indices { lindex $plan_points $index }]]]
        set leaf_net [output_net [add_buffer leaf_${site}_$number $driver_net {*}$centre $::clock_inverter]]
        incr number
        foreach index $indices {
            lassign [lindex $plans $index] gate centre taps
            dict incr clones $gate
            set count [dict get $clones $gate]
            set position [clear_of_macros {*}$centre]
            if {$count == 1} {
                set clone $gate
                place $clone {*}$position
                move_load [$clone findITerm CLK] $leaf_net
            } else {
                set clone [clone_gate $gate [$gate getName]_clone_[expr {$count - 1}] $leaf_net {*}$position]
            }
            set gate_net [[$clone findITerm GCLK] getNet]
            set tag [gate_tag $gate]
            foreach tap $taps {
                lassign $tap point members
                dict incr clones tap
                set tap_net [output_net [add_buffer ${tag}_${site}_tap_[dict get $clones tap] $gate_net {*}[clear_of_macros {*}$point]]]
                foreach iterm $members { move_load $iterm $tap_net }
            }
        }
    }
}

# A copy of a gate with the same enables, clocked from the given net
proc clock_trunk::clone_gate {gate name clock_net x y} {
    set block [ord::get_db_block]
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    if {$clone eq "NULL"} { error "clock_trunk: $name exists already" }
    set gate_net [odb::dbNet_create $block ${name}_gclk]
    $gate_net setSigType CLOCK
    foreach iterm [$gate getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$clone findITerm [$mterm getName]]
        switch [$mterm getName] {
            CLK     { $pin connect $clock_net }
            GCLK    { $pin connect $gate_net }
            default { if {[$iterm getNet] ne "NULL"} { $pin connect [$iterm getNet] } }
        }
    }
    place $clone $x $y
    return $clone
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
    foreach inst [concat [buffers] [gates] [other_buffers]] { $inst setPlacementStatus FIRM }
}

# Repair must not resize or remove a trunk buffer, which would undo the
# balance and move the pins that the scripted trunk wire lands on. The
# gates stay free, since a do-not-touch gate also bars buffers on its
# enable net (RSZ-3006).
proc clock_trunk::protect {} {
    foreach inst [concat [buffers] [other_buffers]] { $inst setDoNotTouch 1 }
}

proc clock_trunk::other_buffers {} {
    set found {}
    foreach port [other_ports] { lappend found {*}[tree_buffers $port] }
    return $found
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
