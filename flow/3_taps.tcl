# ---------------------------------------------------------------------------
# 3_taps.tcl  --  well taps on every row
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
open_checkpoint 2_floorplan

# Taps alternate between rows, so every cell lies within the kit's 15 um of
# a tap along both wells, the short rows beside the macros included.
tapcell -tapcell_master $tap_master -distance $tap_distance -tap_prefix TAP_

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} { incr taps }
}
if {$taps == 0} { error "taps: no tap cell was placed" }
stage_log "$taps tap cells"

save_checkpoint 3_taps
