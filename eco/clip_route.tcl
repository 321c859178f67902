# ---------------------------------------------------------------------------
# clip_route.tcl  --  ECO routes with the release's wiring held
# ---------------------------------------------------------------------------
# The detailed router's ECO rips up and reroutes every net beside a
# marker, so that run 018 routed 2,140 nets again for a change of 500.
# While the router runs, every signal net that the ECO does not route is
# held as special wiring of exactly its own shapes, which the router keeps
# clear of and never touches. Its ordinary wire is detached meanwhile and
# attached again afterwards, unchanged. Its route guides come out too,
# since the router stops on a special net's guides (DRT-0218), and go back
# with the wire.
#
# A marker between a routed net and a held one that the router cannot
# clear (a held wire over a new cell's pin, for one) sets that held net
# free for the next pass, so that only those few release nets are routed
# again.

namespace eval clip_route {
    variable held [dict create]
    variable bins [dict create]
    variable bin_size 20000
    variable reach 0
    variable blocking_layers {li1}
    variable passes 4
    # A marker against a held net can't be cleared, and the router's later
    # iterations on it are slow, so the first pass stops early. The router
    # keeps the last iteration limit that it was given, so every pass
    # gives its own (64 is the router's default).
    variable first_iterations 6
    variable iterations 64
    variable options {}
}

# Cells whose pins the router must reach: a held net with li1 or met1
# within reach of one of them is left free, since its wire can stand on
# the pin's access. In run 018's first try with every other net held, 378
# of the 398 markers left after 20 iterations were on met1 beside new
# cells.
proc clip_route::index_cells {cells} {
    variable bins
    variable bin_size
    variable reach
    set bins [dict create]
    foreach inst $cells {
        set box [$inst getBBox]
        set rect [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        lassign $rect x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
            for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
                dict lappend bins $bx,$by $rect
            }
        }
    }
}

proc clip_route::near_cell {x0 y0 x1 y1} {
    variable bins
    variable bin_size
    for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
        for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
            if {![dict exists $bins $bx,$by]} continue
            foreach rect [dict get $bins $bx,$by] {
                lassign $rect cx0 cy0 cx1 cy1
                if {$x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} { return 1 }
            }
        }
    }
    return 0
}

# Special wiring of every shape of a net's wire. Returns the shape count,
# 0 for a net without a wire, or -1 for a net left free beside a cell.
proc clip_route::hold_net {net} {
    variable held
    variable blocking_layers
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin $wire
    set shapes {}
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [$item cget -shape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set low [[$via getBottomLayer] getName]
                lappend shapes [list via $via [$shape getViaXY]]
            } else {
                set layer [$shape getTechLayer]
                set low [$layer getName]
                lappend shapes [list box $layer $box]
            }
            if {$low in $blocking_layers && [near_cell {*}$box]} { return -1 }
        }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach entry $shapes {
        lassign $entry kind object place
        odb::dbSBox_create $swire $object {*}$place NONE
    }
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    dict set held [$net getName] [list $wire $guides]
    return [llength $shapes]
}

proc clip_route::release_net {name} {
    variable held
    set net [[ord::get_db_block] findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    foreach iterm [$net getITerms] { $iterm clearSpecial }
    lassign [dict get $held $name] wire guides
    $wire attach $net
    foreach entry $guides {
        lassign $entry layer via_layer x0 y0 x1 y1 congested jumper connected
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $connected
    }
    dict unset held $name
}

# Holds every routed signal net that is neither special (supplies, the
# held trunk) nor in the dict free, nor beside one of cells. Returns
# {nets shapes beside}.
proc clip_route::hold {free cells} {
    index_cells $cells
    set nets 0
    set shapes 0
    set beside 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[dict exists $free [$net getName]]} continue
        set count [hold_net $net]
        if {$count > 0} { incr nets; incr shapes $count }
        if {$count < 0} { incr beside }
    }
    return [list $nets $shapes $beside]
}

proc clip_route::release {} {
    variable held
    set count [dict size $held]
    foreach name [dict keys $held] { release_net $name }
    return $count
}

# Held nets named by the router's markers
proc clip_route::marked {report} {
    variable held
    set found [dict create]
    if {![file exists $report]} { return {} }
    set channel [open $report r]
    set text [read $channel]
    close $channel
    foreach line [split $text "\n"] {
        if {![regexp {^\s*srcs:} $line]} continue
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            set name [string map {\\ {}} $name]
            if {[dict exists $held $name]} { dict set found $name 1 }
        }
    }
    return [dict keys $found]
}

# Routes the nets without wiring and those in free, with the rest held but
# those beside cells. Access points are found first, on the whole design,
# and the router then reuses them: it crashes writing them back with the
# held nets special (odb::dbITerm::setAccessPoint, signal 11). Returns
# {violations passes beside freed}, where freed lists the held nets that
# markers set free.
proc clip_route::route {stage free cells} {
    variable passes
    variable first_iterations
    variable iterations
    variable options
    pin_access
    lassign [hold $free $cells] nets shapes beside
    stage_log "$stage: $nets nets held as special wiring ($shapes shapes), [dict size $free] free, $beside more free beside [llength $cells] cells"
    set report $::report_dir/$stage.drc.rpt
    set freed {}
    set pass 0
    while 1 {
        file delete $report
        set limit [expr {$pass == 0 ? $first_iterations : $iterations}]
        detailed_route -output_drc $report -verbose 1 -no_pin_access -droute_end_iter $limit {*}$options
        incr pass
        set violations [drt::detailed_route_num_drvs]
        set marked [marked $report]
        stage_log "$stage: route pass $pass, $violations violations, [llength $marked] held nets in markers"
        if {$violations == 0 || $pass == $passes} break
        if {![llength $marked] && $pass > 1} break
        foreach name $marked { release_net $name }
        lappend freed {*}$marked
    }
    release
    return [list $violations $pass $beside $freed]
}
