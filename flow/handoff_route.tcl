# ---------------------------------------------------------------------------
# handoff_route.tcl  --  abstract placed in a small top and routed to
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
if {[info exists ::env(HANDOFF_THREADS)]} { set_thread_count $::env(HANDOFF_THREADS) }
set handoff_dir $::env(HANDOFF_DIR)
set corner      $corner_slow

read_lef $tech_lef
read_lef $cell_lef
read_liberty [corner_lib $corner]
puts "handoff: reading the hand-off views"
read_lef $handoff_dir/$design_top.lef
read_liberty $handoff_dir/${design_top}_$corner.lib
puts "handoff: hand-off views read"
set master [[ord::get_db] findMaster $design_top]

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
# One register of the top at every signal pin of the block, so that each
# pin is routed to from outside.
set flop sky130_fd_sc_hd__dfxtp_1
set pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    lappend pins [$mterm getName]
}
set pins [lsort -dictionary $pins]
set buses [dict create]
foreach name $pins {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} { dict lappend buses $base $bit } else { dict set buses $name {} }
}

set top_file $handoff_dir/work/route_top.v
set verilog [open $top_file w]
puts $verilog "module route_top (clk, pclk);"
puts $verilog "  input clk, pclk;"
set connections {}
dict for {base bits} $buses {
    if {$base in {clk pclk}} {
        lappend connections ".$base\($base\)"
    } elseif {[llength $bits]} {
        puts $verilog "  wire \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] w_$base;"
        lappend connections ".$base\(w_$base\)"
    } else {
        puts $verilog "  wire w_$base;"
        lappend connections ".$base\(w_$base\)"
    }
}
set flops [dict create]
set index 0
foreach name $pins {
    if {$name in {clk pclk}} continue
    set net [expr {[regexp {^(.*)(\[[0-9]+\])$} $name -> base bit] ? "w_$base$bit" : "w_$name"}]
    if {[[$master findMTerm $name] getIoType] eq "INPUT"} {
        puts $verilog "  $flop pin_$index (.CLK\(clk\), .D\($net\), .Q\($net\));"
    } else {
        puts $verilog "  wire q_$index;"
        puts $verilog "  $flop pin_$index (.CLK\(clk\), .D\($net\), .Q\(q_$index\));"
    }
    dict set flops $name pin_$index
    incr index
}
puts $verilog "  $design_top block ([join $connections {, }]);"
puts $verilog "endmodule"
close $verilog

read_verilog $top_file
link_design route_top

# ---------------------------------------------------------------------------
# Floorplan and placement
# ---------------------------------------------------------------------------
# The block stands about 60 um inside the top's core, with its origin on
# the met2 and met4 pitch in x and the met5 pitch in y, so that its pins
# lie on the top's tracks. Each register is placed 20 um outside the
# block, opposite its pin.
set margin 60.0
set gap    20.0
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set die    [list 0 0 [expr {$width + 2 * $margin + 20}] [expr {$height + 2 * $margin + 20}]]
initialize_floorplan -die_area $die -core_area [list 10 10 [expr {[lindex $die 2] - 10}] [expr {[lindex $die 3] - 10}]] -site $site_name
make_tracks
set tech [[ord::get_db] getTech]
set pitch_x [ord::dbu_to_microns [[$tech findLayer met4] getPitch]]
set pitch_y [ord::dbu_to_microns [[$tech findLayer met5] getPitch]]
set origin_x [expr {$pitch_x * ceil(($margin + 10) / $pitch_x)}]
set origin_y [expr {$pitch_y * ceil(($margin + 10) / $pitch_y)}]
place_inst -name block -location [list $origin_x $origin_y] -status FIRM

dict for {name inst} $flops {
    set box [[lindex [[$master findMTerm $name] getMPins] 0] getBBox]
    set x [expr {$origin_x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set y [expr {$origin_y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    if {[$box xMin] == 0} { set x [expr {$origin_x - $gap}] }
    if {[$box xMax] == [$master getWidth]} { set x [expr {$origin_x + $width + $gap}] }
    if {[$box yMin] == 0} { set y [expr {$origin_y - $gap}] }
    if {[$box yMax] == [$master getHeight]} { set y [expr {$origin_y + $height + $gap}] }
    place_inst -name $inst -location [list $x $y] -status PLACED
}
place_pins -hor_layers $pin_layer_ew -ver_layers $pin_layer_ns
detailed_placement

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set_routing_layers -signal $signal_layers
global_route
detailed_route -output_drc $handoff_dir/work/route_drc.rpt
set markers [drt::detailed_route_num_drvs]
set routed [design_is_routed -verbose]
puts "handoff route: [dict size $flops] pins of the block routed to from the top, $markers router markers"
if {$markers > 0 || !$routed} {
    puts "HANDOFF ROUTE FAIL"
    exit 1
}
puts "HANDOFF ROUTE PASS"
