# ---------------------------------------------------------------------------
# 13_final.tcl  --  fill, final database, netlists and GDS
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
source $flow_dir/clock_trunk.tcl
source $flow_dir/trunk_wire.tcl
set_thread_count $stage_threads
open_checkpoint 12_eco

# ---------------------------------------------------------------------------
# Trunk notches
# ---------------------------------------------------------------------------
# Two pieces of one trunk net can end closer than the layer's spacing where
# the net climbs to met4 at two columns side by side (run 020: 0.09 um of
# met3 between two via pads of clock_trunk_leaf_2_northwest_2_out). Such a
# gap is filled with metal of the net.
proc trunk_pieces {net figures} {
    set pieces {}
    foreach record [trunk_wire::wiring $net] {
        switch -- [lindex $record 0] {
            seg {
                lassign $record kind layer x0 y0 x1 y1
                set half [expr {[lindex [dict get $figures $layer] 0] / 2}]
                lappend pieces [list $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                                    [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
            }
            stack - via3 {
                lassign $record kind x y layer
                if {$kind eq "stack" && $layer eq "met3"} continue
                set half [expr {[lindex [dict get $figures met3] 0] / 2}]
                lappend pieces [list met3 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
            }
        }
    }
    return $pieces
}

proc fill_trunk_notches {} {
    set tech [ord::get_db_tech]
    set figures [trunk_wire::rule_figures]
    set filled 0
    foreach net [trunk_wire::nets] {
        set pieces [trunk_pieces $net $figures]
        set bridges {}
        for {set i 0} {$i < [llength $pieces]} {incr i} {
            lassign [lindex $pieces $i] layer ax0 ay0 ax1 ay1
            set spacing [[$tech findLayer $layer] getSpacing]
            for {set j [expr {$i + 1}]} {$j < [llength $pieces]} {incr j} {
                lassign [lindex $pieces $j] other bx0 by0 bx1 by1
                if {$other ne $layer} continue
                set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
                set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
                if {$gap_x > 0 && $gap_x < $spacing && $gap_y < 0} {
                    lappend bridges [list $layer [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
                } elseif {$gap_y > 0 && $gap_y < $spacing && $gap_x < 0} {
                    lappend bridges [list $layer [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
                } elseif {$gap_x > 0 && $gap_y > 0 && hypot($gap_x, $gap_y) < $spacing} {
                    stage_log "trunk notch left on [$net getName], $layer pieces corner to corner"
                }
            }
        }
        if {![llength $bridges]} continue
        set encoder [odb::dbWireEncoder]
        $encoder append [$net getWire]
        foreach bridge $bridges {
            lassign $bridge layer x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            set y [expr {($y0 + $y1) / 2}]
            $encoder newPath [$tech findLayer $layer] ROUTED
            $encoder addPoint $x $y
            $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
            stage_log "trunk notch filled on [$net getName], $layer ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) to ([ord::dbu_to_microns $x1], [ord::dbu_to_microns $y1])"
            incr filled
        }
        $encoder end
    }
    return $filled
}
set notches [fill_trunk_notches]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Fill and decap went in ahead of every detailed route. Sites still empty
# take plain fill cells, which hold no metal but the rails, since a decap
# cell placed after routing can end too close to a wire.
if {[fill_count] == 0} { error "final: the routed database has no fill" }

# Decap beside and2_0
# A decap cell that abuts an and2_0 on its left breaks npc.2 (run 020:
# three decap_12 cells), since the fill placed before routing keeps no
# padding. Such a decap cell comes out, and plain fill takes its sites.
set block [ord::get_db_block]
set decaps [dict create]
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict set decaps "[$box xMax],[$box yMin]" $inst
}
set decaps_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__and2_0"} continue
    set box [$inst getBBox]
    set key "[$box xMin],[$box yMin]"
    if {![dict exists $decaps $key]} continue
    stage_log "[[dict get $decaps $key] getName] removed beside [$inst getName]"
    odb::dbInst_destroy [dict get $decaps $key]
    dict unset decaps $key
    incr decaps_removed
}
set fill_before [fill_count]
filler_placement [lsearch -all -inline $fill_masters *__fill_*]
set fill_added [expr {[fill_count] - $fill_before}]
stage_log "$fill_added fill cells added, [fill_count] in all"

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
global_connect
check_supplies
check_macros
check_placement -verbose
if {![design_is_routed -verbose]} { error "final: the design has unrouted nets" }

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
save_checkpoint final
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final.pg.v

# ---------------------------------------------------------------------------
# Timing summary
# ---------------------------------------------------------------------------
# Fill changes no wire, so the ECO's last extraction holds for this database.
proc read_final_parasitics {roles} {
    foreach role $roles {
        set file $::build_dir/12_eco.[role_corner $role].spef
        if {![file exists $file]} { error "final: no $file" }
        read_spef -corner $role $file
    }
}
define_corner_scenes $repair_roles
set_estimate_rc
read_final_parasitics $repair_roles
set ::clock_tree_built 1
read_corner_constraints func $repair_roles
read_final_parasitics $repair_roles
write_stage_report 13_final
write_corner_report 13_final $repair_roles
set report [open $report_dir/13_final.txt a]
puts $report "\nThe timing above uses the parasitics extracted after the ECO."
puts $report "\nFill"
puts $report [format "  %-34s %12d" "fill and decap cells" [fill_count]]
puts $report [format "  %-34s %12d" "fill cells added here" $fill_added]
puts $report [format "  %-34s %12d" "trunk notches filled" $notches]
puts $report [format "  %-34s %12d" "decap cells removed at and2_0" $decaps_removed]
close $report

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/13_final.png

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
stream_gds $build_dir/final.def $build_dir/final.gds
