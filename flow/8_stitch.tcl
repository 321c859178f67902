# ---------------------------------------------------------------------------
# 8_stitch.tcl  --  scan chain stitching by placement
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]
open_checkpoint 7_dplace
read_constraints func
check_constraints
release_test_pins
set_estimate_rc

set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Netlist queries
# ---------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# The clock port behind a clock pin, through buffers, inverters and the
# clock gates. A gated clock belongs to the port that feeds the gate.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver [net_driver $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Flops whose D pin a net reaches, through single-input cells.
proc data_loads {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                continue
            }
            if {[llength [signal_inputs $inst]] != 1} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return [lsort -unique $found]
}

proc display_name {inst} { return [string map {\\ {}} [$inst getName]] }

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------------------
# Flops by clock domain
# ---------------------------------------------------------------------------
set domain_flops [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    set name [$inst getName]
    if {[$inst findITerm SCD] eq "NULL"} { error "stitch: $name is not a scan flop" }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domain_flops $port]} { error "stitch: clock of $name traces to '$port', not clk or pclk" }
    dict lappend domain_flops $port $inst
}
foreach domain {clk pclk} {
    stage_log "[llength [dict get $domain_flops $domain]] scan flops on $domain"
}

# ---------------------------------------------------------------------------
# Synchronizer pairs
# ---------------------------------------------------------------------------
# A synchronizer's first stage is followed in its chain by the flop that it
# feeds, so that its output reaches one flop only and no chain ends on it.
set follower [dict create]
foreach domain {clk pclk} {
    foreach inst [dict get $domain_flops $domain] {
        if {![string match *sync_first* [$inst getName]] && ![string match *reset_first* [$inst getName]]} continue
        set loads [data_loads [[$inst findITerm Q] getNet]]
        if {[llength $loads] != 1 || [lindex $loads 0] ni [dict get $domain_flops $domain]} {
            error "stitch: first stage [$inst getName] does not feed exactly one $domain flop"
        }
        dict set follower $inst [lindex $loads 0]
    }
}
set followers [dict values $follower]
stage_log "[dict size $follower] synchronizer first stages kept with their second stage"

# A unit is one flop, or a first stage and its follower, located at the first.
proc make_units {flops} {
    set units {}
    foreach inst $flops {
        if {$inst in $::followers} continue
        set members [list $inst]
        while {[dict exists $::follower [lindex $members end]]} {
            lappend members [dict get $::follower [lindex $members end]]
        }
        lassign [centre $inst] x y
        lappend units [list $x $y $members]
    }
    return $units
}

# ---------------------------------------------------------------------------
# Ordering
# ---------------------------------------------------------------------------
# Each chain covers one strip of the core. It runs north through the west
# half of the strip and back south through the east half, so that both ends
# lie near the scan pins on the south edge. Each half is a serpentine over
# bands of rows. A band height of sqrt(3 * width * height / count) keeps the
# sum of the serpentine's rungs and of its hops within a band near minimum.
set row_dbu [ord::microns_to_dbu $row_height]

proc serpentine {units northward} {
    if {![llength $units]} { return {} }
    set xs [lmap unit $units { lindex $unit 0 }]
    set ys [lmap unit $units { lindex $unit 1 }]
    set width  [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], $::row_dbu)}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {max([tcl::mathfunc::max {*}$ys] - $bottom, $::row_dbu)}]
    set band [expr {max(1, round(sqrt(3.0 * $width * $height / [llength $units]) / $::row_dbu)) * $::row_dbu}]
    set top_band [expr {$height / $band}]
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set index [expr {($y - $bottom) / $band}]
        set step [expr {$northward ? $index : $top_band - $index}]
        set along [expr {$step % 2 ? -$x : $x}]
        lappend keyed [list $step $along $unit]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

