# ---------------------------------------------------------------------------
# 7_dplace.tcl  --  detailed placement and placement checks
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
open_checkpoint 6_gplace
read_constraints func
check_constraints
release_test_pins
set_estimate_rc

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
# conb_1 next to some cells breaks npc.2, so it keeps one site clear on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
# and2_0 breaks npc.2 with eighteen masters on its left (buf_1 among them,
# run 006), so it keeps one site clear on its left (plan 7.3).
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Report, picture and save
# ---------------------------------------------------------------------------
write_stage_report 7_dplace

save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Placement Density" true] $report_dir/7_dplace.png

save_checkpoint 7_dplace
