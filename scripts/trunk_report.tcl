# ---------------------------------------------------------------------------
# trunk_report.tcl  --  clock trunk wiring by layer, width and spacing
# ---------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]
source $flow_dir/clock_trunk.tcl

set trunk_layers   {met3 met4}
set width_factor   2
set spacing_factor 2
set bin_um         10.0

# The only metal of a trunk net off its rule is the via stack straight onto
# each cell pin, and at a macro pin a stub at the layer's own width that
# reaches just clear of the macro. A planar run on met1 or met2 counts
# against the trunk unless it lies inside the pads of its pin's own stack.
set stub_reach_um 1.5

set database $build_dir/final.odb
if {[info exists ::env(TRUNK_DB)]} { set database $::env(TRUNK_DB) }

proc fail {message} {
    puts "TRUNK FAIL: $message"
    exit 1
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# ---------------------------------------------------------------------------
# Wire shapes
# ---------------------------------------------------------------------------
# Segments {layer width length x0 y0 x1 y1} and vias {via x y} of a net's
# wire, in dbu. A segment without a rule of its own has the layer's width.
proc wire_shapes {wire} {
    set segments {}
    set vias {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set rule "NULL"
    set last ""
    while 1 {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set rule "NULL"
                set last ""
            } \
            $::odb::dbWireDecoder_JUNCTION {
                set layer [$decoder getLayer]
                set rule "NULL"
                set last [$wire getCoord [$decoder getJunctionValue]]
            } \
            $::odb::dbWireDecoder_RULE {
                set rule [$decoder getRule]
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                if {$last ne "" && $point ne $last} {
                    set width [expr {$rule ne "NULL" ? [$rule getWidth] : [$layer getWidth]}]
                    set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    lappend segments [list [$layer getName] $width $length {*}$last {*}$point]
                }
                set last $point
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                lappend vias [list [$decoder getTechVia] {*}$last]
                set layer [$decoder getLayer]
            } \
            $::odb::dbWireDecoder_VIA {
                lappend vias [list [$decoder getVia] {*}$last]
                set layer [$decoder getLayer]
            } \
            $::odb::dbWireDecoder_RECT {
                # A patch at the last point, which adds no length.
                set layer [$decoder getLayer]
            }
    }
    return [list $segments $vias]
}

proc box_of {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

proc overlaps {a b} {
    lassign $a alx aly aux auy
    lassign $b blx bly bux buy
    return [expr {$alx < $bux && $blx < $aux && $aly < $buy && $bly < $auy}]
}

proc inside {box outer} {
    lassign $box lx ly ux uy
    lassign $outer olx oly oux ouy
    return [expr {$lx >= $olx && $ly >= $oly && $ux <= $oux && $uy <= $ouy}]
}

# The metal of a segment: its centre line grown by half the width, ends
# included.
proc segment_box {segment} {
    lassign $segment layer width length x0 y0 x1 y1
    set half [expr {$width / 2}]
    return [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
}

# {layer box} of every pin shape of the net.
proc pin_shapes {net} {
    set shapes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        lassign [box_of [$inst getBBox]] ox oy
        set width [$master getWidth]
        set height [$master getHeight]
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                lassign [box_of $box] lx ly ux uy
                switch -- [$inst getOrient] {
                    R0      { set placed [list $lx $ly $ux $uy] }
                    MX      { set placed [list $lx [expr {$height - $uy}] $ux [expr {$height - $ly}]] }
                    MY      { set placed [list [expr {$width - $ux}] $ly [expr {$width - $lx}] $uy] }
                    R180    { set placed [list [expr {$width - $ux}] [expr {$height - $uy}] [expr {$width - $lx}] [expr {$height - $ly}]] }
                    default { fail "[$inst getName] has orientation [$inst getOrient]" }
                }
                lassign $placed lx ly ux uy
                lappend shapes [list [[$box getTechLayer] getName] \
                    [list [expr {$ox + $lx}] [expr {$oy + $ly}] [expr {$ox + $ux}] [expr {$oy + $uy}]] [$master isBlock]]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [box_of $box] 0]
            }
        }
    }
    return $shapes
}

