# ---------------------------------------------------------------------------
# rotate_macro.tcl  --  turn one SRAM in a database, for fault tests
# ---------------------------------------------------------------------------
set database $::env(FLOORPLAN_DB)
set pattern  u_chan_q.u_acc_lo.*
if {[info exists ::env(ROTATE_MACRO)]} { set pattern $::env(ROTATE_MACRO) }

read_db $database
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
    set box [$inst getBBox]
    set x_low [$box xMin]
    set y_low [$box yMin]
    set orientation [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
    $inst setPlacementStatus PLACED
    $inst setOrient $orientation
    set moved [$inst getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $x_low - [$moved xMin]}] [expr {$y + $y_low - [$moved yMin]}]
    $inst setPlacementStatus FIRM
    puts "rotate_macro: [$inst getName] now $orientation"
    incr turned
}
if {$turned != 1} {
    puts "rotate_macro: $turned macros match $pattern"
    exit 1
}
write_db $database
exit 0
