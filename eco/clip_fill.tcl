# ---------------------------------------------------------------------------
# clip_fill.tcl  --  fill and decap kept in place through the ECO
# ---------------------------------------------------------------------------
# The release's decap cells went in ahead of routing, and wires pass close
# to their metal. Fill placement run again would put decap cells where the
# release holds plain fill, under wires. So every fill and decap cell is
# recorded and removed, and after the new cells are legalized each one
# comes back as it was unless a new cell now stands on it. The part of a
# dropped cell that no new cell covers takes plain fill cells, which hold no
# metal but the rails.
#
# The gaps are filled here and not by filler placement. Detailed placement
# keeps the cells that it read at its first use in a session and does not
# see cells made since: in run 018, tries 4 to 6, filler placement after
# the restore put 791,866 fill cells over the restored fill and decap, and
# the placement check failed on 794,696 overlaps.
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
    set gaps {}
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
        if {!$clear} {
            incr dropped
            lappend gaps [list $x $right $y $orient]
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr restored
    }
    set added [fill_gaps $gaps $rows]
    global_connect
    return [list $restored $dropped $added]
}

# Plain fill in the parts of the given spans (x0 x1 y orient) that no cell
# in rows (row y -> cell spans) covers, widest fill cell first. Spans and
# cells are on the site grid, so the fill is too.
proc fill_gaps {spans rows} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set masters {}
    foreach name [lsearch -all -inline $::fill_masters *__fill_*] {
        set master [$db findMaster $name]
        lappend masters [list [expr {[$master getWidth] / $site_width}] $master]
    }
    set masters [lsort -decreasing -integer -index 0 $masters]
    set added 0
    foreach span $spans {
        lassign $span x0 x1 y orient
        set covers {}
        if {[dict exists $rows $y]} {
            foreach cell [dict get $rows $y] {
                if {[lindex $cell 0] < $x1 && [lindex $cell 1] > $x0} { lappend covers $cell }
            }
        }
        set x $x0
        foreach cover [concat [lsort -integer -index 0 $covers] [list [list $x1 $x1]]] {
            set stop [expr {min([lindex $cover 0], $x1)}]
            while {$x + $site_width <= $stop} {
                foreach entry $masters {
                    lassign $entry sites master
                    if {$x + $sites * $site_width <= $stop} break
                }
                set inst [odb::dbInst_create $block $master clip_gap_fill_${x}_$y]
                if {$inst eq "NULL"} { error "clip: a cell named clip_gap_fill_${x}_$y exists already" }
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set x [expr {$x + $sites * $site_width}]
                incr added
            }
            set x [expr {max($x, [lindex $cover 1])}]
        }
    }
    return $added
}

# After a detailed route every removed cell costs the router's bookkeeping
# a long update (run 018: removing all fill took over 40 min), so an
# antenna round clears only the fill beside the pins that get a diode.
proc clear_fill_near {pins reach_um} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]
    set boxes {}
    foreach entry $pins {
        lassign $entry net_name pin_name
        regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name
        set inst "NULL"
        foreach candidate [list $inst_name [string map {[ \\[ ] \\]} $inst_name] [string map {\\ {}} $inst_name]] {
            if {$inst eq "NULL"} { set inst [$block findInst $candidate] }
        }
        if {$inst eq "NULL"} { error "clip: no cell $inst_name for an antenna pin" }
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set saved {}
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} continue
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
            lappend saved [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
            odb::dbInst_destroy $inst
            break
        }
    }
    return $saved
}

# Detailed placement of the diodes does not count fill as taken, so fill
# under a new diode goes before the rest comes back (run 018, try 5: an
# overlap left after the third antenna round).
proc clear_fill_under {cells} {
    set block [ord::get_db_block]
    set boxes [lmap inst $cells { $inst getBBox }]
    set cleared 0
    foreach inst [$block getInsts] {
        if {![is_fill $inst]} continue
        set box [$inst getBBox]
        foreach other $boxes {
            if {[$box xMax] <= [$other xMin] || [$box xMin] >= [$other xMax] || [$box yMax] <= [$other yMin] || [$box yMin] >= [$other yMax]} continue
            odb::dbInst_destroy $inst
            incr cleared
            break
        }
    }
    return $cleared
}
