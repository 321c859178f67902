# ---------------------------------------------------------------------------
# handoff_sta.tcl  --  netlist, parasitics and constraints timed in OpenSTA
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
set handoff_dir $::env(HANDOFF_DIR)
set mode        $::env(HANDOFF_MODE)
set corner      $::env(HANDOFF_CORNER)

# ---------------------------------------------------------------------------
# Views as the top reads them
# ---------------------------------------------------------------------------
# The kit's own SRAM views, since the flow's run-time copies stay behind.
read_liberty [corner_lib $corner]
foreach master $sram_masters {
    set libs [glob $sram_dir/lib/${master}_TT_*.lib]
    if {[llength $libs] != 1} { error "handoff sta: [llength $libs] typical views of $master" }
    read_liberty [lindex $libs 0]
}
set ::SIGNOFF_ROLE [dict get $corner_role $corner]
puts "handoff: reading the hand-off views"
read_verilog $handoff_dir/$design_top.v
link_design $design_top
read_spef $handoff_dir/spef/$design_top.$corner.spef
read_sdc $handoff_dir/${design_top}_$mode.sdc
puts "handoff: hand-off views read"

# ---------------------------------------------------------------------------
# Worst slack and every port's slack against the database
# ---------------------------------------------------------------------------
set channel [open $handoff_dir/work/$mode.$corner.facts r]
set facts [read $channel]
close $channel
set setup [format %.3f [worst_slack -max]]
set hold  [format %.3f [worst_slack -min]]
set differ {}
dict for {name sides} [dict get $facts port_slacks] {
    dict for {side expected} $sides {
        set slack [format %.3f [get_property [get_ports $name] slack_$side]]
        if {$slack != $expected} { lappend differ "$name $side $slack against $expected" }
    }
}
puts "handoff sta $mode $corner: setup $setup ns, hold $hold ns; on the database [dict get $facts setup_ns] and [dict get $facts hold_ns];\
 [dict size [dict get $facts port_slacks]] ports, [llength $differ] with another slack"
foreach line [lrange $differ 0 9] { puts "  $line" }
if {$setup != [dict get $facts setup_ns] || $hold != [dict get $facts hold_ns] || [llength $differ]} {
    puts "HANDOFF STA FAIL: the hand-off views do not time as the database does"
    exit 1
}
puts "HANDOFF STA PASS at $mode $corner"
