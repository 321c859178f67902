# ---------------------------------------------------------------------------
# 12_eco.tcl  --  timing ECO on the routed database's extraction
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
source $flow_dir/clock_trunk.tcl
source $flow_dir/reset_tree.tcl
set_thread_count $stage_threads
set started [clock seconds]

proc step_log {text} {
    stage_log [format "%5.1f min  %s" [expr {([clock seconds] - $::started) / 60.0}] $text]
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------
# extract_parasitics rewrites the wires that it reads and drops the router's
# patches, so each corner is extracted from the saved database in a session
# of its own, and this session's database is never extracted. set_layer_rc
# has overwritten the cut resistances in the database, and the extraction
# rules hold none, so the technology LEF's values are set again first.
proc cut_resistances {} {
    set channel [open $::tech_lef r]
    set text [read $channel]
    close $channel
    set found {}
    set layer ""
    set type ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} { set layer $name; set type ""; continue }
        if {[regexp {^\s*TYPE\s+(\S+)} $line -> kind]} { set type $kind; continue }
        if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)} $line -> ohms]} { dict set found $layer $ohms }
    }
    if {![dict size $found]} { error "no cut resistance in $::tech_lef" }
    return $found
}

proc extract_corners {checkpoint roles} {
    set files [dict create]
    foreach role $roles {
        set spef $::build_dir/$checkpoint.[role_corner $role].spef
        set script $::build_dir/$checkpoint.[role_corner $role].rcx.tcl
        set channel [open $script w]
        puts $channel [list read_db $::build_dir/$checkpoint.odb]
        puts $channel [list foreach {layer ohms} [cut_resistances] {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}]
        puts $channel "define_process_corner -ext_model_index 0 $role"
        puts $channel [list extract_parasitics -ext_model_file [dict get $::extraction_rules $role]]
        puts $channel [list write_spef $spef]
        close $channel
        file delete -force $spef
        exec openroad -no_init -exit -threads $::stage_threads $script >@ stdout 2>@ stderr
        if {[catch {exec grep -q -m 1 {^\*D_NET} $spef}]} { error "eco: extraction wrote no net to $spef" }
        dict set files $role $spef
    }
    return $files
}

set spef_files [extract_corners 11_drt $repair_roles]
step_log "extracted [join [dict values $spef_files] {, }]"

# ---------------------------------------------------------------------------
# Corners and parasitics
# ---------------------------------------------------------------------------
# Shift scenes, where the reset trees' repair is loaded, must exist before
# the wire RC is set. Nets that repair changes get estimates from global
# routes, every other net keeps its extracted parasitics.
open_checkpoint 11_drt
set block [ord::get_db_block]
define_corner_scenes $repair_roles
reset_tree::define_shift_scenes $repair_roles
set_estimate_rc

# The SDC's port budgets measure the extracted tree, and a load set after
# the SPEF is timed wrongly until the SPEF is read again.
proc load_parasitics {files} {
    dict for {role file} $files {
        stage_log "read_spef -corner $role $file"
        read_spef -corner $role $file
        read_spef -corner shift_$role $file
    }
}
load_parasitics $spef_files
set ::clock_tree_built 1
read_corner_constraints func $repair_roles
load_parasitics $spef_files
set_dont_use [get_lib_cells [lmap pattern $repair_dont_use { string cat */ $pattern }]]
set_placement_padding -masters $tie_cell -left 1 -right 1
clock_trunk::protect
set_routing_layers -signal $signal_layers -clock $clock_layers

proc corner_slacks {roles} {
    set found [dict create]
    foreach role $roles {
        foreach side {max min} {
            dict lappend found $role [sta::time_sta_ui [sta::worst_slack_scene $role $side]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $role $side]]
        }
    }
    dict set found violations [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return $found
}

proc slack_text {figures} {
    set parts {}
    foreach role $::repair_roles {
        lappend parts [format "%s setup %.3f tns %.1f hold %.3f" [role_corner $role] {*}[lrange [dict get $figures $role] 0 2]]
    }
    return "[join $parts {, }] (ns)"
}
set before [corner_slacks $repair_roles]
step_log "before: [slack_text $before]"

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Fill comes out so that new and resized cells find room, and the placement
# is recorded for the comparison after legalization.
remove_fillers
set placed [dict create]
set connections [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set connections [$net getName] [net_pins $net]
}

# A probe cell that an earlier stage took by mistake is swapped for the
# buffer of the same drive, since sign-off's LVS finds an open and a short
# at each (run 006: two, on scan nets). Legalization and routing below
# treat it as a resized cell.
set probes 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sky130_fd_sc_hd__probe_p_* $master]} continue
    $inst swapMaster [[ord::get_db] findMaster [string map {probe_p buf} $master]]
    incr probes
}
stage_log "$probes probe cells swapped for buffers"

# The global router estimates the nets that repair changes. It must hold
# the database's guides before incremental routing starts, or the
# resizer's rip-up drives the edge usage below zero (GRT-0228 at 65535),
# and incremental routing must start before repair, or the nets that
# repair_design makes get no guide and stay unrouted. The trunk's rule
# stays off meanwhile, as in 10_grt, since the router drops it and loops
# in congested spots (GRT-0273). Overflow at the SRAMs' pin rows
# cannot be removed, so the router is allowed to keep it rather than rip up
# the nets around it round after round.
set grt_congestion_iterations 10
set released_nets [lrange [clock_trunk::nets] 1 end]
foreach net $released_nets { $net setNonDefaultRule NULL }
if {![grt::have_routes]} { error "eco: 11_drt holds no route guides" }
grt::set_allow_congestion 1
grt::set_congestion_iterations $grt_congestion_iterations
global_route -start_incremental

