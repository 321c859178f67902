# ---------------------------------------------------------------------------
# trunk_near_signal.tcl  --  deliberate test bug: signal met3 beside the trunk
# ---------------------------------------------------------------------------
# Adds a 4 um met3 run of a signal net alongside the first met3 run of at
# least 5 um in a trunk wire of FAULT_DB, 0.45 um clear of it, inside the
# rule's 0.6 um spacing. The trunk report must fail on it.
source [file join [file dirname [file normalize [info script]]] .. .. flow config.tcl]
source $flow_dir/clock_trunk.tcl
set database $::env(FAULT_DB)
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set met3 [$tech findLayer met3]
set shortest [ord::microns_to_dbu 5.0]
set run      [ord::microns_to_dbu 4.0]
set gap      [ord::microns_to_dbu 0.45]

# {width x0 y0 x1 y1} of the first met3 segment of a wire at least the
# given length, or nothing
proc long_met3 {wire shortest} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set width 0
    set last ""
    while 1 {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH - \
            $::odb::dbWireDecoder_SHORT - \
            $::odb::dbWireDecoder_VWIRE - \
            $::odb::dbWireDecoder_JUNCTION {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
                set last [expr {$opcode == $::odb::dbWireDecoder_JUNCTION ? [$wire getCoord [$decoder getJunctionValue]] : ""}]
            } \
            $::odb::dbWireDecoder_RULE {
                set width [[$decoder getRule] getWidth]
            } \
            $::odb::dbWireDecoder_POINT - \
            $::odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint] x y
                if {$last ne "" && [$layer getName] eq "met3"} {
                    lassign $last x0 y0
                    if {abs($x - $x0) + abs($y - $y0) >= $shortest} { return [list $width $x0 $y0 $x $y] }
                }
                set last [list $x $y]
            } \
            $::odb::dbWireDecoder_TECH_VIA - \
            $::odb::dbWireDecoder_VIA {
                set layer [$decoder getLayer]
                set width [$layer getWidth]
            }
    }
    return {}
}

# The first trunk net with a long met3 run
set trunk ""
set trunk_names {}
foreach net [clock_trunk::nets] {
    lappend trunk_names [$net getName]
    set wire [$net getWire]
    if {$trunk ne "" || $wire eq "NULL"} continue
    set segment [long_met3 $wire $shortest]
    if {[llength $segment]} { set trunk $net }
}
if {$trunk eq ""} {
    puts "trunk_near_signal: no trunk net with a met3 run of 5 um found"
    exit 1
}

# The first signal net off the trunk
set signal ""
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getName] in $trunk_names} continue
    set signal $net
    break
}
if {$signal eq ""} {
    puts "trunk_near_signal: no signal net found"
    exit 1
}

# Parallel run, its centre line half of each width and the gap away
lassign $segment width x0 y0 x1 y1
set offset [expr {$width / 2 + $gap + [$met3 getWidth] / 2}]
if {$y0 == $y1} {
    set start [expr {min($x0, $x1) + ($shortest - $run) / 2}]
    set points [list $start [expr {$y0 + $offset}] [expr {$start + $run}] [expr {$y0 + $offset}]]
} else {
    set start [expr {min($y0, $y1) + ($shortest - $run) / 2}]
    set points [list [expr {$x0 + $offset}] $start [expr {$x0 + $offset}] [expr {$start + $run}]]
}
set encoder [odb::dbWireEncoder]
if {[$signal getWire] eq "NULL"} {
    $encoder begin [odb::dbWire_create $signal]
} else {
    $encoder append [$signal getWire]
}
$encoder newPath $met3 ROUTED
$encoder addPoint {*}[lrange $points 0 1]
$encoder addPoint {*}[lrange $points 2 3]
$encoder end

set where [lmap value $points { format %.3f [ord::dbu_to_microns $value] }]
puts "trunk_near_signal: 4 um of met3 of [$signal getName] from ([lindex $where 0], [lindex $where 1]) to ([lindex $where 2], [lindex $where 3]), 0.45 um clear of [$trunk getName]"
write_db $database
exit 0