# Pads by layer of every via stack that stands on a pin: a via whose cut
# lies on a pin shape of its lower layer, and each via at the same point
# above it.
proc stack_pads {vias pins} {
    set pads [dict create]
    set points {}
    foreach via $vias {
        lassign $via master x y
        set bottom [[$master getBottomLayer] getName]
        foreach box [$master getBoxes] {
            if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $bottom} continue
            set pad [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            foreach pin $pins {
                lassign $pin layer shape
                if {$layer eq $bottom && [overlaps $pad $shape]} { lappend points [list $x $y]; break }
            }
        }
    }
    foreach via $vias {
        lassign $via master x y
        if {[list $x $y] ni $points} continue
        foreach box [$master getBoxes] {
            if {[$box getTechLayer] eq "NULL"} continue
            dict lappend pads [[$box getTechLayer] getName] \
                [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return [list [llength [lsort -unique $points]] $pads]
}

# A stub at a macro pin: on the pin's own layer, within reach of the pin.
proc macro_stub {segment pins reach} {
    set box [segment_box $segment]
    foreach pin $pins {
        lassign $pin layer shape macro
        if {!$macro || $layer ne [lindex $segment 0]} continue
        lassign $shape lx ly ux uy
        if {[inside $box [list [expr {$lx - $reach}] [expr {$ly - $reach}] [expr {$ux + $reach}] [expr {$uy + $reach}]]]} { return 1 }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Spacing
# ---------------------------------------------------------------------------
# {layer dx0 dy0 dx1 dy1} of a via's pads on the trunk layers, relative to
# its origin
proc via_pads {via} {
    global pad_cache trunk_layers
    if {![info exists pad_cache($via)]} {
        set pads {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $trunk_layers} continue
            lappend pads [list [$layer getName] {*}[box_of $box]]
        }
        set pad_cache($via) $pads
    }
    return $pad_cache($via)
}

proc offset_pads {via x y} {
    return [lmap pad [via_pads $via] {
        lassign $pad layer lx ly ux uy
        list $layer [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]
    }]
}

# {layer lx ly ux uy} of all metal of a wire on the trunk layers: segments
# at their width, via pads and patches. It follows wire_shapes but skips
# the lower layers, since it reads every net of the block.
proc wire_metal {wire} {
    global decoder layer_cache
    set shapes {}
    $decoder begin $wire
    set name ""
    set kept 0
    set half 0
    set last ""
    set patches {}
    while 1 {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE - \
            $::odb::dbWireDecoder_JUNCTION {
                lassign $layer_cache([$decoder getLayer]) name kept half
                set last [expr {$opcode == $::odb::dbWireDecoder_JUNCTION ? [$wire getCoord [$decoder getJunctionValue]] : ""}]
            } \
            $::odb::dbWireDecoder_RULE {
                set half [expr {[[$decoder getRule] getWidth] / 2}]
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint] x y
                if {$kept && $last ne ""} {
                    lassign $last x0 y0
                    if {$x != $x0 || $y != $y0} {
                        lappend shapes [list $name [expr {min($x, $x0) - $half}] [expr {min($y, $y0) - $half}] \
                                                   [expr {max($x, $x0) + $half}] [expr {max($y, $y0) + $half}]]
                    }
                }
                set last [list $x $y]
            } \
            $::odb::dbWireDecoder_TECH_VIA {
                lappend shapes {*}[offset_pads [$decoder getTechVia] {*}$last]
                lassign $layer_cache([$decoder getLayer]) name kept half
            } \
            $::odb::dbWireDecoder_VIA {
                lappend shapes {*}[offset_pads [$decoder getVia] {*}$last]
                lassign $layer_cache([$decoder getLayer]) name kept half
            } \
            $::odb::dbWireDecoder_RECT {
                lappend patches [list [expr {$kept && $last ne ""}] $name {*}$last]
            }
    }
    if {[llength $patches]} { lappend shapes {*}[patch_metal $wire $patches] }
    return $shapes
}

# The decoder cannot hand a patch's offsets to Tcl, so they are read from
# the wire's own opcodes, where a patch is code 14 followed by its four
# offsets as operands, code 11. The patches come in the decoder's order.
proc patch_metal {wire patches} {
    set shapes {}
    set found 0
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) != 14} continue
        if {$found >= [llength $patches]} { fail "[[$wire getNet] getName]: more patches in the wire than decoded" }
        lassign [lindex $patches $found] kept name x y
        incr found
        if {!$kept} continue
        set offsets {}
        for {set step 0} {$step < 4} {incr step} {
            set operand [expr {$index + $step}]
            if {$step > 0 && ([$wire getOpcode $operand] & 31) != 11} { fail "[[$wire getNet] getName]: patch at $index unreadable" }
            lappend offsets [$wire getData $operand]
        }
        lassign $offsets lx ly ux uy
        lappend shapes [list $name [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]]
    }
    if {$found != [llength $patches]} { fail "[[$wire getNet] getName]: fewer patches in the wire than decoded" }
    return $shapes
}