# The gates' enable nets can need a buffer in front of the gate, which
# repair_design refuses at a do-not-touch pin (RSZ-3006). It leaves clock
# nets alone, so the gates are free while it runs, and a gate that it
# resizes all the same goes back to its master.
set gate_masters [lmap gate [clock_trunk::gates] { list $gate [$gate getMaster] }]
foreach pair $gate_masters { [lindex $pair 0] setDoNotTouch 0 }
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
foreach pair $gate_masters {
    lassign $pair gate master
    if {[$gate getMaster] ne $master} {
        stage_log "repair_design resized [$gate getName], set back to [$master getName]"
        $gate swapMaster $master
    }
}
clock_trunk::protect
step_log "repair_design done"
repair_timing -setup -setup_margin $setup_margin_ns
step_log "setup repair done"
repair_timing -hold -hold_margin $hold_margin_ns
step_log "hold repair done"
reset_tree::repair 12_eco
step_log "shift-mode repair done"
set repaired [corner_slacks $repair_roles]
step_log "after repair, estimated: [slack_text $repaired]"

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
# Unchanged cells are locked, so that only new and resized ones move.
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
step_log "[dict size $touched] nets to route again"
set congestion_file $report_dir/12_eco.congestion.rpt
file delete $congestion_file
global_route -end_incremental -allow_congestion -congestion_iterations $grt_congestion_iterations \
    -congestion_report_file $congestion_file
set overflow 0
if {[file exists $congestion_file]} {
    set channel [open $congestion_file r]
    set overflow [regexp -all -line {bbox = } [read $channel]]
    close $channel
}
step_log "incremental global route done, $overflow overflowing gcells"
clock_trunk::apply_rule

# ---------------------------------------------------------------------------
# Detailed route and antennas
# ---------------------------------------------------------------------------
# Fill goes back before the router runs, since a decap cell placed after it
# can end too close to a wire. The trunk's rule is off while diodes go in
# (GRT-0183 next to its wide nets, as in 11_drt).
# The trunk's guides stay as 11_drt left them, and the clk port net keeps
# its rule throughout: two runs that lifted the guides again, or took the
# rule off every trunk net, lost the met3 run of the port net (RCX-0114).
proc route_in_detail {} {
    detailed_route -output_drc $::report_dir/12_eco.drc.rpt -verbose 1
    return [drt::detailed_route_num_drvs]
}

filler_placement $fill_masters
global_connect
set violations [route_in_detail]
step_log "detailed route: $violations violations"

set antenna_rounds 0
while 1 {
    set antennas [check_antennas -report_file $report_dir/12_eco.antenna.rpt]
    if {$antennas == 0 || $antenna_rounds == 3} break
    foreach net $::released_nets { $net setNonDefaultRule NULL }
    remove_fillers
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
    clock_trunk::apply_rule
    filler_placement $fill_masters
    global_connect
    set violations [route_in_detail]
    incr antenna_rounds
    step_log "antenna round $antenna_rounds: $antennas nets before, $violations routing violations after"
}
check_supplies
clock_trunk::fix
check_placement -verbose
if {![design_is_routed -verbose]} { error "eco: the design has unrouted nets" }
save_checkpoint 12_eco

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# The saved database is extracted again for the timing after the ECO.
set after_files [extract_corners 12_eco $repair_roles]
load_parasitics $after_files
set after [corner_slacks $repair_roles]
step_log "after: [slack_text $after]"

set added 0
set diodes 0
set resized 0
foreach inst [$block getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    if {![dict exists $placed $name] && [[$inst getMaster] getName] eq $diode_cell} { incr diodes; continue }
    if {![dict exists $placed $name]} { incr added; continue }
    if {[lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} { incr resized }
}
set report [open $report_dir/12_eco.txt w]
puts $report "ECO on 11_drt with its own extraction (func)"
puts $report [format "  %-34s %12d" "cells added" $added]
puts $report [format "  %-34s %12d" "diodes added" $diodes]
puts $report [format "  %-34s %12d" "cells resized" $resized]
puts $report [format "  %-34s %12d" "nets routed again" [dict size $touched]]
puts $report [format "  %-34s %12d" "overflowing gcells, global route" $overflow]
puts $report [format "  %-34s %12d" "router violations" $violations]
puts $report [format "  %-34s %12d" "nets failing the antenna rule" $antennas]
puts $report [format "  %-34s %12d" "antenna repair rounds" $antenna_rounds]
puts $report "\nSlack (ns): extracted before, estimated by the resizer, extracted after"
puts $report [format "  %-14s %-16s %10s %10s %10s" corner check before repair after]
foreach role $repair_roles {
    foreach label {"setup WNS" "setup TNS" "hold WNS" "hold TNS"} index {0 1 2 3} {
        set values [lmap figures [list $before $repaired $after] { lindex [dict get $figures $role] $index }]
        puts $report [format "  %-14s %-16s %10.3f %10.3f %10.3f" [role_corner $role] $label {*}$values]
    }
}
foreach label {"slew violations" "cap violations"} index {0 1} {
    set values [lmap figures [list $before $repaired $after] { lindex [dict get $figures violations] $index }]
    puts $report [format "  %-14s %-16s %10d %10d %10d" "" $label {*}$values]
}
close $report

set channel [open $report_dir/12_eco.txt r]
puts [read $channel]
close $channel
