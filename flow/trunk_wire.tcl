# ---------------------------------------------------------------------------
# trunk_wire.tcl  --  clock trunks wired by script on met3 and met4
# ---------------------------------------------------------------------------
# Every trunk net (clock_trunk::nets: the clk port net, the nets that the
# trunk's inverters drive and the gate clones' outputs to their taps, and
# pclk's nets from its port to its last buffer level) gets
# its wiring here, not from the routers: a via stack straight onto each
# pin, met3 across a row and met4 up and down a column, both at the rule's
# double width and with the rule's double spacing (trunk_route.py).
#
# The wiring is kept in each net's property trunk_wire and exists in one of
# two forms:
#   held      special wiring, each met3 and met4 shape grown by the layer's
#             spacing on every side, so that the routers, which keep only
#             the layer's spacing from a special shape, keep the rule's
#             double spacing from the real wire. The routers leave special
#             nets alone, so no detailed route moves the trunk.
#   released  an ordinary wire of exactly the scripted shapes, with the
#             rule's width, for extraction, the hand-off and sign-off.
# 10_grt, 11_drt and the ECO's routes run on the held form, and every
# saved routed database holds the released form.

namespace eval trunk_wire {
    variable property trunk_wire
    variable stack_vias {li1 {L1M1_PR M1M2_PR M2M3_PR} met1 {M1M2_PR M2M3_PR} met2 {M2M3_PR} met3 {}}
    variable up_via M3M4_PR
    # Stacks keep their met1 pad clear of the rails and of the row's edge.
    variable row_margin_um 0.60
    variable candidates 40
    variable macro_keep_um 3.0
}

proc trunk_wire::dbu {um} { return [ord::microns_to_dbu $um] }

proc trunk_wire::rule_figures {} {
    set tech [ord::get_db_tech]
    set block [ord::get_db_block]
    set ndr [$block findNonDefaultRule $clock_trunk::rule]
    if {$ndr eq "NULL"} { error "trunk_wire: no rule $clock_trunk::rule" }
    set figures [dict create]
    foreach name {met3 met4} {
        set layer [$tech findLayer $name]
        set layer_rule [$ndr getLayerRule $layer]
        if {$layer_rule eq "NULL"} { error "trunk_wire: rule $clock_trunk::rule has no $name" }
        dict set figures $name [list [$layer_rule getWidth] [$layer_rule getSpacing] [$layer getSpacing] $layer_rule]
    }
    return $figures
}

# ---------------------------------------------------------------------------
# Pin shapes and stack points
# ---------------------------------------------------------------------------
proc trunk_wire::placed_box {inst box} {
    set master [$inst getMaster]
    lassign [$inst getLocation] ox oy
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] lx ly ux uy
    switch -- [$inst getOrient] {
        R0      { set placed [list $lx $ly $ux $uy] }
        MX      { set placed [list $lx [expr {$height - $uy}] $ux [expr {$height - $ly}]] }
        MY      { set placed [list [expr {$width - $ux}] $ly [expr {$width - $lx}] $uy] }
        R180    { set placed [list [expr {$width - $ux}] [expr {$height - $uy}] [expr {$width - $lx}] [expr {$height - $ly}]] }
        default { error "trunk_wire: [$inst getName] has orientation [$inst getOrient]" }
    }
    lassign $placed lx ly ux uy
    return [list [expr {$ox + $lx}] [expr {$oy + $ly}] [expr {$ox + $ux}] [expr {$oy + $uy}]]
}

# {layer box} of every li1 and met1 shape of an instance pin
proc trunk_wire::iterm_shapes {iterm} {
    set inst [$iterm getInst]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni {li1 met1}} continue
            lappend shapes [list [$layer getName] [placed_box $inst $box]]
        }
    }
    return $shapes
}

# Stack points of a pin, best first: on the grid's columns, with the cut
# of the lowest via inside the pin's shapes on its layer, as near the
# row's middle as the shapes allow and never nearer the rails than
# row_margin. A pin's rectangles can be slivers that no cut fits alone
# (clkinv_16 A), so the cut is tested against their union.
proc trunk_wire::covered {x y half rects} {
    foreach dx [list -$half 0 $half] {
        foreach dy [list -$half 0 $half] {
            set px [expr {$x + $dx}]
            set py [expr {$y + $dy}]
            set inside 0
            foreach rect $rects {
                lassign $rect lx ly ux uy
                if {$px >= $lx && $px <= $ux && $py >= $ly && $py <= $uy} { set inside 1; break }
            }
            if {!$inside} { return 0 }
        }
    }
    return 1
}