# Special wiring on the trunk layers, via pads included
proc swire_metal {net} {
    global trunk_layers
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                lappend shapes {*}[offset_pads $via {*}[$sbox getViaXY]]
                continue
            }
            set layer [$sbox getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $trunk_layers} continue
            lappend shapes [list [$layer getName] {*}[box_of $sbox]]
        }
    }
    return $shapes
}

# The index of the first trunk shape closer to a shape of another net than
# the rule spacing, edge to edge with round corners, and the length of the
# shape's part in the band, which is every such trunk shape grown by the
# spacing. Nothing if no trunk shape is that close.
proc near_trunk {name shape} {
    global bins bin_size trunk_shapes band
    lassign $shape layer lx ly ux uy
    set space [dict get $band $layer]
    set hits {}
    for {set column [expr {$lx / $bin_size}]} {$column <= $ux / $bin_size} {incr column} {
        for {set row [expr {$ly / $bin_size}]} {$row <= $uy / $bin_size} {incr row} {
            if {![info exists bins($layer,$column,$row)]} continue
            foreach index $bins($layer,$column,$row) {
                if {$index in $hits} continue
                lassign [lindex $trunk_shapes $index] trunk_net - tlx tly tux tuy
                if {$trunk_net eq $name} continue
                set dx [expr {max(0, $tlx - $ux, $lx - $tux)}]
                set dy [expr {max(0, $tly - $uy, $ly - $tuy)}]
                if {$dx * $dx + $dy * $dy < $space * $space} { lappend hits $index }
            }
        }
    }
    if {![llength $hits]} { return {} }

    # Band length along the shape's longer side
    set along [expr {$ux - $lx >= $uy - $ly ? 0 : 1}]
    set spans {}
    foreach index $hits {
        lassign [lindex $trunk_shapes $index] - - tlx tly tux tuy
        if {$along == 0} {
            lappend spans [list [expr {max($lx, $tlx - $space)}] [expr {min($ux, $tux + $space)}]]
        } else {
            lappend spans [list [expr {max($ly, $tly - $space)}] [expr {min($uy, $tuy + $space)}]]
        }
    }
    set length 0
    set reached ""
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {$reached ne "" && $low < $reached} { set low $reached }
        if {$high > $low} { incr length [expr {$high - $low}] }
        if {$reached eq "" || $high > $reached} { set reached $high }
    }
    return [list [lindex $hits 0] $length]
}

proc box_text {lx ly ux uy} {
    return "([format %.3f [um $lx]], [format %.3f [um $ly]]) to ([format %.3f [um $ux]], [format %.3f [um $uy]])"
}

# A shape of another net in the band of the trunk counts once, however
# many trunk shapes it comes near.
proc neighbour {name kind shape} {
    global trunk_shapes near_failures near_count near_length
    set hit [near_trunk $name $shape]
    if {![llength $hit]} return
    lassign $hit index length
    lassign $shape layer lx ly ux uy
    lassign [lindex $trunk_shapes $index] trunk_net - tlx tly tux tuy
    dict incr near_count $layer
    dict incr near_length $layer $length
    lappend near_failures "$name: $kind on $layer [box_text $lx $ly $ux $uy], [format %.2f [um $length]] um in the band of $trunk_net [box_text $tlx $tly $tux $tuy]"
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
if {![file exists $database]} { fail "no database $database" }
if {[catch {read_db $database} message]} { fail "cannot read $database: $message" }
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ndr [$block findNonDefaultRule $clock_trunk::rule]
if {$ndr eq "NULL"} { fail "the block has no rule $clock_trunk::rule" }

set expected [dict create]
foreach name $trunk_layers {
    set layer [$tech findLayer $name]
    dict set expected $name [expr {$width_factor * [$layer getWidth]}]
    set layer_rule [$ndr getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getWidth] != [dict get $expected $name]} {
        fail "rule $clock_trunk::rule does not give $name [um [dict get $expected $name]] um"
    }
}

if {[catch {clock_trunk::nets} nets]} { fail "trunk query: $nets" }
if {[llength [clock_trunk::buffers]] == 0} { fail "no trunk buffer found: the database has no trunk" }

