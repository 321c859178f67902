# ---------------------------------------------------------------------------
# 5_scan.tcl  --  scan flop replacement
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
open_checkpoint 4_pdn

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------------------
# Flop replacement
# ---------------------------------------------------------------------------
# odb can't swap to a master with more pins, so each flop is rebuilt under
# its own name with the same nets. Until the chains are stitched, the scan
# input of every flop holds its own output, and its enable is scan_en.
set replaced [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    set twin_name [scan_twin $master_name]
    if {$twin_name eq ""} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "scan: no scan twin $twin_name for [$inst getName]" }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    if {![dict exists $connections Q]} { error "scan: $name has no Q output" }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SCD] connect [dict get $connections Q]
    [$scan_inst findITerm SCE] connect $scan_enable
    dict incr replaced "$master_name -> $twin_name"
}
global_connect

# ---------------------------------------------------------------------------
# Checks and report
# ---------------------------------------------------------------------------
set left {}
foreach inst [$block getInsts] {
    if {[scan_twin [[$inst getMaster] getName]] ne ""} { lappend left [$inst getName] }
}
if {[llength $left]} { error "scan: [llength $left] flops without scan, first [lindex $left 0]" }

set report [open $report_dir/5_scan.txt w]
set total 0
dict for {swap count} $replaced {
    puts $report [format "%-62s %8d" $swap $count]
    incr total $count
}
puts $report [format "%-62s %8d" "flops replaced" $total]
close $report
stage_log "$total flops replaced by their scan twins"

# The shift mode's constraints are checked here, on the scan netlist. The
# functional ones are checked at every other stage.
read_constraints shift
check_constraints

save_checkpoint 5_scan
