# ---------------------------------------------------------------------------
# clip_fill.tcl  --  fill and decap kept in place through the ECO
# ---------------------------------------------------------------------------
# The release's decap cells went in ahead of routing, and wires pass close
# to their metal. Fill placement run again would put decap cells where the
# release holds plain fill, under wires. So every fill and decap cell is
# recorded and removed, and after the new cells are legalized each one
# comes back as it was unless a new cell now stands on it. Gaps left over
# take plain fill cells, which hold no metal but the rails.
proc save_fill {} {
    set saved {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_fill $inst]} continue
        lappend saved [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    remove_fillers
    return $saved
}

proc restore_fill {saved} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set restored 0
    set dropped 0
    foreach entry $saved {
        lassign $entry name master_name x y orient
        set master [$db findMaster $master_name]
        set right [expr {$x + [$master getWidth]}]
        set clear 1
        if {[dict exists $rows $y]} {
            foreach span [dict get $rows $y] {
                if {[lindex $span 0] < $right && [lindex $span 1] > $x} { set clear 0; break }
            }
        }
        if {!$clear} { incr dropped; continue }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    filler_placement [lsearch -all -inline $::fill_masters *__fill_*]
    global_connect
    return [list $restored $dropped]
}
