# ---------------------------------------------------------------------------
# handoff_views.tcl  --  netlists, parasitics, abstract and pins for hand-off
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
if {[info exists ::env(HANDOFF_THREADS)]} { set_thread_count $::env(HANDOFF_THREADS) }
set database    $::env(HANDOFF_DB)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir/spef $handoff_dir/work

read_timing_views
read_db $database
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
if {[$block getName] ne $design_top} { error "handoff: $database holds [$block getName], not $design_top" }

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------
# Cells without a timing view (taps and fill) have supply pins only, so
# the netlist without supply pins leaves them out.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
    if {![llength [get_lib_cells -quiet */$master]]} { lappend physical $master }
}
stage_log "left out of the netlist without supply pins: $physical"
write_verilog -remove_cells $physical $handoff_dir/$design_top.v
write_verilog -include_pwr_gnd $handoff_dir/$design_top.pg.v

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
define_process_corner -ext_model_index 0 handoff
foreach corner [list $corner_slow $corner_typical $corner_fast] {
    set role [dict get $corner_role $corner]
    extract_parasitics -ext_model_file [dict get $extraction_rules $role]
    set spef $handoff_dir/spef/$design_top.$corner.spef
    file delete -force $spef
    write_spef $spef
    if {![file exists $spef] || [file size $spef] == 0} { error "handoff: no parasitics written for $corner" }
    stage_log "extracted $corner with the $role rules"
}

# ---------------------------------------------------------------------------
# Geometry helpers
# ---------------------------------------------------------------------------
proc um {value} { return [format %.3f [ord::dbu_to_microns $value]] }

proc rect_text {box} {
    lassign $box x0 y0 x1 y1
    return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# The outer box less the holes, as rectangles: the holes cut the box into
# vertical slabs, each slab keeps the spans no hole covers, and equal
# neighbouring slabs are merged.
proc subtract_boxes {outer holes} {
    lassign $outer left bottom right top
    set clipped {}
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        set x0 [expr {max($x0, $left)}]
        set x1 [expr {min($x1, $right)}]
        set y0 [expr {max($y0, $bottom)}]
        set y1 [expr {min($y1, $top)}]
        if {$x0 < $x1 && $y0 < $y1} { lappend clipped [list $x0 $y0 $x1 $y1] }
    }
    set edges [list $left $right]
    foreach hole $clipped { lappend edges [lindex $hole 0] [lindex $hole 2] }
    set edges [lsort -integer -unique $edges]

    set slabs {}
    foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
        set covered {}
        foreach hole $clipped {
            if {[lindex $hole 0] <= $x0 && [lindex $hole 2] >= $x1} { lappend covered [list [lindex $hole 1] [lindex $hole 3]] }
        }
        set spans {}
        set start $bottom
        foreach span [lsort -integer -index 0 $covered] {
            lassign $span y0 y1
            if {$y0 > $start} { lappend spans [list $start $y0] }
            set start [expr {max($start, $y1)}]
        }
        if {$start < $top} { lappend spans [list $start $top] }
        if {[llength $slabs] && [lindex $slabs end 2] eq $spans && [lindex $slabs end 1] == $x0} {
            lset slabs end 1 $x1
        } else {
            lappend slabs [list $x0 $x1 $spans]
        }
    }

    set boxes {}
    foreach slab $slabs {
        lassign $slab x0 x1 spans
        foreach span $spans { lappend boxes [list $x0 [lindex $span 0] $x1 [lindex $span 1]] }
    }
    return $boxes
}

proc grow_box {box amount} {
    lassign $box x0 y0 x1 y1
    return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

proc odb_box {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ---------------------------------------------------------------------------
# Antenna figures of the cells
# ---------------------------------------------------------------------------
# The database keeps no gate or diffusion area that Tcl can read, so they
# come from the LEFs. The chip's antenna check needs them on the block's
# pins: without them a long net into the block passes where the layout
# fails.
proc read_antenna_areas {files} {
    set areas [dict create]
    foreach file $files {
        set channel [open $file r]
        set macro ""
        set pin ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} { set pin ""; continue }
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
            if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin ""; continue }
            if {$pin eq ""} continue
            foreach kind {GATE DIFF} {
                if {[regexp "^\\s*ANTENNA${kind}AREA\\s+(\\S+)" $line -> value]} {
                    dict set areas $macro $pin $kind [expr {[dict exists $areas $macro $pin $kind] ? [dict get $areas $macro $pin $kind] : 0.0} + $value]
                }
            }
        }
        close $channel
    }
    return $areas
}

