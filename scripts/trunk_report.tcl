# ---------------------------------------------------------------------------
# trunk_report.tcl  --  clk trunk wiring by layer and width
# ---------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]
source $flow_dir/clock_trunk.tcl

set trunk_layers {met3 met4}
set width_factor 2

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

set reach [ord::microns_to_dbu $stub_reach_um]
set failures {}
set rule_failures {}
set unrouted 0
set held 0
set stray_length 0
set stray_count 0
set totals [dict create]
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
    }
    lappend lines [format "  %-60s %-14s %s" $name $rule_name [join $parts ", "]]
}

set file [open $report_dir/trunk_report.txt w]
foreach channel [list stdout $file] {
    puts $channel "Clock trunk of $clock_port, $database"
    puts $channel "Wire length by layer and width (um) of every trunk net, vias aside"
    puts $channel "Exempt: wire inside the pads of a pin's own via stack, and macro pin stubs"
    puts $channel ""
    puts $channel [format "  %-60s %-14s %s" net rule "layer width: length"]
    foreach line $lines { puts $channel $line }
    puts $channel ""
    puts $channel [format "  %-34s %12d" "trunk nets" [llength $nets]]
    dict for {key length} $totals { puts $channel [format "  %-34s %12.1f" "total on $key um" [um $length]] }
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
    set failures [concat $rule_failures $failures]
    foreach failure [lrange $failures 0 49] { puts $channel "  fails: $failure" }
    if {[llength $failures] > 50} { puts $channel "  fails: [expr {[llength $failures] - 50}] more" }
    puts $channel [expr {[llength $failures] ? "TRUNK FAIL" : "TRUNK PASS"}]
}
close $file
exit [expr {[llength $failures] ? 1 : 0}]
