# ---------------------------------------------------------------------------
# 13_eco.tcl  --  timing, hold and antenna ECO on the routed database
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
source $flow_dir/clock_trunk.tcl
set_thread_count $stage_threads
open_checkpoint final
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Corners and parasitics
# ---------------------------------------------------------------------------
# Sign-off's extracted parasitics where a run has left them, else our own
# extraction with the same rules. Estimates from placement will not do: in
# an incremental global route the resizer refuses them (EST-0104).
set spef_dir build/signoff/$design_top/parasitics
if {[info exists ::env(ECO_SPEF_DIR)]} { set spef_dir $::env(ECO_SPEF_DIR) }
define_corner_scenes $repair_roles
set_estimate_rc
set spef_files [dict create]
set sources {}
foreach role $repair_roles {
    set file $spef_dir/[role_corner $role].spef
    if {![file exists $file]} {
        if {![llength $sources]} { define_process_corner -ext_model_index 0 eco }
        extract_parasitics -ext_model_file [dict get $extraction_rules $role]
        set file $build_dir/13_eco.[role_corner $role].spef
        write_spef $file
    }
    dict set spef_files $role $file
    lappend sources [file tail $file]
}
proc load_parasitics {} {
    dict for {role file} $::spef_files { read_spef -corner $role $file }
}
load_parasitics
set ::clock_tree_built 1
read_corner_constraints func $repair_roles
load_parasitics
set parasitics "extracted, [join $sources {, }]"
stage_log "parasitics $parasitics"
set_dont_use [get_lib_cells [lmap pattern $repair_dont_use { string cat */ $pattern }]]
set_placement_padding -masters $tie_cell -left 1 -right 1
clock_trunk::protect
set_routing_layers -signal $signal_layers -clock $clock_layers
set before [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# ---------------------------------------------------------------------------
# Snapshot
# ---------------------------------------------------------------------------
proc placement_snapshot {} {
    set found [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $found
}

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

remove_fillers
set placed [placement_snapshot]
set connections [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set connections [$net getName] [net_pins $net]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns

# Unchanged cells are locked while the new and resized ones are legalized.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} continue
    if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# Nets whose pins changed or moved lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched $name]} continue
    if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} { dict set touched $name $net }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report_dir/13_eco.congestion.rpt
stage_log "ECO: [dict size $touched] nets to route again"

# ---------------------------------------------------------------------------
# Route, antennas and fill
# ---------------------------------------------------------------------------
set violations 0
set antenna_rounds 0
# The trunk's guides below met3 move up as in 11_drt, and its rule is off
# while diodes go in.
proc route_again {} {
    clock_trunk::lift_guides [split $::clock_layers -]
    detailed_route -output_drc $::report_dir/13_eco.drc.rpt -verbose 1
    return [drt::detailed_route_num_drvs]
}
if {[dict size $touched]} {
    set violations [route_again]
    while {[check_antennas -report_file $report_dir/13_eco.antenna.rpt] > 0 && $antenna_rounds < 3} {
        foreach net [clock_trunk::nets] { $net setNonDefaultRule NULL }
        repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
        clock_trunk::apply_rule
        set violations [route_again]
        incr antenna_rounds
    }
}
set antennas [check_antennas -report_file $report_dir/13_eco.antenna.rpt]
filler_placement $fill_masters
global_connect
check_supplies
clock_trunk::fix
check_placement -verbose
load_parasitics

# ---------------------------------------------------------------------------
# Report and save
# ---------------------------------------------------------------------------
set added 0
set resized 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {![dict exists $placed $name]} { incr added; continue }
    if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} { incr resized }
}
set report [open $report_dir/13_eco.txt w]
puts $report "ECO on final.odb, parasitics $parasitics"
puts $report [format "  %-34s %12d" "cells added" $added]
puts $report [format "  %-34s %12d" "cells resized" $resized]
puts $report [format "  %-34s %12d" "nets routed again" [dict size $touched]]
puts $report [format "  %-34s %12d" "router violations" $violations]
puts $report [format "  %-34s %12d" "nets failing the antenna rule" $antennas]
puts $report [format "  %-34s %12.3f %12.3f" "setup WNS before and after (ns)" [lindex $before 0] [worst_slack -max]]
puts $report [format "  %-34s %12.3f %12.3f" "setup TNS before and after (ns)" [lindex $before 1] [total_negative_slack -max]]
puts $report [format "  %-34s %12.3f %12.3f" "hold WNS before and after (ns)" [lindex $before 2] [worst_slack -min]]
close $report
write_corner_report 13_eco $repair_roles

save_checkpoint 13_eco
write_def $build_dir/13_eco.def
write_verilog $build_dir/13_eco.v
write_verilog -include_pwr_gnd $build_dir/13_eco.pg.v
stream_gds $build_dir/13_eco.def $build_dir/13_eco.gds