# Two-opt passes then remove the serpentine's crossings and long rungs. A
# reversal is tried only within a window of positions, to bound run time.
proc untangle {units start end} {
    set points [concat [list [concat $start {{}}]] $units [list [concat $end {{}}]]]
    set count [llength $points]
    set window 200
    for {set pass 0} {$pass < 50} {incr pass} {
        set improved 0
        for {set i 1} {$i < $count - 2} {incr i} {
            lassign [lindex $points $i-1] ax ay
            lassign [lindex $points $i] bx by
            set before [expr {abs($bx - $ax) + abs($by - $ay)}]
            set last [expr {min($count - 2, $i + $window)}]
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                lassign [lindex $points $j] cx cy
                lassign [lindex $points $j+1] dx dy
                set gain [expr {$before + abs($dx - $cx) + abs($dy - $cy) - abs($cx - $ax) - abs($cy - $ay) - abs($dx - $bx) - abs($dy - $by)}]
                if {$gain > 0} {
                    set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
                    lassign [lindex $points $i] bx by
                    set before [expr {abs($bx - $ax) + abs($by - $ay)}]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return [lrange $points 1 end-1]
}

proc order_strip {units index} {
    set sorted [lsort -integer -index 0 $units]
    set middle [expr {([llength $sorted] + 1) / 2}]
    set order [concat [serpentine [lrange $sorted 0 $middle-1] 1] [serpentine [lrange $sorted $middle end] 0]]
    set order [untangle $order [pin_centre "scan_in\[$index\]"] [pin_centre "scan_out\[$index\]"]]
    set flops {}
    foreach unit $order { lappend flops {*}[lindex $unit 2] }
    return $flops
}

# The clk flops are cut into strips of equal flop count from west to east,
# and the strips go to the clk chains in the order of their scan_in pins
# along the south edge.
set clk_chain_count 8
set pin_order {}
for {set index 0} {$index < $clk_chain_count} {incr index} {
    lappend pin_order [list [lindex [pin_centre "scan_in\[$index\]"] 0] $index]
}
set chain_by_strip [lmap item [lsort -integer -index 0 $pin_order] { lindex $item 1 }]
set clk_units [lsort -integer -index 0 [make_units [dict get $domain_flops clk]]]
set clk_total [llength [dict get $domain_flops clk]]
set chains [lrepeat 9 {}]
set strip {}
set filled 0
set strip_index 0
foreach unit $clk_units {
    lappend strip $unit
    incr filled [llength [lindex $unit 2]]
    if {$strip_index < $clk_chain_count - 1 && $filled >= round(($strip_index + 1.0) * $clk_total / $clk_chain_count)} {
        set index [lindex $chain_by_strip $strip_index]
        lset chains $index [order_strip $strip $index]
        set strip {}
        incr strip_index
    }
}
set index [lindex $chain_by_strip end]
lset chains $index [order_strip $strip $index]
lset chains 8 [order_strip [make_units [dict get $domain_flops pclk]] 8]

foreach chain $chains {
    set last [lindex $chain end]
    if {[string match *sync_first* [$last getName]] || [string match *reset_first* [$last getName]]} {
        error "stitch: chain ends on synchronizer first stage [$last getName]"
    }
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# scan_in gets a port buffer at its pin like every other input. In the RTL
# each scan_out is tied low, and the flow has put a port buffer after the
# tie cell. The buffer input moves to the last flop of the chain, and a tie
# cell left without loads is removed.
set buffer_master [$db findMaster $port_buffer_cell]
set core [$block getCoreArea]
set stitched 0
set ties_removed 0
for {set index 0} {$index < 9} {incr index} {
    set chain [lindex $chains $index]

    set in_port  "scan_in\[$index\]"
    set in_net   [[$block findBTerm $in_port] getNet]
    if {[llength [$in_net getITerms]]} { error "stitch: $in_port already has loads" }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    set chain_head [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $chain_head
    lassign [pin_centre $in_port] pin_x pin_y
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set previous $chain_head
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        incr stitched
    }

    set out_port "scan_out\[$index\]"
    set port_net [[$block findBTerm $out_port] getNet]
    set net $port_net
    set load ""
    set driver [net_driver $net]
    while {$driver ne "" && [[[$driver getInst] getMaster] getName] ne $tie_cell} {
        set inputs [signal_inputs [$driver getInst]]
        if {[llength $inputs] != 1} { error "stitch: $out_port is driven by [[$driver getInst] getName]" }
        set load [lindex $inputs 0]
        set net [$load getNet]
        set driver [net_driver $net]
    }
    if {$driver eq ""} { error "stitch: no tie cell behind $out_port" }
    set tie [$driver getInst]
    if {$load eq ""} {
        # The tie drives the port itself, so the port gets a buffer of its own.
        if {[llength [net_loads $net]]} { error "stitch: the tie on $out_port has other loads" }
        $driver disconnect
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $port_net
        lassign [pin_centre $out_port] pin_x pin_y
        $buffer setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] [$core yMin]
        $buffer setPlacementStatus PLACED
    } else {
        $load disconnect
        $load connect $previous
    }

    set tie_used 0
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set tie_net [$iterm getNet]
            if {[llength [net_loads $tie_net]] || [llength [$tie_net getBTerms]]} {
                set tie_used 1
            } else {
                $iterm disconnect
                odb::dbNet_destroy $tie_net
            }
        }
    }
    if {!$tie_used} {
        odb::dbInst_destroy $tie
        incr ties_removed
    }
}
stage_log "$stitched scan flops stitched into 9 chains, $ties_removed scan_out tie cells removed"

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------
# Chains whose flops lie far from the south pins have long scan_in and
# scan_out nets, which repair buffers.
global_connect
estimate_parasitics -placement
set_dont_use [get_lib_cells [lmap pattern $repair_dont_use { string cat */ $pattern }]]
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set_placement_padding -masters $tie_cell -left 1 -right 1
set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_macros
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Chain report
# ---------------------------------------------------------------------------
proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set report [open $report_dir/8_stitch.chains.txt w]
puts $report [format "%-6s %-6s %-12s %-12s %7s %10s  %-44s %s" \
    chain domain input output length "wire (um)" "first flop" "last flop"]
set lengths {}
set total_wire 0
for {set index 0} {$index < 9} {incr index} {
    set chain [lindex $chains $index]
    set wire [distance [pin_centre "scan_in\[$index\]"] [centre [lindex $chain 0]]]
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        set wire [expr {$wire + [distance [centre $from] [centre $to]]}]
    }
    set wire [expr {$wire + [distance [centre [lindex $chain end]] [pin_centre "scan_out\[$index\]"]]}]
    set total_wire [expr {$total_wire + $wire}]
    set domain [expr {$index < $clk_chain_count ? "clk" : "pclk"}]
    puts $report [format "%-6d %-6s %-12s %-12s %7d %10.0f  %-44s %s" $index $domain \
        "scan_in\[$index\]" "scan_out\[$index\]" [llength $chain] [ord::dbu_to_microns $wire] \
        [display_name [lindex $chain 0]] [display_name [lindex $chain end]]]
    if {$index < $clk_chain_count} { lappend lengths [llength $chain] }
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $report ""
puts $report [format "%-36s %10d" "scan flops" $stitched]
puts $report [format "%-36s %10d" "clk chain length spread" [expr {$longest - $shortest}]]
puts $report [format "%-36s %10.0f" "scan wire, Manhattan (um)" [ord::dbu_to_microns $total_wire]]

for {set index 0} {$index < 9} {incr index} {
    puts $report "\nChain $index, scan_in\[$index\] to scan_out\[$index\]"
    set position 0
    foreach inst [lindex $chains $index] {
        lassign [centre $inst] x y
        puts $report [format "  %5d  %9.2f %9.2f  %s" [incr position] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [display_name $inst]]
    }
}
close $report
stage_log "clk chains $shortest to $longest flops, pclk chain [llength [lindex $chains 8]] flops"
stage_log "scan wire [format %.0f [ord::dbu_to_microns $total_wire]] um, chain lists in $report_dir/8_stitch.chains.txt"

# ---------------------------------------------------------------------------
# Report and save
# ---------------------------------------------------------------------------
write_stage_report 8_stitch
save_checkpoint 8_stitch
