# ---------------------------------------------------------------------------
# 16_clip_final.tcl  --  version 1.4 fill, final database and GDS
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow session.tcl]
set_thread_count $stage_threads
open_checkpoint 15_clip_eco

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
close $report

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------
# The whole block, and the region of the new cells with the new cells
# selected.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/16_clip_final.png
set block [ord::get_db_block]
set new_cells [lsearch -all -inline [lmap inst [$block getInsts] { $inst getName }] *clip*]
set xs {}
set ys {}
foreach name $new_cells {
    set box [[$block findInst $name] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
}
set margin [ord::microns_to_dbu 20.0]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                           [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]] { ord::dbu_to_microns $value }]
select -type Inst -name *clip* -highlight 0
save_image -area $area -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $report_dir/16_clip_region.png
stage_log "region of the [llength $new_cells] new cells: $area um"

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
stream_gds $build_dir/final.def $build_dir/final.gds