set antenna_areas [read_antenna_areas [concat $cell_lef [lmap master $sram_masters { sram_lef $master }]]]

proc net_antenna {net kind} {
    set total 0.0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set key [list [$master getName] [[$iterm getMTerm] getName] $kind]
        if {[dict exists $::antenna_areas {*}$key]} { set total [expr {$total + [dict get $::antenna_areas {*}$key]}] }
    }
    return $total
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set die [odb_box [$block getDieArea]]
lassign $die die_left die_bottom die_right die_top
if {$die_left != 0 || $die_bottom != 0} { error "handoff: the die does not start at the origin" }

proc pin_edge {box} {
    lassign $box x0 y0 x1 y1
    lassign $::die left bottom right top
    if {$x0 == $left}   { return west }
    if {$x1 == $right}  { return east }
    if {$y1 == $top}    { return north }
    if {$y0 == $bottom} { return south }
    error "handoff: pin at [um $x0] [um $y0] does not touch the die edge"
}

set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pins $bterm
    } else {
        lappend signal_pins $bterm
    }
}
set signal_pins [lmap name [lsort -dictionary [lmap bterm $signal_pins { $bterm getName }]] { $block findBTerm $name }]

# Every signal pin has one box, at the die edge, on the layer of its edge
# or, for a clock port, on met3.
set pin_shapes [dict create]
foreach bterm $signal_pins {
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { lappend boxes [list [[$box getTechLayer] getName] [odb_box $box]] }
    }
    if {[llength $boxes] != 1} { error "handoff: pin [$bterm getName] has [llength $boxes] shapes, not one" }
    lassign [lindex $boxes 0] layer box
    set edge [pin_edge $box]
    set expected [expr {$edge in {west east} ? $pin_layer_ew : $pin_layer_ns}]
    if {[$bterm getName] in $trunk_ports} { set expected $clock_pin_layer }
    if {$layer ne $expected} { error "handoff: pin [$bterm getName] on the $edge edge is on $layer, not $expected" }
    dict set pin_shapes [$bterm getName] [list $layer $box $edge]
}

# Supply pins take every strap of the grid on met4 and met5. The chip's
# met5 joins the met5 straps at the die edge or over the block, and can
# drop vias onto the met4 straps between them.
set supply_shapes [dict create]
foreach bterm [lmap name [lsort [lmap bterm $supply_pins { $bterm getName }]] { $block findBTerm $name }] {
    set net [$bterm getNet]
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
            set layer [[$box getTechLayer] getName]
            if {$layer ni {met4 met5}} continue
            lappend shapes [list $layer [odb_box $box]]
        }
    }
    set shapes [lsort -unique $shapes]
    if {![llength [lsearch -all -index 0 $shapes met5]]} { error "handoff: supply [$bterm getName] has no met5 strap" }
    dict set supply_shapes [$bterm getName] $shapes
}

# ---------------------------------------------------------------------------
# Abstract LEF
# ---------------------------------------------------------------------------
# Obstructions cover the whole die on met1 to met4, except a gap around
# each pin on its layer and around the met4 straps. The router takes an
# obstruction for wide metal, so the gap is the layer's spacing to wide
# metal; at the plain spacing no pin had an access point (DRT-0073).
set lef_file $handoff_dir/$design_top.lef
set lef [open $lef_file w]
puts $lef "# Generated by 'make handoff' (flow/handoff_views.tcl) from the final database. Do not edit."
puts $lef "# Abstract of $design_top: outline, pins, supply straps and obstructions."
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design_top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design_top 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [expr {$die_right - $die_left}]] BY [um [expr {$die_top - $die_bottom}]] ;"

