# ---------------------------------------------------------------------------
# antenna_pins.tcl  --  diodes at gate pins left over the antenna ratio
# ---------------------------------------------------------------------------
# repair_antennas judges the global routes, so a detailed route that takes
# another path can leave a gate over its ratio round after round (run 014:
# one scan enable net whose diodes went to other pins in three rounds).
# Each such pin gets a diode of its own beside its cell, and the net is
# routed again.

# {net pin} of every pin that the report marks as violated
proc antenna_pins {report} {
    set channel [open $report r]
    set net ""
    set pin ""
    set found {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} { set pin ""; continue }
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match "*VIOLATED*" $line]} {
            if {$net eq "" || $pin eq ""} { close $channel; error "antenna_pins: a violation without its net or pin in $report" }
            if {[list $net $pin] ni $found} { lappend found [list $net $pin] }
        }
    }
    close $channel
    return $found
}

proc add_pin_diodes {pins diode_cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_cell]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
    set added 0
    foreach entry $pins {
        lassign $entry net_name pin_name
        set net [$block findNet $net_name]
        if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} { error "antenna_pins: cannot read pin $pin_name" }
        set inst "NULL"
        foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name] [string map {\\ {}} $inst_name]] {
            if {$inst eq "NULL"} { set inst [$block findInst $candidate] }
        }
        if {$net eq "NULL" || $inst eq "NULL"} { error "antenna_pins: no net $net_name or cell $inst_name" }
        set index 0
        while {[$block findInst antenna_pin_$index] ne "NULL"} { incr index }
        set diode [odb::dbInst_create $block $master antenna_pin_$index]
        [$diode findITerm DIODE] connect $net
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr added
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    global_route -end_incremental -allow_congestion -congestion_iterations 10
    return $added
}
