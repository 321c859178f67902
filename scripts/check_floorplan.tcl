# ---------------------------------------------------------------------------
# check_floorplan.tcl  --  placed design against the floorplan targets
# ---------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

set database $build_dir/7_dplace.odb
if {[info exists ::env(FLOORPLAN_DB)]} { set database $::env(FLOORPLAN_DB) }
if {![file exists $database]} {
    puts "check_floorplan: no database $database"
    puts "FLOORPLAN FAIL"
    exit 1
}
read_db $database

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set failures 0
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc figure {name value unit verdict {rule ""}} {
    puts [format "  %-52s %12s %-4s %-4s %s" $name $value $unit $verdict $rule]
    if {$verdict eq "FAIL"} { incr ::failures }
}
proc verdict {ok} { return [expr {$ok ? "ok" : "FAIL"}] }
proc section {title} { puts "\n$title" }

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------
# Starting utilization counts the synthesized cells (after scan replacement),
# taps and macros. Buffers that placement and repair add are counted apart.
proc is_flop {master_name} { return [regexp {^sky130_fd_sc_hd__s?e?df} $master_name] }
proc is_synthesized {inst} {
    set name [$inst getName]
    return [expr {[string first . $name] >= 0 || [regexp {^_[0-9]+_$} $name]
                  || [is_flop [[$inst getMaster] getName]]}]
}

set start_area 0.0
set added_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} { lappend macros $inst }
    if {[$master isBlock] || [$master getName] eq $tap_master || [is_synthesized $inst]} {
        set start_area [expr {$start_area + $area}]
    } else {
        set added_area [expr {$added_area + $area}]
    }
}
set aspect [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
set start_utilization [expr {100.0 * $start_area / $core_area}]
set placed_utilization [expr {100.0 * ($start_area + $added_area) / $core_area}]
set target [expr {100.0 * $core_utilization}]
set tolerance [expr {100.0 * $utilization_tolerance}]

puts "Floorplan of $database"
section "Outline and utilization"
figure "core width" [format %.2f [expr {$core_ux - $core_lx}]] um ok
figure "core height" [format %.2f [expr {$core_uy - $core_ly}]] um ok
figure "core aspect (width / height)" [format %.3f $aspect] "" [verdict [expr {abs($aspect - $core_aspect) < 0.01}]] \
    "[format %.2f $core_aspect] +- 0.01"
figure "starting utilization" [format %.2f $start_utilization] % \
    [verdict [expr {abs($start_utilization - $target) <= $tolerance}]] "[format %.0f $target] +- [format %.0f $tolerance] points"
figure "placed utilization (with added buffers)" [format %.2f $placed_utilization] % ok

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# Rows by channel: Q in R0 at the south, I in MX at the north, each ordered
# capture, acc_lo, acc_hi from west to east.
section "Macros"
figure "macro count" [llength $macros] "" [verdict [expr {[llength $macros] == 6}]] "6"

set row_order {u_capture u_acc_lo u_acc_hi}
set rows [dict create u_chan_q R0 u_chan_i MX]
set macro_rows {}
dict for {channel orientation} $rows {
    set row {}
    foreach unit $row_order {
        set found {}
        foreach inst $macros { if {[string match "$channel.$unit.*" [$inst getName]]} { lappend found $inst } }
        if {[llength $found] != 1} {
            figure "$channel.$unit macro" [llength $found] "" FAIL "exactly one"
            continue
        }
        set inst [lindex $found 0]
        lappend row $inst
        figure "[$inst getName] orientation" [$inst getOrient] "" [verdict [expr {[$inst getOrient] eq $orientation}]] $orientation
        set box [$inst getBBox]
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
                          && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        figure "[$inst getName] inside the core" [expr {$inside ? "yes" : "no"}] "" [verdict $inside]
        set top [um [$box yMax]]
        set phase [expr {$top - floor($top / $macro_track_period) * $macro_track_period}]
        figure "[$inst getName] top edge mod $macro_track_period" [format %.3f $phase] um \
            [verdict [expr {abs($phase - $macro_track_offset) < 0.01}]] $macro_track_offset
        set halo [$inst getHalo]
        set has_halo [expr {$halo ne "NULL" && [$halo xMin] > 0 && [$halo yMin] > 0}]
        figure "[$inst getName] halo" [expr {$has_halo ? [format %.2f [um [$halo xMin]]] : "none"}] um [verdict $has_halo]
    }
    lappend macro_rows $row
}

set q_row [lindex $macro_rows 0]
set i_row [lindex $macro_rows 1]
if {[llength $q_row] == 3 && [llength $i_row] == 3} {
    set q_top [tcl::mathfunc::max {*}[lmap inst $q_row {[$inst getBBox] yMax}]]
    set i_bottom [tcl::mathfunc::min {*}[lmap inst $i_row {[$inst getBBox] yMin}]]
    figure "Q row below I row" [expr {$q_top < $i_bottom ? "yes" : "no"}] "" [verdict [expr {$q_top < $i_bottom}]]
}

# ---------------------------------------------------------------------------
# Keep-outs at the macro gaps
# ---------------------------------------------------------------------------
section "Gaps and keep-outs"
set blockages [$block getBlockages]
foreach row $macro_rows {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        if {$west eq "" || $east eq ""} continue
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set gap [um [expr {[$east_box xMin] - [$west_box xMax]}]]
        set label "[$west getName] to [lindex [split [$east getName] .] 1]"
        figure "$label gap" [format %.2f $gap] um [verdict [expr {$gap >= $macro_gap_min}]] ">= $macro_gap_min"

        set y_low  [expr {max([$west_box yMin], [$east_box yMin])}]
        set y_high [expr {min([$west_box yMax], [$east_box yMax])}]
        set covered 0.0
        foreach blockage $blockages {
            set box [$blockage getBBox]
            set width  [expr {min([$box xMax], [$east_box xMin]) - max([$box xMin], [$west_box xMax])}]
            set height [expr {min([$box yMax], $y_high) - max([$box yMin], $y_low)}]
            if {$width > 0 && $height > 0} { set covered [expr {$covered + double($width) * $height}] }
        }
        set gap_area [expr {double([$east_box xMin] - [$west_box xMax]) * ($y_high - $y_low)}]
        set share [expr {$gap_area > 0 ? 100.0 * $covered / $gap_area : 0.0}]
        figure "$label blockage cover" [format %.1f $share] % [verdict [expr {$share >= 99.0}]] ">= 99"
    }
}

