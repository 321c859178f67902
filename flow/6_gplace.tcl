# ---------------------------------------------------------------------------
# 6_gplace.tcl  --  timing-driven global placement and design repair
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
open_checkpoint 5_scan
read_constraints func
check_constraints
release_test_pins

set block [ord::get_db_block]
set_estimate_rc
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe* */sky130_fd_sc_hd__lpflow_* */sky130_fd_sc_hd__clkdlybuf4s*}]

# A fanout limit makes repair build trees for the scan enable and the reset
# nets, which reach every flop. Slew repair alone strings their buffers in
# one long chain.
set_max_fanout $max_fanout [current_design]

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------
# The registers of the west inputs and east outputs start in the row of their
# pin at the core edge and stay there through global placement, so that the
# logic is placed around them. Detailed placement legalizes them later.
set core [$block getCoreArea]
set row_dbu   [ord::microns_to_dbu $row_height]
set site_dbu  [ord::microns_to_dbu $site_width]
set inset_dbu [ord::microns_to_dbu 3.0]
set seeded {}
set taken [dict create]
foreach side {west east} patterns [list $west_port_patterns $east_port_patterns] {
    foreach port [edge_ports $patterns] {
        lassign [port_location $port] pin_x pin_y
        set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row_dbu) * $row_dbu}]
        foreach inst [port_registers $port] {
            if {$inst in $seeded} continue
            set width [[$inst getMaster] getWidth]
            if {$side eq "west"} {
                set x [expr {[$core xMin] + $inset_dbu}]
                while {[dict exists $taken $x,$y]} { set x [expr {[dict get $taken $x,$y]}] }
                dict set taken $x,$y [expr {$x + $width + $site_dbu}]
            } else {
                set x [expr {[$core xMax] - $inset_dbu - $width}]
                while {[dict exists $taken $x,$y]} { set x [expr {[dict get $taken $x,$y]}] }
                dict set taken $x,$y [expr {$x - $width - $site_dbu}]
            }
            set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            lappend seeded $inst
        }
    }
}
stage_log "[llength $seeded] port registers seeded at their pins"

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density
foreach inst $seeded { $inst setPlacementStatus PLACED }
estimate_parasitics -placement
stage_log "after global placement: worst slack [format %.3f [worst_slack -max]] ns, tns [format %.3f [total_negative_slack -max]] ns"

# ---------------------------------------------------------------------------
# Port buffers and repair
# ---------------------------------------------------------------------------
# The test pins are free here, so buffer_ports covers them too.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
global_connect
check_supplies
check_macros
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Report and save
# ---------------------------------------------------------------------------
write_stage_report 6_gplace
save_checkpoint 6_gplace
