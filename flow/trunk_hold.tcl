# ---------------------------------------------------------------------------
# trunk_hold.tcl  --  the trunk's routed wires held as fixed metal through
#                     a detailed route of other nets
# ---------------------------------------------------------------------------
# The detailed router rips up and redraws any ordinary wire near the nets
# it routes, the trunk's wide-rule wires included, and a wire of type FIXED
# or a do-not-touch net changes nothing. A special net is fixed metal to
# it. hold makes each trunk net special for the length of one detailed
# route: its wire is kept in a wire of no net, and its exact shapes (each
# segment at its rule width with its end extensions, each via, each patch)
# become special wires. The rule's double spacing is kept by a second set
# of special shapes over each met3 and met4 segment, wider by the layer's
# spacing on each side, since the router keeps only the layer's spacing
# from special metal. release removes the special wires and puts the kept
# wire back unchanged, with its route guides.
namespace eval trunk_hold {
    variable held {}
    variable layers {met3 met4}
    variable keep_spacing 1
    variable patches [dict create]
}

# The patches of the named nets in a DEF written from the database, as
# {layer xl yl xh yh}. A patch is an offset from the point before it.
proc trunk_hold::read_patches {def_file names} {
    variable patches
    set patches [dict create]
    set wanted [dict create]
    foreach name $names { dict set wanted $name 1 }
    set channel [open $def_file r]
    set section ""
    set net ""
    set count 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(NETS|SPECIALNETS|PINS|COMPONENTS)\s+[0-9]+\s*;} $line -> name]} { set section $name; continue }
        if {[regexp {^\s*END\s+(\S+)} $line]} { set section ""; continue }
        if {$section ne "NETS"} continue
        if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
            set net [expr {[dict exists $wanted $name] ? $name : ""}]
            continue
        }
        if {$net eq "" || [string first RECT $line] < 0} continue
        if {![regexp {(?:ROUTED|NEW)\s+(\S+)\s.*\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*(?:-?[0-9]+\s*)?\)\s*RECT\s*\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s+(-?[0-9]+)\s+(-?[0-9]+)\s*\)} \
                $line -> layer x y x0 y0 x1 y1]} {
            error "trunk_hold: unparsed patch in $def_file: $line"
        }
        dict lappend patches $net [list $layer [expr {$x + min($x0, $x1)}] [expr {$y + min($y0, $y1)}] \
            [expr {$x + max($x0, $x1)}] [expr {$y + max($y0, $y1)}]]
        incr count
    }
    close $channel
    return $count
}

# Every segment and via of a routed wire: {layer xl yl xh yh} for
# segments, {via name x y} for vias. The router's patches (RECT in DEF)
# are not among them, since OpenDB's Tcl interface can't decode them:
# read_patches takes them from a DEF of the same database.
proc trunk_hold::wire_shapes {wire} {
    set found {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { error "trunk_hold: a block via on [[$wire getNet] getName]" }
                lappend found [list via [$via getName] {*}[$shape getViaXY]]
            } else {
                lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $found
}

# Holds the given nets; returns the number held. A net without a wire is
# left to the router.
proc trunk_hold::hold {nets} {
    variable held
    variable patches
    variable layers
    variable keep_spacing
    if {[llength $held]} { error "trunk_hold: nets are held already" }
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        if {[$net isSpecial] || [llength [$net getSWires]]} { error "trunk_hold: [$net getName] is special already" }
        set shapes [wire_shapes $wire]
        if {[dict exists $patches [$net getName]]} { lappend shapes {*}[dict get $patches [$net getName]] }
        set copy [odb::dbWire_create $block 0]
        $copy append $wire
        odb::dbWire_destroy $wire
        # The router stops on a special net's guides (DRT-0218), so they
        # are kept aside too.
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net clearGuides
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "via"} {
                lassign $shape kind name x y
                odb::dbSBox_create $swire [$tech findVia $name] $x $y NONE
                continue
            }
            lassign $shape layer_name xl yl xh yh
            set layer [$tech findLayer $layer_name]
            odb::dbSBox_create $swire $layer $xl $yl $xh $yh NONE
            if {$keep_spacing && $layer_name in $layers} {
                set space [$layer getSpacing]
                odb::dbSBox_create $swire $layer [expr {$xl - $space}] [expr {$yl - $space}] \
                    [expr {$xh + $space}] [expr {$yh + $space}] NONE
            }
        }
        $net setSpecial
        lappend held [list $net $copy $guides]
    }
    return [llength $held]
}

# Puts every held net's wire back; returns the number released.
proc trunk_hold::release {} {
    variable held
    set count 0
    foreach entry $held {
        lassign $entry net copy guides
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} { error "trunk_hold: the router wired held net [$net getName]" }
        set wire [odb::dbWire_create $net 0]
        $wire append $copy
        odb::dbWire_destroy $copy
        # A new guide goes to the head of the net's list, and the router
        # reads the list in order (DRT-0218 on a net whose guides were
        # put back in reverse), so they are created last to first.
        foreach entry [lreverse $guides] {
            lassign $entry layer via_layer xl yl xh yh congested jumper connected
            set box [odb::Rect]
            $box init $xl $yl $xh $yh
            set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $connected
        }
        incr count
    }
    set held {}
    return $count
}
