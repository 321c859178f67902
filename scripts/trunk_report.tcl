# ---------------------------------------------------------------------------
# trunk_report.tcl  --  clk trunk wiring by layer and width
# ---------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]
source $flow_dir/clock_trunk.tcl

set trunk_layers {met3 met4}
set width_factor 2

# A shape below the trunk's width or layers that lies within this reach of
# one of the net's pins belongs to the access to that pin: the via stack
# down to a cell's pin, or the router's single-width stub at a macro pin.
set access_reach_um 4.0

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
# {layer width length x0 y0 x1 y1} for each wire segment and patch of a
# net, in dbu. A segment without a rule of its own has the layer's width.
proc wire_segments {wire} {
    set segments {}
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
            $::odb::dbWireDecoder_VIA - \
            $::odb::dbWireDecoder_TECH_VIA {
                set layer [$decoder getLayer]
            } \
            $::odb::dbWireDecoder_RECT {
                # A patch at the last point, which adds no length.
                set layer [$decoder getLayer]
            }
    }
    return $segments
}

proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc near_pin {segment boxes reach} {
    lassign $segment layer width length x0 y0 x1 y1
    foreach box $boxes {
        lassign $box lx ly ux uy
        if {min($x0, $x1) >= $lx - $reach && max($x0, $x1) <= $ux + $reach
            && min($y0, $y1) >= $ly - $reach && max($y0, $y1) <= $uy + $reach} { return 1 }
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

set reach [ord::microns_to_dbu $access_reach_um]
set failures {}
set rule_failures {}
set unrouted 0
set stray_length 0
set stray_count 0
set totals [dict create]
set access_total 0
set lines {}
foreach net $nets {
    set name [$net getName]
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    if {$rule_name ne $clock_trunk::rule} { lappend rule_failures "$name: rule $rule_name" }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend rule_failures "$name: not routed"
        incr unrouted
        lappend lines [format "  %-60s %-14s %s" $name $rule_name "not routed"]
        continue
    }
    set boxes [pin_boxes $net]
    set by_layer [dict create]
    set access 0
    foreach segment [wire_segments $wire] {
        lassign $segment layer width length
        if {$length == 0} continue
        if {$layer in $trunk_layers && $width >= [dict get $expected $layer]} {
            dict incr by_layer "$layer [format %.2f [um $width]]" $length
        } elseif {$layer ne "met5" && [near_pin $segment $boxes $reach]} {
            incr access $length
        } else {
            dict incr by_layer "$layer [format %.2f [um $width]]" $length
            lappend failures "$name: [format %.1f [um $length]] um on $layer at [format %.2f [um $width]] um"
            incr stray_length $length
            incr stray_count
        }
    }
    set parts {}
    dict for {key length} $by_layer {
        lappend parts "$key: [format %.1f [um $length]]"
        dict incr totals $key $length
    }
    incr access_total $access
    lappend lines [format "  %-60s %-14s %s" $name $rule_name [join $parts ", "]]
}

set file [open $report_dir/trunk_report.txt w]
foreach channel [list stdout $file] {
    puts $channel "Clock trunk of $clock_port, $database"
    puts $channel "Wire length by layer and width (um) of every trunk net, vias aside"
    puts $channel ""
    puts $channel [format "  %-60s %-14s %s" net rule "layer width: length"]
    foreach line $lines { puts $channel $line }
    puts $channel ""
    puts $channel [format "  %-34s %12d" "trunk nets" [llength $nets]]
    dict for {key length} $totals { puts $channel [format "  %-34s %12.1f" "total on $key um" [um $length]] }
    puts $channel [format "  %-34s %12.1f" "pin access within reach, um" [um $access_total]]
    foreach name $trunk_layers { puts $channel [format "  %-34s %12.2f" "required width on $name" [um [dict get $expected $name]]] }
    puts $channel [format "  %-34s %12d" "nets without the rule" [expr {[llength $rule_failures] - $unrouted}]]
    puts $channel [format "  %-34s %12d" "nets not routed" $unrouted]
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
