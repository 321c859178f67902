# ---------------------------------------------------------------------------
# 2_floorplan.tcl  --  core size, macro rows, keep-outs and pins
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] session.tcl]

read_physical_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $design_top
read_constraints func
check_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }
proc snap {value step} { return [expr {round($value / $step) * $step}] }
proc master_area {master} { return [expr {[um [$master getWidth]] * [um [$master getHeight]]}] }

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------
# The core is sized for the cells after scan replacement. Each flop adds the
# area difference to its scan twin.
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set flop_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        lappend macros $inst
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} { error "floorplan: no scan twin $twin_name for [$inst getName]" }
    set scan_area [expr {$scan_area + [master_area $twin] - [master_area $master]}]
    incr flop_count
}
if {[llength $macros] != 6} { error "floorplan: expected 6 SRAM macros, found [llength $macros]" }

# Taps cover a fixed share of the rows that the macros leave free: one tap
# for every two tap distances of each row.
set tap_master_object [$db findMaster $tap_master]
set tap_share [expr {[um [$tap_master_object getWidth]] / (2.0 * $tap_distance)}]
set core_area_target [expr {($cell_area + $scan_area + $macro_area * (1.0 - $tap_share)) \
                             / ($core_utilization - $tap_share)}]
set core_height [snap [expr {sqrt($core_area_target / $core_aspect)}] $row_height]
set core_width  [snap [expr {$core_height * $core_aspect}] $site_width]
set margin_x    [snap $core_margin $site_width]
set margin_y    [snap $core_margin $row_height]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

stage_log [format "cells %.0f um2, scan growth %.0f um2 over %d flops, macros %.0f um2, tap share %.4f" \
               $cell_area $scan_area $flop_count $macro_area $tap_share]