# Trunk nets by clock
set clock_nets [dict create $clock_port [clock_trunk::clk_nets]]
foreach port [clock_trunk::other_ports] {
    set port_nets [clock_trunk::tree_trunk $port]
    if {![llength $port_nets]} { fail "no trunk below port $port: its net has no tree of buffers" }
    dict set clock_nets $port $port_nets
}
foreach {port port_nets} $clock_nets { foreach net $port_nets { set clock_of([$net getName]) $port } }

set reach [ord::microns_to_dbu $stub_reach_um]
set band [dict create]
foreach name $trunk_layers {
    dict set band $name [expr {$spacing_factor * [[$tech findLayer $name] getSpacing]}]
}
foreach layer [$tech getLayers] {
    set layer_cache($layer) [list [$layer getName] [expr {[$layer getName] in $trunk_layers}] [expr {[$layer getWidth] / 2}]]
}
set decoder [odb::dbWireDecoder]
set trunk_shapes {}
foreach net $nets { set is_trunk([$net getName]) 1 }
set failures {}
set rule_failures {}
set unrouted 0
set held 0
set stray_length 0
set stray_count 0
set totals [dict create]
set clock_totals [dict create]
set stack_total 0
set stack_length 0
set stub_length 0
set lines {}
foreach net $nets {
    set name [$net getName]
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    if {$rule_name ne $clock_trunk::rule} { lappend rule_failures "$name: rule $rule_name" }
    # A net still special after routing has no ordinary wire to extract
    if {[$net isSpecial]} {
        lappend rule_failures "$name: special net, its wiring was never released"
        incr held
        lappend lines [format "  %-60s %-14s %s" $name $rule_name "special wiring"]
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend rule_failures "$name: not routed"
        incr unrouted
        lappend lines [format "  %-60s %-14s %s" $name $rule_name "not routed"]
        continue
    }
    set pins [pin_shapes $net]
    set trunk_metal($name) [wire_metal $wire]
    foreach shape $trunk_metal($name) { lappend trunk_shapes [list $name {*}$shape] }
    lassign [wire_shapes $wire] segments vias
    lassign [stack_pads $vias $pins] stacks pads
    incr stack_total $stacks
    set by_layer [dict create]
    foreach segment $segments {
        lassign $segment layer width length
        if {$length == 0} continue
        set box [segment_box $segment]
        if {$layer in $trunk_layers && $width >= [dict get $expected $layer]} {
            dict incr by_layer "$layer [format %.2f [um $width]]" $length
            continue
        }
        if {[dict exists $pads $layer] && [llength [lmap pad [dict get $pads $layer] { if {![inside $box $pad]} continue; set pad }]]} {
            incr stack_length $length
            continue
        }
        if {$layer in $trunk_layers && [macro_stub $segment $pins $reach]} {
            incr stub_length $length
            continue
        }
        dict incr by_layer "$layer [format %.2f [um $width]]" $length
        lappend failures "$name: [format %.2f [um $length]] um on $layer at [format %.2f [um $width]] um from ([format %.2f [um [lindex $segment 3]]], [format %.2f [um [lindex $segment 4]]])"
        incr stray_length $length
        incr stray_count
    }
    set parts {}
    dict for {key length} $by_layer {
        lappend parts "$key: [format %.1f [um $length]]"
        dict incr totals $key $length
        dict incr clock_totals "$clock_of($name) $key" $length
    }
    lappend lines [format "  %-60s %-14s %s" $name $rule_name [join $parts ", "]]
}

# ---------------------------------------------------------------------------
# Neighbours
# ---------------------------------------------------------------------------
# Every trunk shape goes into the bins that its band touches, so that a
# shape of another net needs comparing only with the trunk shapes of the
# bins it touches.
set bin_size [ord::microns_to_dbu $bin_um]
set index 0
foreach shape $trunk_shapes {
    lassign $shape - layer lx ly ux uy
    set space [dict get $band $layer]
    for {set column [expr {($lx - $space) / $bin_size}]} {$column <= ($ux + $space) / $bin_size} {incr column} {
        for {set row [expr {($ly - $space) / $bin_size}]} {$row <= ($uy + $space) / $bin_size} {incr row} {
            lappend bins($layer,$column,$row) $index
        }
    }
    incr index
}