set rows_in_halo 0
foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} continue
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > [$box xMin] - [$halo xMin] && [$row_box xMin] < [$box xMax] + [$halo xMax] \
            && [$row_box yMax] > [$box yMin] - [$halo yMin] && [$row_box yMin] < [$box yMax] + [$halo yMax]} {
            incr rows_in_halo
        }
    }
}
figure "rows inside a macro halo" $rows_in_halo "" [verdict [expr {$rows_in_halo == 0}]] "0"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# West and east pins on met3, north and south pins on met2, the clock ports
# on met3 on either edge. clk is the southmost west pin, at the southwest
# corner. Channel I takes the north
# half of the west and east edges and channel Q the south half.
section "Pins"
proc pin_side {pattern} {
    foreach {side patterns} {
        west  {clk rst_n adc_* ref_*}
        east  {out_*}
        north {pclk presetn apb_*}
        south {test_mode scan_en scan_in* scan_out*}
    } {
        foreach candidate $patterns { if {[string match $candidate $pattern]} { return $side } }
    }
    return ""
}

set middle [expr {($core_ly + $core_uy) / 2.0}]
set wrong_side {}
set wrong_layer {}
set wrong_half {}
set west_lowest ""
set west_lowest_y 1e12
set pin_count 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    incr pin_count
    set name [$term getName]
    set side [pin_side $name]
    set pins [$term getBPins]
    if {![llength $pins] || $side eq ""} { lappend wrong_side $name; continue }
    set box [[lindex $pins 0] getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    switch $side {
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set expected $pin_layer_ew }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set expected $pin_layer_ew }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set expected $pin_layer_ns }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set expected $pin_layer_ns }
    }
    if {!$on_edge} { lappend wrong_side $name }
    if {$name in $trunk_ports} { set expected $clock_pin_layer }
    if {$layer ne $expected} { lappend wrong_layer $name }
    if {[regexp {^(adc|ref|out)_i_} $name] && $y <= $middle} { lappend wrong_half $name }
    if {[regexp {^(adc|ref|out)_q_} $name] && $y >= $middle} { lappend wrong_half $name }
    if {$side eq "west" && $y < $west_lowest_y} { set west_lowest $name; set west_lowest_y $y }
}
figure "signal pins" $pin_count "" ok
figure "pins off their edge" [llength $wrong_side] "" [verdict [expr {![llength $wrong_side]}]] [lrange $wrong_side 0 3]
figure "pins off their layer" [llength $wrong_layer] "" [verdict [expr {![llength $wrong_layer]}]] [lrange $wrong_layer 0 3]
figure "channel pins in the wrong half" [llength $wrong_half] "" [verdict [expr {![llength $wrong_half]}]] [lrange $wrong_half 0 3]
figure "southmost west pin" $west_lowest "" [verdict [expr {$west_lowest eq "clk"}]] clk
figure "clk above the core's south edge" [format %.2f [expr {$west_lowest_y - $core_ly}]] um \
    [verdict [expr {$west_lowest eq "clk" && $west_lowest_y - $core_ly <= 20.0}]] "<= 20"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
section "Routing layers"
set limits_file [file join $project_dir signoff katowice_cal.limits.toml]
set limit_layer ""
if {[file exists $limits_file]} {
    set channel [open $limits_file r]
    regexp -line {^\s*top_layer\s*=\s*"([^"]+)"} [read $channel] -> limit_layer
    close $channel
}
figure "signal layer limit in the limits" [expr {$limit_layer eq "" ? "none" : $limit_layer}] "" \
    [verdict [expr {$limit_layer eq $top_signal_layer}]] $top_signal_layer
