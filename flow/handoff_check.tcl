# ---------------------------------------------------------------------------
# handoff_check.tcl  --  abstract and timing model timed in a wrapper
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] config.tcl]
if {[info exists ::env(HANDOFF_THREADS)]} { set_thread_count $::env(HANDOFF_THREADS) }
set handoff_dir $::env(HANDOFF_DIR)
set corner      $::env(HANDOFF_CORNER)
set role        [dict get $corner_role $corner]
set model       $handoff_dir/${design_top}_$corner.lib
set failures    {}

proc fail {message} {
    lappend ::failures $message
    puts "handoff check: $message"
}

# ---------------------------------------------------------------------------
# Views as the top reads them
# ---------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
read_liberty [corner_lib $corner]
puts "handoff: reading the hand-off views"
read_lef $handoff_dir/$design_top.lef
read_liberty $model
puts "handoff: hand-off views read"

set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} { error "handoff check: the abstract defines no $design_top" }
if {[$master getType] ne "BLOCK"} { fail "the abstract's class is [$master getType], not BLOCK" }
set width  [$master getWidth]
set height [$master getHeight]

# ---------------------------------------------------------------------------
# Abstract against model
# ---------------------------------------------------------------------------
set lib_cell [get_lib_cells */$design_top]
if {[llength $lib_cell] != 1} { error "handoff check: [llength $lib_cell] timing models of $design_top" }
set model_ports {}
foreach port [get_lib_pins -of_objects $lib_cell] {
    set name [get_name $port]
    if {![regexp {\[} $name] && [llength [get_lib_pins -quiet [get_name $lib_cell]/$name\[*\]]]} continue
    lappend model_ports $name
}
set supplies {}
set signals {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        set layers [lsort -unique [lmap box [[lindex [$mterm getMPins] 0] getGeometry] { [$box getTechLayer] getName }]]
        if {$layers ne {met4 met5}} { fail "supply $name is on $layers, not met4 and met5" }
        continue
    }
    lappend signals $name
    set boxes {}
    foreach mpin [$mterm getMPins] { foreach box [$mpin getGeometry] { lappend boxes $box } }
    if {[llength $boxes] != 1} { fail "pin $name has [llength $boxes] shapes"; continue }
    set box [lindex $boxes 0]
    if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} { fail "pin $name is off the edge" }
}
if {[lsort $supplies] ne [lsort [list $power_net $ground_net]]} {
    fail "the abstract's supplies are $supplies"
}
if {[lsort -dictionary $signals] ne [lsort -dictionary $model_ports]} {
    fail "the abstract's pins and the model's differ: [llength $signals] against [llength $model_ports]"
}
if {![llength [$master getObstructions]]} { fail "the abstract has no obstructions" }
if {[llength $failures]} {
    puts "HANDOFF CHECK FAIL at $corner: [llength $failures] problems in the abstract"
    exit 1
}

# ---------------------------------------------------------------------------
# Wrapper
# ---------------------------------------------------------------------------
# A register of the top on each side of every port that the model times,
# on the clock of its arc. Each setup arc needs a path at max, each hold
# arc one at min and each output arc both.
set clock_of [dict create]
set sides [dict create]
set channel [open $model r]
set pin ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {$pin ne "" && [regexp {related_pin : "([^"]+)"} $line -> clock]} { dict set clock_of $pin $clock }
    if {$pin ne "" && [regexp {timing_type : (setup|hold|rising_edge|falling_edge)} $line -> kind]} {
        foreach side [dict get {setup max hold min rising_edge {max min} falling_edge {max min}} $kind] { dict set sides $pin $side 1 }
    }
}
close $channel

set flop sky130_fd_sc_hd__dfxtp_1
set buses [dict create]
foreach name $signals {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} { dict lappend buses $base $bit } else { dict set buses $name {} }
}
set wrapper $handoff_dir/work/wrapper_$corner.v
set verilog [open $wrapper w]
puts $verilog "module wrapper (clk, pclk);"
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
set check_pins [dict create]
set index 0
foreach name [lsort -dictionary [dict keys $clock_of]] {
    set clock [dict get $clock_of $name]
    set net [expr {[regexp {^(.*)(\[[0-9]+\])$} $name -> base bit] ? "w_$base$bit" : "w_$name"}]
    if {[[$master findMTerm $name] getIoType] eq "INPUT"} {
        puts $verilog "  $flop launch_$index (.CLK\($clock\), .D\($net\), .Q\($net\));"
        dict set check_pins $name block/$name
    } else {
        puts $verilog "  wire q_$index;"
        puts $verilog "  $flop capture_$index (.CLK\($clock\), .D\($net\), .Q\(q_$index\));"
        dict set check_pins $name capture_$index/D
    }
    incr index
}
puts $verilog "  $design_top block ([join $connections {, }]);"
puts $verilog "endmodule"
close $verilog

read_verilog $wrapper
link_design wrapper
create_clock -name clk  -period 13.333 [get_ports clk]
create_clock -name pclk -period 25.0   [get_ports pclk]
set_propagated_clock [all_clocks]

# The grade set-up alone, with the model kept at its own derates.
set ::SIGNOFF_ROLE $role
source $handoff_dir/grade.tcl
foreach side {early late} { set_timing_derate -$side -cell_delay 1.0 $lib_cell }

# ---------------------------------------------------------------------------
# Every arc timed
# ---------------------------------------------------------------------------
dict for {name pin} $check_pins {
    foreach side [dict keys [dict get $sides $name]] {
        set slack [get_property [get_pins $pin] slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} { fail "no $side path through $name on [dict get $clock_of $name]" }
    }
}
if {![dict size $clock_of]} { fail "the model has no timed port" }

# Every port that the block times in the functional mode has its arcs.
set channel [open $handoff_dir/work/func.$corner.facts r]
set facts [read $channel]
close $channel
foreach side {max min} {
    set modelled [lsort -dictionary [lmap name [dict keys $sides] { expr {[dict exists $sides $name $side] ? $name : [continue]} }]]
    if {$modelled ne [dict get $facts timed_$side]} {
        set missing [lmap name [dict get $facts timed_$side] { expr {$name in $modelled ? [continue] : $name} }]
        set extra [lmap name $modelled { expr {$name in [dict get $facts timed_$side] ? [continue] : $name} }]
        fail "$side arcs differ from the block's timed ports: missing [llength $missing] ([lrange $missing 0 4]), extra [llength $extra] ([lrange $extra 0 4])"
    }
}

set setup [worst_slack -max]
set hold  [worst_slack -min]
puts [format "handoff check %s: %d of %d signal pins timed, worst setup %.3f ns and hold %.3f ns in the wrapper" \
    $corner [dict size $clock_of] [llength $signals] $setup $hold]
if {[llength $failures]} {
    puts "HANDOFF CHECK FAIL at $corner: [llength $failures] problems"
    exit 1
}
puts "HANDOFF CHECK PASS at $corner"
