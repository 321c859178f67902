# ---------------------------------------------------------------------------
# 12_final.tcl  --  final database, netlists, timing summary and GDS
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
set_thread_count $stage_threads
open_checkpoint 11_drt

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Fill went in ahead of detailed routing. None is added here, since a decap
# cell placed after routing can end too close to a wire.
if {[fill_count] == 0} { error "final: the routed database has no fill" }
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
# Parasitics are estimated from placement. Sign-off extracts them.
set final_roles {slow typical fast}
define_corner_scenes $final_roles
set_estimate_rc
estimate_parasitics -placement
set ::clock_tree_built 1
read_corner_constraints func $final_roles
estimate_parasitics -placement
write_stage_report 12_final
write_corner_report 12_final $final_roles
set report [open $report_dir/12_final.txt a]
puts $report "\nThe timing above uses parasitics estimated from placement, not extracted."
puts $report "\nFill"
puts $report [format "  %-34s %12d" "fill and decap cells" [fill_count]]
close $report

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
stream_gds $build_dir/final.def $build_dir/final.gds