set max_level [$block getMaxRoutingLayer]
set max_name "none"
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $max_level} { set max_name [$layer getName] }
}
figure "signal layer limit in the database" $max_name "" [verdict [expr {$max_name eq $top_signal_layer}]] $top_signal_layer

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# Every flop must be a scan flop whose enable is driven from scan_en through
# buffers only.
section "Scan chains"
proc driving_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set flops 0
set plain {}
set loose {}
set all_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_flop $master_name]} continue
    incr flops
    lappend all_flops $inst
    if {![string match ${scan_prefix}* $master_name]} { lappend plain [$inst getName]; continue }
    if {[driving_port [$inst findITerm SCE]] ne "scan_en"} { lappend loose [$inst getName] }
}
figure "flops" $flops "" [verdict [expr {$flops > 0}]]
figure "flops without scan" [llength $plain] "" [verdict [expr {![llength $plain]}]] [lrange $plain 0 2]
figure "scan enables not from scan_en" [llength $loose] "" [verdict [expr {![llength $loose]}]] [lrange $loose 0 2]

# The clock port behind a clock pin, through single-input cells and the
# clock gates, whose gated clocks belong to the port that feeds them.
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach term [$net getBTerms] { return [$term getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [[$candidate getMTerm] getSigType] ni {POWER GROUND}} { lappend inputs $candidate }
        }
        if {[llength $inputs] != 1} { return "" }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Scan inputs and scan_out ports that a net reaches through buffers and
# delay cells. Hold repair may put either kind in a scan path.
proc scan_targets {net} {
    set targets {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach term [$net getBTerms] {
            if {[string match scan_out* [$term getName]]} { lappend targets [$term getName] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[is_flop $master_name] && [[$iterm getMTerm] getName] eq "SCD"} { lappend targets $inst; continue }
            if {[regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master_name]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
    }
    return $targets
}

# Chains
# Each chain is followed from its scan_in port through SCD and Q to the
# scan_out port of the same index. Chains 0 to 7 shift on clk and chain 8
# on pclk. A chain must not end on a synchronizer's first stage, because
# that stage would then feed a port as well as its second stage.
set chain_count 9
set balance_share 0.01
set on_chain [dict create]
set twice {}
set clk_lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set expected [expr {$index < 8 ? "clk" : "pclk"}]
    set problem ""
    set length 0
    set domains {}
    set last ""
    set term [$block findBTerm "scan_in\[$index\]"]
    set net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    if {$net eq "NULL"} { set problem "no scan_in\[$index\] net" }
    while {$problem eq ""} {
        set targets [scan_targets $net]
        if {[llength $targets] != 1} {
            set from [expr {$last eq "" ? "scan_in\[$index\]" : [$last getName]}]
            set problem "[llength $targets] scan loads after $from"
            break
        }
        set target [lindex $targets 0]
        if {[string match scan_out* $target]} {
            if {$target ne "scan_out\[$index\]"} { set problem "ends at $target" }
            break
        }
        if {[dict exists $on_chain $target]} {
            lappend twice [$target getName]
            set problem "reaches [$target getName] again"
            break
        }
        dict set on_chain $target $index
        incr length
        set last $target
        set domain [clock_port [$target findITerm CLK]]
        if {$domain ni $domains} { lappend domains $domain }
        set net [[$target findITerm Q] getNet]
    }
    if {$problem eq "" && $length == 0} { set problem "no flops" }
    if {$problem eq "" && $domains ne $expected} { set problem "clock domains [join $domains {, }], expected $expected" }
    if {$problem eq "" && [regexp {sync_first|reset_first} [$last getName]]} {
        set problem "ends on synchronizer first stage [$last getName]"
    }
    figure "chain $index ($expected) length" $length "" [verdict [expr {$problem eq ""}]] $problem
    if {$index < 8} { lappend clk_lengths $length }
}

set off_chain {}
foreach inst $all_flops {
    if {![dict exists $on_chain $inst]} { lappend off_chain [$inst getName] }
}
figure "flops on no chain" [llength $off_chain] "" [verdict [expr {![llength $off_chain]}]] [lrange $off_chain 0 2]
figure "flops reached twice" [llength $twice] "" [verdict [expr {![llength $twice]}]] [lrange $twice 0 2]

# The eight clk chains may differ in length by 1% of their mean.
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
set mean [expr {[tcl::mathop::+ {*}$clk_lengths] / 8.0}]
set allowed [expr {int($balance_share * $mean)}]
figure "clk chain length spread" $spread "" [verdict [expr {$mean > 0 && $spread <= $allowed}]] "<= $allowed"

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
puts ""
if {$failures} {
    puts "FLOORPLAN FAIL ($failures failed)"
    exit 1
}
puts "FLOORPLAN PASS"
exit 0