# met1 of the cell's other pins and obstructions, which the met1 pad of a
# stack on an li1 pin must clear by the layer's spacing (clkinv_16 has its
# input on met1 across the cell's middle, where run 015's output stacks
# shorted to it)
proc trunk_wire::other_met1 {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set shapes {}
    foreach mterm [$master getMTerms] {
        if {$mterm eq [$iterm getMTerm] || [$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] eq "met1"} { lappend shapes [placed_box $inst $box] }
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq "met1"} { lappend shapes [placed_box $inst $box] }
    }
    return $shapes
}

proc trunk_wire::clear_of {x y shapes} {
    # the met1 pad of M1M2_PR, which covers L1M1_PR's, and met1 spacing
    set half_x [expr {160 + 140}]
    set half_y [expr {130 + 140}]
    foreach shape $shapes {
        lassign $shape lx ly ux uy
        if {$x - $half_x < $ux && $lx < $x + $half_x && $y - $half_y < $uy && $ly < $y + $half_y} { return 0 }
    }
    return 1
}

proc trunk_wire::candidates {iterm step row_y pitch} {
    variable row_margin_um
    variable candidates
    set inst [$iterm getInst]
    set others [other_met1 $iterm]
    lassign [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]] cell_low cell_high
    set middle [expr {($cell_low + $cell_high) / 2}]
    set margin [dbu $row_margin_um]
    set by_layer [dict create]
    foreach shape [iterm_shapes $iterm] { dict lappend by_layer {*}$shape }
    set found {}
    dict for {layer rects} $by_layer {
        # half size of the lowest via's cut
        set half [expr {$layer eq "li1" ? 85 : 75}]
        set lx [tcl::mathfunc::min {*}[lmap rect $rects { lindex $rect 0 }]]
        set ly [tcl::mathfunc::min {*}[lmap rect $rects { lindex $rect 1 }]]
        set ux [tcl::mathfunc::max {*}[lmap rect $rects { lindex $rect 2 }]]
        set uy [tcl::mathfunc::max {*}[lmap rect $rects { lindex $rect 3 }]]
        set ys {}
        foreach rect [concat $rects [list [list $lx $ly $ux $uy]]] {
            lassign $rect rlx rly rux ruy
            if {$rly + $half <= $ruy - $half} { lappend ys [expr {min(max($middle, $rly + $half), $ruy - $half)}] }
            lappend ys [expr {($rly + $ruy) / 2}]
        }
        set centre [expr {($lx + $ux) / 2}]
        set first [expr {int(ceil(double($lx + $half) / $step))}]
        set last [expr {int(floor(double($ux - $half) / $step))}]
        foreach y [lsort -integer -unique $ys] {
            if {$y < $cell_low + $margin || $y > $cell_high - $margin} continue
            for {set column $first} {$column <= $last} {incr column} {
                set x [expr {$column * $step}]
                if {![covered $x $y $half $rects]} continue
                if {$layer eq "li1" && ![clear_of $x $y $others]} continue
                lappend found [list [expr {abs($y - $middle) + abs($x - $centre) / 4}] $x $y $layer]
            }
        }
    }
    set found [lsort -integer -index 0 [lsort -unique $found]]
    return [lmap entry [lrange $found 0 [expr {$candidates - 1}]] { lrange $entry 1 3 }]
}

# ---------------------------------------------------------------------------
# Problem for trunk_route.py
# ---------------------------------------------------------------------------
proc trunk_wire::box_list {box} { return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }

proc trunk_wire::write_problem {file nets} {
    variable macro_keep_um
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set figures [rule_figures]
    lassign [dict get $figures met3] width gap layer_gap
    set rows [lsort -integer -unique [lmap row [$block getRows] { lindex [$row getOrigin] 1 }]]
    set pitch [expr {[lindex $rows 1] - [lindex $rows 0]}]
    set row_y [expr {[lindex $rows 0] + $pitch / 2}]
    set step [dbu [expr {$::site_width / 2.0}]]
    set die [$block getDieArea]
    set columns [expr {[$die xMax] / $step + 1}]
    set out [open $file w]
    puts $out "# trunk problem written by trunk_wire.tcl"
    puts $out "grid $step 0 $columns $row_y $pitch [llength $rows] [expr {$width / 2}] $gap [expr {$gap + $layer_gap}]"

    # Every other net's met3 and met4: the supplies' special wiring and the
    # block's pins. Macros are blocked on both layers with a margin.
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    lassign [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]] cx cy
                    foreach box [$via getBoxes] {
                        set layer [$box getTechLayer]
                        if {$layer eq "NULL" || [$layer getName] ni {met3 met4}} continue
                        puts $out "obs [$layer getName] [expr {$cx + [$box xMin]}] [expr {$cy + [$box yMin]}] [expr {$cx + [$box xMax]}] [expr {$cy + [$box yMax]}]"
                        incr count
                    }
                } else {
                    set layer [$sbox getTechLayer]
                    if {[$layer getName] ni {met3 met4}} continue
                    puts $out "obs [$layer getName] [join [box_list $sbox]]"
                    incr count
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getName] in $::trunk_ports} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getName] ni {met3 met4}} continue
                puts $out "obs [$layer getName] [join [box_list $box]]"
                incr count
            }
        }
    }
    # The pins along a macro's edges escape on met3 and met4, so the trunk
    # keeps macro_keep_um from every edge (run 020: a feed 0.9 um from the
    # Q capture SRAM left its csb1 pin no clean exit).
    set keep [dbu $macro_keep_um]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        lassign [box_list [$inst getBBox]] lx ly ux uy
        set grown [list [expr {$lx - $keep}] [expr {$ly - $keep}] [expr {$ux + $keep}] [expr {$uy + $keep}]]
        foreach layer {met3 met4} { puts $out "obs $layer [join $grown]" }
        incr count 2
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni {met3 met4}} continue
        puts $out "obs [$layer getName] [join [box_list $box]]"
        incr count
    }

    # Nets: the driver is pin 0.
    set id 0
    foreach net $nets {
        incr id
        puts $out "net $id [$net getName]"
        set pins {}
        foreach bterm [$net getBTerms] {
            set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
            if {[[$box getTechLayer] getName] ne "met3"} { error "trunk_wire: port [$bterm getName] is not on met3" }
            set x [expr {(([$box xMin] + [$box xMax]) / 2 / $step) * $step}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend pins [list [$bterm getName] [list [list $x $y met3]]]
        }
        set driver [$net getFirstOutput]
        set iterms [$net getITerms]
        if {$driver ne "NULL"} { set iterms [concat [list $driver] [lmap iterm $iterms { if {$iterm eq $driver} continue; set iterm }]] }
        foreach iterm $iterms {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            lappend pins [list $name [candidates $iterm $step $row_y $pitch]]
        }
        set index 0
        foreach pin $pins {
            lassign $pin name cands
            puts $out "pin $id $index $name"
            foreach cand $cands { puts $out "cand $id $index [join $cand]" }
            incr index
        }
    }
    close $out
    return $count
}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Runs trunk_route.py and keeps each net's wiring in its property.
proc trunk_wire::route {work_dir} {
    variable property
    set nets [clock_trunk::nets]
    set problem $work_dir/trunk_problem.txt
    set solution $work_dir/trunk_solution.txt
    file delete -force $solution
    set obstacles [write_problem $problem $nets]
    stage_log "trunk problem: [llength $nets] nets, $obstacles shapes of other nets on met3 and met4"
    set python [expr {[info exists ::env(PYTHON3)] ? $::env(PYTHON3) : "python3"}]
    exec $python [file join $::flow_dir trunk_route.py] $problem $solution >@ stdout 2>@ stderr
    set channel [open $solution r]
    set text [read $channel]
    close $channel
    if {![string match "*\nend\n" $text]} { error "trunk_wire: $solution is incomplete" }
    set block [ord::get_db_block]
    set net ""
    set records {}
    set wired 0
    foreach line [split $text "\n"] {
        if {$line eq "" || $line eq "end"} continue
        set fields [split $line]
        switch -- [lindex $fields 0] {
            net {
                if {$net ne ""} { set_wiring $net $records; incr wired }
                set net [$block findNet [lindex $fields 2]]
                if {$net eq "NULL"} { error "trunk_wire: no net [lindex $fields 2]" }
                set records {}
            }
            stack - seg - via3 { lappend records $line }
            length {}
            default { error "trunk_wire: cannot read '$line' in $solution" }
        }
    }
    if {$net ne ""} { set_wiring $net $records; incr wired }
    if {$wired != [llength $nets]} { error "trunk_wire: $wired of [llength $nets] trunk nets wired" }
    return $wired
}

proc trunk_wire::set_wiring {net records} {
    variable property
    set old [odb::dbStringProperty_find $net $property]
    if {$old ne "NULL"} { odb::dbProperty_destroy $old }
    odb::dbStringProperty_create $net $property [join $records ";"]
}

proc trunk_wire::wiring {net} {
    variable property
    set found [odb::dbStringProperty_find $net $property]
    if {$found eq "NULL"} { error "trunk_wire: [$net getName] has no scripted wiring" }
    return [lmap record [split [$found getValue] ";"] { split $record }]
}

proc trunk_wire::nets {} {
    variable property
    set found {}
    foreach net [clock_trunk::nets] {
        if {[odb::dbStringProperty_find $net $property] eq "NULL"} { error "trunk_wire: [$net getName] has no scripted wiring" }
        lappend found $net
    }
    return $found
}

# ---------------------------------------------------------------------------
# Held and released forms
# ---------------------------------------------------------------------------
proc trunk_wire::clear {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}

