# ---------------------------------------------------------------------------
# 10_grt.tcl  --  global routing, antennas and repair at global route
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
source $flow_dir/clock_trunk.tcl
source $flow_dir/reset_tree.tcl
source $flow_dir/sram_drivers.tcl
source $flow_dir/trunk_wire.tcl
set_thread_count $stage_threads

# The trunk stays held as special wiring, which the routers leave alone
# and the estimates leave out, so its nets carry their scripted wire's
# capacitance as loads.
open_checkpoint 9_trunk
define_corner_scenes $repair_roles
reset_tree::define_shift_scenes $repair_roles
set_estimate_rc
estimate_parasitics -placement
trunk_wire::set_loads $repair_roles
set ::clock_tree_built 1
read_corner_constraints func $repair_roles
set_dont_use [get_lib_cells [lmap pattern $repair_dont_use { string cat */ $pattern }]]
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
set block [ord::get_db_block]

# The congestion table of the last global route: layer, resource, demand,
# usage and overflow, as the router prints it.
proc congestion_rows {text} {
    set rows {}
    set table 0
    foreach line [split $text "\n"] {
        if {[string match "*Final congestion report*" $line]} { set table 1; set rows {}; continue }
        if {$table && [regexp {^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+%)\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line -> layer resource demand usage horizontal vertical total]} {
            lappend rows [list $layer $resource $demand $usage $total]
        }
    }
    return $rows
}

# The gcell row that holds an SRAM's pin edge has almost no vertical
# capacity, because the macro's obstruction blocks every track in it, so a
# pin there counts as overflow that no rip-up can remove, and the router
# then loops through its rip-up rounds. Overflow is accepted only in
# gcells next to a macro and only on nets with a macro pin; the detailed
# router reaches those pins directly. Anything else stops the stage.
proc macro_pin_overflow_only {report_file} {
    set block [ord::get_db_block]
    set gcell [ord::microns_to_dbu 6.9]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $gcell}] [expr {[$box yMin] - $gcell}] [expr {[$box xMax] + $gcell}] [expr {[$box yMax] + $gcell}]]
    }
    set count 0
    set in [open $report_file r]
    set sources {}
    while {[gets $in line] >= 0} {
        if {[regexp {srcs:(.*)} $line -> text]} { set sources [regexp -all -inline {[^\s]+} [regsub -all {net:} $text {}]] }
        if {[regexp {overflow:(\d+)} $line -> overflow]} continue
        if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
        lassign [lmap value [list $x0 $y0 $x1 $y1] { ord::microns_to_dbu $value }] x0 y0 x1 y1
        set near 0
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { set near 1 }
        }
        if {!$near} { close $in; error "global route overflows away from the macros at ($x0 $y0) on [join $sources]" }
        set on_macro 0
        foreach name $sources {
            set net [$block findNet $name]
            if {$net eq "NULL"} { close $in; error "overflow report names an unknown net $name" }
            foreach iterm [$net getITerms] { if {[[[$iterm getInst] getMaster] isBlock]} { set on_macro 1 } }
        }
        if {!$on_macro} { close $in; error "global route overflows on [join $sources], none with a macro pin" }
        incr count $overflow
    }
    close $in
    return $count
}

set grt_congestion_iterations 50
proc route_globally {name args} {
    set report_file $::report_dir/$name.congestion.rpt
    file delete $report_file
    set command [list global_route -congestion_report_file $report_file -allow_congestion \
        -congestion_iterations $::grt_congestion_iterations -verbose {*}$args]
    if {[catch {tee -variable text $command} message]} {
        write_db $::build_dir/${name}_failed.odb
        error "global route failed, see $report_file and ${name}_failed.odb: $message"
    }
    set total 0
    foreach row [congestion_rows $text] { if {[lindex $row 0] eq "Total"} { set total [lindex $row 4] } }
    set listed 0
    if {[file exists $report_file]} { set listed [macro_pin_overflow_only $report_file] }
    if {$listed != $total} { error "global route: $total overflow in all, $listed of it at macro pins" }
    stage_log "$name: overflow $total, all at macro pins"
    return $text
}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

set grt_text [route_globally 10_grt]
estimate_parasitics -global_routing
set before [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
stage_log [format "after global route: setup %.3f ns, tns %.3f ns, hold %.3f ns" {*}$before]

# ---------------------------------------------------------------------------
# Repair with global-route parasitics
# ---------------------------------------------------------------------------
repair_design -slew_margin $repair_margin -cap_margin $repair_margin

# SRAM address and mask pins (sram_drivers.tcl)
set sram_drivers [strengthen_sram_drivers]
stage_log "[llength $sram_drivers] buffers at SRAM address and mask pins made buf_4"

repair_timing -setup -setup_margin $setup_margin_ns
repair_timing -hold -hold_margin $hold_margin_ns
reset_tree::repair 10_grt
foreach buffer $sram_drivers { $buffer setDoNotTouch 0 }
global_route -start_incremental
detailed_placement
set repair_text [route_globally 10_grt_repair -end_incremental]
clock_trunk::fix
estimate_parasitics -global_routing

# The new buffers' routes can cost the hold margin again, so one more round
# of hold repair follows the incremental route when it does.
if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $hold_margin_ns
    global_route -start_incremental
    detailed_placement
    set repair_text [route_globally 10_grt_hold -end_incremental]
    clock_trunk::fix
    estimate_parasitics -global_routing
}
set after [list [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
stage_log [format "after repair: setup %.3f ns, tns %.3f ns, hold %.3f ns" {*}$after]
tee -file $report_dir/10_grt.paths.txt -quiet {report_checks -path_delay max -group_path_count 5 -format end}
tee -file $report_dir/10_grt.paths.txt -append -quiet {report_checks -path_delay max -fields {slew cap fanout} -digits 3}
write_stage_report 10_grt
write_corner_report 10_grt $repair_roles

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# Last, since the parasitics estimate refuses the routes that antenna repair
# leaves (EST-0104). The slack above is from before the diodes.
set cells_before [llength [$block getInsts]]
repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
set diodes [expr {[llength [$block getInsts]] - $cells_before}]
check_placement -verbose
global_connect
check_supplies


# ---------------------------------------------------------------------------
# Report and save
# ---------------------------------------------------------------------------
set report [open $report_dir/10_grt.txt a]
foreach title {"Global route, first pass" "Global route after repair"} text [list $grt_text $repair_text] {
    puts $report "\n$title"
    set rows [congestion_rows $text]
    if {![llength $rows]} { puts $report "  no congestion table printed"; continue }
    puts $report [format "  %-10s %12s %12s %10s %10s" layer resource demand usage overflow]
    foreach row $rows { puts $report [format "  %-10s %12s %12s %10s %10s" {*}$row] }
}
puts $report "\nSlack with global-route parasitics, slow and fast corners (ns)"
puts $report [format "  %-34s %12.3f %12.3f" "setup WNS before and after repair" [lindex $before 0] [lindex $after 0]]
puts $report [format "  %-34s %12.3f %12.3f" "setup TNS before and after repair" [lindex $before 1] [lindex $after 1]]
puts $report [format "  %-34s %12.3f %12.3f" "hold WNS before and after repair" [lindex $before 2] [lindex $after 2]]
puts $report "\nAntennas"
puts $report [format "  %-34s %12d" "diodes added" $diodes]
close $report

save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Routing Congestion" true] $report_dir/10_grt.png
save_checkpoint 10_grt