stage_log [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# ---------------------------------------------------------------------------
# Macro rows
# ---------------------------------------------------------------------------
# Each channel's three macros form one row, ordered from west to east as
# below. Q sits at the south in R0 and I at the north in MX, so the read
# port (port 1) of every macro faces the centre band.
set row_order {u_capture u_acc_lo u_acc_hi}
proc channel_row {macros channel order} {
    set row {}
    foreach unit $order {
        set found {}
        foreach inst $macros {
            if {[string match "$channel.$unit.*" [$inst getName]]} { lappend found $inst }
        }
        if {[llength $found] != 1} { error "floorplan: expected one macro under $channel.$unit, found [llength $found]" }
        lappend row [lindex $found 0]
    }
    return $row
}

# The top edge of every macro sits 0.8 um above a multiple of 6.9 um, which
# keeps its edge pins on the routing pattern. Macros of different height are
# snapped on their own.
proc snap_top {top} {
    set period $::macro_track_period
    set offset $::macro_track_offset
    return [expr {round(($top - $offset) / $period) * $period + $offset}]
}

proc place_row {row orientation x_start y_edge edge} {
    set x $x_start
    foreach inst $row {
        set master [$inst getMaster]
        set width  [um [$master getWidth]]
        set height [um [$master getHeight]]
        if {$edge eq "bottom"} {
            set top [snap_top [expr {$y_edge + $height}]]
        } else {
            set top [snap_top $y_edge]
        }
        set y [expr {$top - $height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        set x [snap [expr {$x + $width + $::macro_gap}] $::site_width]
    }
}

set row_q [channel_row $macros u_chan_q $row_order]
set row_i [channel_row $macros u_chan_i $row_order]
set row_width [expr {2 * $macro_gap}]
foreach inst $row_q { set row_width [expr {$row_width + [um [[$inst getMaster] getWidth]]}] }
set row_x [snap [expr {$core_lx + ($core_width - $row_width) / 2.0}] $site_width]

place_row $row_q R0 $row_x [expr {$core_ly + $strip_height}] bottom
place_row $row_i MX $row_x [expr {$core_uy - $strip_height}] top

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------
# Rows are cut around each macro by its halo, and soft blockages keep global
# placement out of the channels between macros, whose mouths otherwise clog.
set halo [dbu $macro_halo]
foreach inst $macros {
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach row [list $row_q $row_i] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set y_low  [expr {min([$west_box yMin], [$east_box yMin])}]
        set y_high [expr {max([$west_box yMax], [$east_box yMax])}]
        set blockage [odb::dbBlockage_create $block [$west_box xMax] $y_low [$east_box xMin] $y_high]
        $blockage setSoft
    }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Pin centres sit on the routing tracks of their layer. West and east pins
# are on met3, north and south pins on met2, and the clock ports on met3
# on either edge, where their trunks start.
proc bus_bits {pattern} {
    set bits {}
    foreach term [$::block getBTerms] {
        set name [$term getName]
        if {[string match $pattern $name]} {
            regexp {\[(\d+)\]$} $name -> index
            lappend bits [list $index $name]
        }
    }
    set names {}
    foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
    return $names
}

proc place_edge_pins {names edge from to} {
    set count  [llength $names]
    set step   [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set layer [expr {$edge in {west east} ? $::pin_layer_ew : $::pin_layer_ns}]
        if {$name in $::trunk_ports} { set layer $::clock_pin_layer }
        set tech_layer [[$::db getTech] findLayer $layer]
        set pitch  [um [$tech_layer getPitch]]
        set offset [um [$tech_layer getOffset]]
        set width  [um [$tech_layer getWidth]]
        set depth  [expr {4 * $width}]
        set position [expr {$from + $index * $step}]
        set position [expr {round(($position - $offset) / $pitch) * $pitch + $offset}]
        switch $edge {
            west  { set location [list [expr {$depth / 2}] $position] }
            east  { set location [list [expr {$::die_width - $depth / 2}] $position] }
            south { set location [list $position [expr {$depth / 2}]] }
            north { set location [list $position [expr {$::die_height - $depth / 2}]] }
        }
        set size [expr {$edge in {west east} ? [list $depth $width] : [list $width $depth]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        incr index
    }
}

proc channel_inputs {channel} {
    return [concat adc_${channel}_valid [bus_bits adc_${channel}_code*] ref_${channel}_valid [bus_bits ref_${channel}_code*]]
}
proc channel_outputs {channel} {
    return [concat out_${channel}_valid [bus_bits out_${channel}_data*]]
}

set middle [expr {($core_ly + $core_uy) / 2.0}]
set pin_space 10.0

# West: clk at the southwest corner, rst_n, Q inputs south, I inputs north
place_edge_pins {clk rst_n} west [expr {$core_ly + 2.0}] [expr {$core_ly + 2.0 + $pin_space}]
place_edge_pins [channel_inputs q] west [expr {$core_ly + 4 * $pin_space}] [expr {$middle - $pin_space}]
place_edge_pins [channel_inputs i] west [expr {$middle + $pin_space}] [expr {$core_uy - $pin_space}]

# East: I outputs north, Q outputs south
place_edge_pins [channel_outputs q] east [expr {$core_ly + 4 * $pin_space}] [expr {$middle - $pin_space}]
place_edge_pins [channel_outputs i] east [expr {$middle + $pin_space}] [expr {$core_uy - $pin_space}]

# North: APB, centred
set apb_pins [concat pclk presetn apb_psel apb_penable apb_pwrite [bus_bits apb_paddr*] \
                  [bus_bits apb_pwdata*] [bus_bits apb_prdata*] apb_pready apb_pslverr]
set apb_span [expr {([llength $apb_pins] - 1) * $pin_space}]
set apb_from [expr {($core_lx + $core_ux - $apb_span) / 2.0}]
place_edge_pins $apb_pins north $apb_from [expr {$apb_from + $apb_span}]

# South: test pins at the west end, then each chain's input and output together
set test_pins {test_mode scan_en}
foreach input [bus_bits scan_in*] output [bus_bits scan_out*] { lappend test_pins $input $output }
place_edge_pins $test_pins south [expr {$core_lx + 4 * $pin_space}] [expr {$core_ux - 4 * $pin_space}]

check_macros

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} { error "floorplan: pins left unplaced: $unplaced" }

# ---------------------------------------------------------------------------
# Report and save
# ---------------------------------------------------------------------------
set report [open $report_dir/2_floorplan.txt w]
puts $report [format "%-28s %12.2f" "core width (um)" $core_width]
puts $report [format "%-28s %12.2f" "core height (um)" $core_height]
puts $report [format "%-28s %12.2f" "die width (um)" $die_width]
puts $report [format "%-28s %12.2f" "die height (um)" $die_height]
puts $report [format "%-28s %12.0f" "cell area (um2)" $cell_area]
puts $report [format "%-28s %12.0f" "scan growth (um2)" $scan_area]
puts $report [format "%-28s %12d" "flops" $flop_count]
puts $report [format "%-28s %12.0f" "macro area (um2)" $macro_area]
puts $report [format "%-28s %12.4f" "tap share of free rows" $tap_share]
foreach inst [concat $row_q $row_i] {
    set box [$inst getBBox]
    puts $report [format "%-28s %10.2f %10.2f %10.2f %10.2f %s" [$inst getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}
close $report

save_checkpoint 2_floorplan
