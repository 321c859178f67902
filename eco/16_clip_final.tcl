# ---------------------------------------------------------------------------
# 16_clip_final.tcl  --  version 1.4 fill, final database and GDS
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow session.tcl]
source $flow_dir/clock_trunk.tcl
source $flow_dir/trunk_wire.tcl
set_thread_count $stage_threads
open_checkpoint 15_clip_eco

# ---------------------------------------------------------------------------
# Trunk notches
# ---------------------------------------------------------------------------
# The ECO's rounds release the held trunk from its own records, which drop
# the metal that 13_final put into the trunk's notches (run 021: the met3
# spacing miss of clock_trunk_leaf_2_northwest_2_out came back). The notches
# are filled again as 13_final does. Its procs are repeated here because the
# release's scripts stay as they were signed off.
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
if {[fill_count] == 0} { error "final: the routed database has no fill" }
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
proc read_final_parasitics {roles} {
    foreach role $roles {
        set file $::build_dir/15_clip_eco.[role_corner $role].spef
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
write_stage_report 16_clip_final
write_corner_report 16_clip_final $repair_roles
set report [open $report_dir/16_clip_final.txt a]
puts $report "\nThe timing above uses the parasitics extracted after the counter ECO."
puts $report "\nFill"
puts $report [format "  %-34s %12d" "fill and decap cells" [fill_count]]
puts $report [format "  %-34s %12d" "fill cells added here" $fill_added]
puts $report [format "  %-34s %12d" "trunk notches filled" $notches]
close $report

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
# The whole block, and the region of the new cells. OpenROAD selects no
# cell for its picture without its GUI, so the region is drawn by
# eco/region_picture.py from a list of the cells in it, coloured by kind.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/16_clip_final.png
set block [ord::get_db_block]
# The release's cells are listed from its database in a session of their
# own; every other cell but fill is new.
set release_list $build_dir/16_clip_final.release_cells
set script $build_dir/16_clip_final.release_cells.tcl
set channel [open $script w]
puts $channel [list read_db $::env(ECO_START)]
puts $channel "set out \[open [list $release_list] w\]"
puts $channel {foreach inst [[ord::get_db_block] getInsts] { puts $out [$inst getName] }}
puts $channel {close $out}
close $channel
file delete -force $release_list
exec openroad -no_init -exit -threads 1 $script >@ stdout 2>@ stderr
set channel [open $release_list r]
set release_cells [dict create]
foreach name [split [string trim [read $channel]] \n] { dict set release_cells $name 1 }
close $channel
if {[dict size $release_cells] < 1000} { error "final: $release_list lists [dict size $release_cells] cells" }
set new_cells [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]] || [is_fill $inst]} continue
    dict set new_cells [$inst getName] 1
}
if {![dict size $new_cells]} { error "final: no cell is new against the release" }
set xs {}
set ys {}
dict for {name _} $new_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "final: new cell $name is not in the database" }
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin [ord::microns_to_dbu 20.0]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
               [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
lassign $area ax0 ay0 ax1 ay1
set channel [open $report_dir/16_clip_region.cells.txt w]
puts $channel "# cells of the region of the counter ECO: kind, box in um"
puts $channel "area [join [lmap value $area { ord::dbu_to_microns $value }]]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] < $ax0 || [$box xMin] > $ax1 || [$box yMax] < $ay0 || [$box yMin] > $ay1} continue
    set master [$inst getMaster]
    if {[dict exists $new_cells [$inst getName]]} {
        set kind [expr {[$master getName] eq $diode_cell ? "diode" : "new"}]
    } elseif {[$master isBlock]} {
        set kind macro
    } elseif {[is_fill $inst]} {
        set kind fill
    } else {
        set kind release
    }
    puts $channel "$kind [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }]"
}
close $channel
exec python3 [file join [file dirname [info script]] region_picture.py] \
    $report_dir/16_clip_region.cells.txt $report_dir/16_clip_region.png >@ stdout 2>@ stderr
stage_log "region of the [dict size $new_cells] new cells: [lmap value $area { ord::dbu_to_microns $value }] um"

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
stream_gds $build_dir/final.def $build_dir/final.gds