proc trunk_wire::segment_box {x0 y0 x1 y1 half} {
    return [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                 [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
}

proc trunk_wire::hold {} {
    variable stack_vias
    variable up_via
    set tech [ord::get_db_tech]
    set figures [rule_figures]
    set count 0
    foreach net [nets] {
        set records [wiring $net]
        clear $net
        $net setSpecial
        set swire [odb::dbSWire_create $net ROUTED]
        foreach record $records {
            switch -- [lindex $record 0] {
                stack {
                    lassign $record kind x y layer
                    foreach name [dict get $stack_vias $layer] {
                        odb::dbSBox_create $swire [$tech findVia $name] $x $y NONE
                    }
                    pad_box $swire met3 $x $y $figures
                }
                seg {
                    lassign $record kind layer x0 y0 x1 y1
                    lassign [dict get $figures $layer] width gap layer_gap
                    odb::dbSBox_create $swire [$tech findLayer $layer] \
                        {*}[segment_box $x0 $y0 $x1 $y1 [expr {$width / 2 + $layer_gap}]] NONE
                }
                via3 {
                    lassign $record kind x y
                    odb::dbSBox_create $swire [$tech findVia $up_via] $x $y NONE
                    pad_box $swire met3 $x $y $figures
                    pad_box $swire met4 $x $y $figures
                }
            }
        }
        incr count
    }
    return $count
}

# A via pad that no segment covers, where a stack or a via3 leaves a row
# straight up or down, would keep only the layer's spacing, so it is held
# as a square of the rule's width grown by the layer's spacing.
proc trunk_wire::pad_box {swire layer x y figures} {
    lassign [dict get $figures $layer] width gap layer_gap
    set half [expr {$width / 2 + $layer_gap}]
    odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] \
        [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}] NONE
}

# A via pad that no segment covers is below met3's minimum area (0.24 um2),
# so each stack's top and each via3 get a met3 square of the rule's width.
proc trunk_wire::release {} {
    variable stack_vias
    variable up_via
    set tech [ord::get_db_tech]
    set figures [rule_figures]
    set pad [expr {[lindex [dict get $figures met3] 0] / 2}]
    set count 0
    foreach net [nets] {
        set records [wiring $net]
        clear $net
        $net clearSpecial
        foreach iterm [$net getITerms] { $iterm clearSpecial }
        set wire [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        foreach record $records {
            switch -- [lindex $record 0] {
                stack {
                    lassign $record kind x y layer
                    set vias [dict get $stack_vias $layer]
                    if {![llength $vias]} continue
                    $encoder newPath [$tech findLayer $layer] ROUTED
                    $encoder addPoint $x $y
                    foreach name $vias { $encoder addTechVia [$tech findVia $name] }
                    $encoder addRect -$pad -$pad $pad $pad
                }
                seg {
                    lassign $record kind layer x0 y0 x1 y1
                    $encoder newPath [$tech findLayer $layer] ROUTED [lindex [dict get $figures $layer] 3]
                    $encoder addPoint $x0 $y0
                    $encoder addPoint $x1 $y1
                }
                via3 {
                    lassign $record kind x y
                    $encoder newPath [$tech findLayer met3] ROUTED [lindex [dict get $figures met3] 3]
                    $encoder addPoint $x $y
                    $encoder addRect -$pad -$pad $pad $pad
                    $encoder addTechVia [$tech findVia $up_via]
                }
            }
        }
        $encoder end
        incr count
    }
    return $count
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The parasitics estimate leaves special nets out, and reading a SPEF for
# them drops every other net's estimate, so while the trunk is held each of
# its nets gets its scripted wire's capacitance as a load on the net. The
# wire's resistance is left out: at 0.078 ohm/um it adds a few ps on the
# longest net. The routed database's extraction has the full RC.
proc trunk_wire::wire_length {net} {
    set length 0
    foreach record [wiring $net] {
        if {[lindex $record 0] ne "seg"} continue
        lassign $record kind layer x0 y0 x1 y1
        incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $length
}

proc trunk_wire::set_loads {roles} {
    set scenes {}
    foreach role $roles {
        lappend scenes $role
        if {![catch {sta::find_scene shift_$role} scene] && $scene ne "NULL" && $scene ne ""} { lappend scenes shift_$role }
    }
    set loads [lmap net [nets] {
        list [$net getName] [expr {[ord::dbu_to_microns [wire_length $net]] * $::trunk_ff_per_um / 1000.0}]
    }]
    foreach scene $scenes {
        use_scene $scene
        foreach load $loads { set_load [lindex $load 1] [get_nets [lindex $load 0]] }
    }
    use_scene [lindex $roles 0]
    return [llength $scenes]
}