foreach bterm $signal_pins {
    set name [$bterm getName]
    lassign [dict get $pin_shapes $name] layer box
    set direction [string toupper [$bterm getIoType]]
    set use [expr {$name in {clk pclk} ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION $direction ;"
    puts $lef "    USE $use ;"
    set net [$bterm getNet]
    set gate [net_antenna $net GATE]
    set diffusion [net_antenna $net DIFF]
    if {$gate > 0} { puts $lef "    ANTENNAGATEAREA [format %.4f $gate] ;" }
    if {$diffusion > 0} { puts $lef "    ANTENNADIFFAREA [format %.4f $diffusion] ;" }
    puts $lef "    PORT"
    puts $lef "      LAYER $layer ;"
    puts $lef "        [rect_text $box]"
    puts $lef "    END"
    puts $lef "  END $name"
}

dict for {name shapes} $supply_shapes {
    set use [expr {[[$block findBTerm $name] getSigType] eq "POWER" ? "POWER" : "GROUND"}]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    foreach layer {met4 met5} {
        puts $lef "      LAYER $layer ;"
        set boxes [lmap shape [lsearch -all -inline -index 0 $shapes $layer] { lindex $shape 1 }]
        foreach box [lsort -integer -index 0 [lsort -integer -index 1 $boxes]] {
            puts $lef "        [rect_text $box]"
        }
    }
    puts $lef "    END"
    puts $lef "  END $name"
}

puts $lef "  OBS"
foreach layer {met1 met2 met3 met4} {
    set spacing [[$tech findLayer $layer] getSpacing $die_right $die_top]
    set holes {}
    dict for {name shape} $pin_shapes {
        lassign $shape pin_layer box
        if {$pin_layer eq $layer} { lappend holes [grow_box $box $spacing] }
    }
    dict for {name shapes} $supply_shapes {
        foreach shape $shapes {
            lassign $shape supply_layer box
            if {$supply_layer eq $layer} { lappend holes [grow_box $box $spacing] }
        }
    }
    puts $lef "    LAYER $layer ;"
    foreach box [subtract_boxes $die $holes] { puts $lef "      [rect_text $box]" }
}
puts $lef "  END"
puts $lef "END $design_top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
stage_log "wrote $lef_file"

# ---------------------------------------------------------------------------
# Pin table
# ---------------------------------------------------------------------------
# One row for each bus or single pin, by edge, with the centre of its first
# and last bit.
proc pin_centre {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set groups [dict create]
dict for {name shape} $pin_shapes {
    lassign $shape layer box edge
    set bus $name
    set bit ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit
    dict lappend groups [list $edge $bus] [list $bit $name $layer $box]
}
set rows {}
foreach edge {west north east south} {
    set found {}
    dict for {key bits} $groups {
        if {[lindex $key 0] ne $edge} continue
        set bits [lsort -index 1 -dictionary $bits]
        set position [expr {$edge in {west east} ? 1 : 0}]
        set first [lindex [lsort -integer -index 0 [lmap bit $bits { list [lindex [pin_centre [lindex $bit 3]] $position] $bit }]] 0 1]
        set last  [lindex [lsort -integer -index 0 [lmap bit $bits { list [lindex [pin_centre [lindex $bit 3]] $position] $bit }]] end 1]
        set bterm [$block findBTerm [lindex $bits 0 1]]
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]
        set label [lindex $key 1]
        if {[llength $bits] > 1 || [lindex $bits 0 0] ne ""} {
            set indices [lmap bit $bits { lindex $bit 0 }]
            set label "$label\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\]"
        }
        set from [lindex [pin_centre [lindex $first 3]] $position]
        set to   [lindex [pin_centre [lindex $last 3]] $position]
        set span [um $from]
        if {[llength $bits] > 1} { set span "[um $from] to [um $to]" }
        lappend found [list $from $label [llength $bits] $direction [lindex $bits 0 2] $span]
    }
    foreach row [lsort -integer -index 0 $found] { lappend rows [list $edge {*}[lrange $row 1 end]] }
}

set widths {4 4 5 3 5 4}
set headers {Edge Pins Width Dir Layer "Centre (um)"}
foreach row $rows {
    set index 0
    foreach value $row {
        lset widths $index [expr {max([lindex $widths $index], [string length $value], [string length [lindex $headers $index]])}]
        incr index
    }
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc table_row {widths values} {
    set cells {}
    foreach width $widths value $values { lappend cells [format "%-${width}s" $value] }
    return [string trimright [join $cells "  "]]
}
set table [open $handoff_dir/$design_top.pins.rst w]
puts $table ".. Generated by 'make handoff' (flow/handoff_views.tcl) from the final database."
puts $table ""
puts $table $rule
puts $table [table_row $widths $headers]
puts $table $rule
foreach row $rows { puts $table [table_row $widths $row] }
puts $table $rule
close $table

# ---------------------------------------------------------------------------
# Cell count
# ---------------------------------------------------------------------------
# The GDS read-back expects each master this often in the top cell.
set master_counts [dict create]
foreach inst [$block getInsts] { dict incr master_counts [[$inst getMaster] getName] }
set file [open $handoff_dir/work/masters.txt w]
foreach name [lsort [dict keys $master_counts]] { puts $file "$name [dict get $master_counts $name]" }
close $file

# ---------------------------------------------------------------------------
# Grade set-up
# ---------------------------------------------------------------------------
file copy -force $flow_dir/grade.tcl $handoff_dir/grade.tcl
stage_log "wrote netlists, parasitics, abstract, pin table and grade set-up in $handoff_dir"
