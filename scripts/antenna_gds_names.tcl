# ---------------------------------------------------------------------------
# antenna_gds_names.tcl  --  name the pins of antenna_gds.drc's violations
# ---------------------------------------------------------------------------
# Run as: ANTENNA_DB=FILE ANTENNA_REPORT=FILE ANTENNA_NAMED=FILE
#         openroad -no_init -exit scripts/antenna_gds_names.tcl
#
# Each violation of the GDS check gives a box of a gate polygon of its net.
# The cell placed over the box's centre is the gate's instance, and its
# input pins whose nets are wired on the violation's layer (for a cut, on
# the metal below and above it) are the candidates. Of those, the one
# whose net's gates add up to the measured gate area by the LEF names the
# pin and net; else all are written, joined by '|'. A violation
# over no cell, or with no candidate, is named 'unnamed' and keeps its
# place in the count. Naming never changes the verdict, which is the GDS
# check's.
source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

foreach variable {ANTENNA_DB ANTENNA_REPORT ANTENNA_NAMED} {
    if {![info exists ::env($variable)]} { error "antenna_gds_names: $variable is not set" }
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters { read_lef [sram_lef $master] }
read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]

set cut_metals {mcon {li1 met1} via {met1 met2} via2 {met2 met3} via3 {met3 met4} via4 {met4 met5}}

# Layers on which a net is wired.
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set layers {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while 1 {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                            $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_TECH_VIA $::odb::dbWireDecoder_VIA]} {
            dict set layers [[$decoder getLayer] getName] 1
        }
    }
    return [dict keys $layers]
}

# Gate area of each input pin, from the LEFs that the flow reads (the
# diode's pin has none in the flow's copy).
proc read_gate_areas {files} {
    set areas [dict create]
    foreach file $files {
        set channel [open $file r]
        set macro ""
        set pin ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} { set pin ""; continue }
            if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
            if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin ""; continue }
            if {$pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s+(\S+)} $line -> value]} {
                dict set areas $macro/$pin [expr {([dict exists $areas $macro/$pin] ? [dict get $areas $macro/$pin] : 0.0) + $value}]
            }
        }
        close $channel
    }
    return $areas
}
set gate_areas [read_gate_areas [concat $cell_lef [lmap master $sram_masters { sram_lef $master }]]]
proc net_gate_area {net} {
    set total 0.0
    foreach iterm [$net getITerms] {
        set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
        if {[dict exists $::gate_areas $key]} { set total [expr {$total + [dict get $::gate_areas $key]}] }
    }
    return $total
}

set violations {}
set in [open $::env(ANTENNA_REPORT) r]
while {[gets $in line] >= 0} {
    if {[regexp {^violation\s+(\S+)\s+ratio\s+(\S+)\s+limit\s+(\S+)\s+gate_um2\s+(\S+).*box\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> layer ratio limit gate x0 y0 x1 y1]} {
        lappend violations [list $layer $ratio $limit [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $gate $line]
    } elseif {[string match violation* $line]} {
        error "antenna_gds_names: unparsed line: $line"
    }
}
close $in

# Cells over each centre, found in one pass over the instances.
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set box [$inst getBBox]
    set index 0
    foreach violation $violations {
        lassign $violation layer ratio limit x y
        set dx [ord::microns_to_dbu $x]
        set dy [ord::microns_to_dbu $y]
        if {$dx >= [$box xMin] && $dx <= [$box xMax] && $dy >= [$box yMin] && $dy <= [$box yMax]} {
            dict lappend found $index $inst
        }
        incr index
    }
}

set out [open $::env(ANTENNA_NAMED) w]
set index 0
set unnamed 0
foreach violation $violations {
    lassign $violation layer ratio limit x y gate line
    set wanted [expr {[dict exists $cut_metals $layer] ? [dict get $cut_metals $layer] : [list $layer]}]
    set names {}
    set matching {}
    foreach inst [expr {[dict exists $found $index] ? [dict get $found $index] : {}}] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set layers [wire_layers $net]
            set all 1
            foreach metal $wanted { if {$metal ni $layers} { set all 0 } }
            if {!$all} continue
            set name "[$inst getName]/[[$iterm getMTerm] getName] (net [$net getName])"
            lappend names $name
            # The net whose gates, by the LEF, add up to the measured gate
            # area (to 1%) is preferred.
            set area [net_gate_area $net]
            if {$area > 0 && abs($area - $gate) <= 0.01 * $gate} { lappend matching $name }
        }
    }
    if {[llength $matching] == 1} { set names $matching }
    if {![llength $names]} { set names unnamed; incr unnamed }
    puts $out [format "%-5s %8.1f against %8.1f  %s" $layer $ratio $limit [join $names " | "]]
    incr index
}
close $out
puts "antenna_gds_names: [llength $violations] violations, $unnamed unnamed, written to $::env(ANTENNA_NAMED)"
