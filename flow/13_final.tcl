# ---------------------------------------------------------------------------
# 13_final.tcl  --  fill, final database, netlists and GDS
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
set_thread_count $stage_threads
open_checkpoint 12_eco

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Fill and decap went in ahead of every detailed route. Sites still empty
# take plain fill cells, which hold no metal but the rails, since a decap
# cell placed after routing can end too close to a wire.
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
close $report

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $report_dir/13_final.png

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
stream_gds $build_dir/final.def $build_dir/final.gds