set near_failures {}
set near_count [dict create]
set near_length [dict create]
set measured [dict create]
foreach name $trunk_layers {
    dict set near_count $name 0
    dict set near_length $name 0
    dict set measured $name 0
}
foreach shape $trunk_shapes { dict incr measured [lindex $shape 1] }

foreach net [$block getNets] {
    set name [$net getName]
    if {[info exists trunk_metal($name)]} {
        set metal $trunk_metal($name)
    } elseif {[info exists is_trunk($name)] || [$net getWire] eq "NULL"} {
        set metal {}
    } else {
        set metal [wire_metal [$net getWire]]
    }
    foreach shape $metal { neighbour $name wire $shape }

    # A trunk net still held has special wiring grown by the spacing, and
    # it fails above already.
    if {![info exists is_trunk($name)]} {
        foreach shape [swire_metal $net] { neighbour $name "special wire" $shape }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $trunk_layers} continue
            neighbour [$net getName] "pin [$bterm getName]" [list [$layer getName] {*}[box_of $box]]
        }
    }
}

set failures [concat $rule_failures $failures]
set file [open $report_dir/trunk_report.txt w]
foreach channel [list stdout $file] {
    puts $channel "Clock trunks of [join [dict keys $clock_nets] {, }], $database"
    puts $channel "Wire length by layer and width (um) of every trunk net, vias aside"
    puts $channel "Exempt: wire inside the pads of a pin's own via stack, and macro pin stubs"
    puts $channel ""
    puts $channel [format "  %-60s %-14s %s" net rule "layer width: length"]
    foreach line $lines { puts $channel $line }
    puts $channel ""
    puts $channel [format "  %-34s %12d" "trunk nets" [llength $nets]]
    dict for {port port_nets} $clock_nets { puts $channel [format "  %-34s %12d" "$port trunk nets" [llength $port_nets]] }
    dict for {key length} $totals { puts $channel [format "  %-34s %12.1f" "total on $key um" [um $length]] }
    dict for {key length} $clock_totals { puts $channel [format "  %-34s %12.1f" "[lindex $key 0] on [lrange $key 1 end] um" [um $length]] }
    puts $channel [format "  %-34s %12d" "pin via stacks" $stack_total]
    puts $channel [format "  %-34s %12.2f" "wire inside pin stacks, um" [um $stack_length]]
    puts $channel [format "  %-34s %12.2f" "macro pin stubs, um" [um $stub_length]]
    puts $channel [format "  %-34s %12.2f" "exempt in total, um" [um [expr {$stack_length + $stub_length}]]]
    foreach name $trunk_layers { puts $channel [format "  %-34s %12.2f" "required width on $name" [um [dict get $expected $name]]] }
    puts $channel [format "  %-34s %12d" "nets without the rule" [expr {[llength $rule_failures] - $unrouted - $held}]]
    puts $channel [format "  %-34s %12d" "nets not routed" $unrouted]
    puts $channel [format "  %-34s %12d" "nets left special" $held]
    puts $channel [format "  %-34s %12.1f" "wire off the rule, um" [um $stray_length]]
    puts $channel [format "  %-34s %12d" "pieces of wire off the rule" $stray_count]
    puts $channel ""
    puts $channel "Shapes of other nets closer than the rule spacing to the trunk, edge to edge"
    puts $channel "Trunk: all its wires' met3 and met4 with the pin stacks' pads, none exempt"
    puts $channel "Others: wires, special wiring and block pins on the same layer"
    puts $channel "Length: the part of each such shape in the band, along its longer side"
    puts $channel ""
    foreach name $trunk_layers {
        puts $channel [format "  %-34s %12.2f" "rule spacing on $name, um" [um [dict get $band $name]]]
        puts $channel [format "  %-34s %12d" "trunk shapes on $name" [dict get $measured $name]]
        puts $channel [format "  %-34s %12d" "shapes in the band on $name" [dict get $near_count $name]]
        puts $channel [format "  %-34s %12.2f" "length in the band on $name, um" [um [dict get $near_length $name]]]
    }
    puts $channel ""
    foreach group [list $failures $near_failures] {
        foreach failure [lrange $group 0 49] { puts $channel "  fails: $failure" }
        if {[llength $group] > 50} { puts $channel "  fails: [expr {[llength $group] - 50}] more" }
    }
    puts $channel [expr {[llength $failures] || [llength $near_failures] ? "TRUNK FAIL" : "TRUNK PASS"}]
}
close $file
exit [expr {[llength $failures] || [llength $near_failures] ? 1 : 0}]
