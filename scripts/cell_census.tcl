# ---------------------------------------------------------------------------
# cell_census.tcl  --  final cells by function, with count and area
# ---------------------------------------------------------------------------
source [file join [file dirname [file normalize [info script]]] .. flow config.tcl]

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
# Rows are tried in order. An "any" row takes every cell whose master
# matches one of its globs and whose name matches its pattern, the placed
# row takes a cell whose name is in the placed database, and the "added"
# rows share out the cells added since placement. An added cell that two
# rows claim fails the census, so that no row hides behind another. Fill is
# kept out of the totals. Endcaps come first, since an endcap can be a
# decap cell.
#
# clock_trunk.tcl names the trunk, the gate clones and their enable
# buffers, reset_tree.tcl its buffers, 8_stitch.tcl and 12_eco.tcl their
# own buffers. The tree builder names the pclk tree, and the resizer names
# each buffer by the repair that made it. strengthen_sram_drivers only
# swaps the master of a repair buffer, which keeps its class.
#
#    key      group     test    master globs                                         name pattern
set class_table {
    {endcap   physical  any     {*}                                                  {^PHY_}}
    {fill     fill      any     {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*}   {.*}}
    {macro    physical  any     {sky130_sram_*}                                      {.*}}
    {tap      physical  any     {sky130_fd_sc_hd__tapvpwrvgnd_*}                     {.*}}
    {tie      tie       any     {sky130_fd_sc_hd__conb_*}                            {.*}}
    {diode    antenna   any     {sky130_fd_sc_hd__diode_2}                           {.*}}
    {placed   logic     placed  {*}                                                  {.*}}
    {trunk    clock     added   {*}                                                  {^clock_trunk_}}
    {clone    clock     added   {sky130_fd_sc_hd__sdlclkp_*}                         {_clone_[0-9]+$}}
    {enable   clock     added   {*}                                                  {_(gate|sce)_[0-9]+$}}
    {pclk     clock     added   {*}                                                  {^(clkbuf_|clkload|delaybuf_)}}
    {reset    reset     added   {*}                                                  {^reset_tree_[0-9]+$}}
    {hold     hold      added   {*}                                                  {^hold[0-9]+$}}
    {setup    repair    added   {*}                                                  {^(rebuffer|split|clone)[0-9]+$}}
    {design   repair    added   {*}                                                  {^(wire|max_cap|max_length|load_slew|fanout|place|input|output)[0-9]+$}}
    {eco      repair    added   {*}                                                  {^(macro_out_buffer|macro_in_buffer|slew_buffer)[0-9]+$}}
    {scan     scan      added   {*}                                                  {^scan_(in|out)_buffer_[0-9]+$}}
}

set class_titles [dict create \
    fill    "fill and decap" \
    macro   "SRAM macros" \
    tap     "well taps" \
    endcap  "endcaps" \
    tie     "tie cells" \
    diode   "antenna diodes" \
    placed  "logic as placed" \
    trunk   "clk trunk" \
    clone   "clk gate clones" \
    enable  "clk gate enable buffers" \
    pclk    "pclk tree" \
    reset   "reset tree buffers" \
    hold    "hold buffers" \
    setup   "setup repair" \
    design  "design repair" \
    eco     "ECO buffers" \
    scan    "scan port buffers" \
    other   "other"]

set group_titles [dict create \
    logic    "logic" \
    clock    "clock trees" \
    reset    "reset trees" \
    hold     "hold repair" \
    repair   "setup and design repair" \
    scan     "scan stitching" \
    antenna  "antennas" \
    tie      "ties" \
    physical "macros and taps" \
    other    "unmatched"]

set listed_names 20

# ---------------------------------------------------------------------------
# Databases
# ---------------------------------------------------------------------------
set final_database $build_dir/final.odb
if {[info exists ::env(CENSUS_DB)]} { set final_database $::env(CENSUS_DB) }
set placed_database $build_dir/7_dplace.odb
if {[info exists ::env(PLACED_DB)]} { set placed_database $::env(PLACED_DB) }

proc fail {message} {
    puts "CENSUS FAIL: $message"
    exit 1
}

foreach database [list $final_database $placed_database] {
    if {![file isfile $database]} { fail "no database $database" }
}

# Both databases are read through odb alone, which reports a damaged file
# as an error, where read_db can end the whole session on it. The placed
# one is dropped once its names are read.
proc open_block {database} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $database} message]} { fail "cannot read $database: $message" }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} { fail "$database holds no block" }
    if {![llength [[$chip getBlock] getInsts]]} { fail "$database holds no cell" }
    return [list $db [$chip getBlock]]
}

# Placed names and masters
lassign [open_block $placed_database] placed_db placed_block
set placed [dict create]
foreach inst [$placed_block getInsts] { dict set placed [$inst getName] [[$inst getMaster] getName] }
odb::dbDatabase_destroy $placed_db

# Final cells
lassign [open_block $final_database] final_db block
set insts [$block getInsts]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Census
# ---------------------------------------------------------------------------
proc matches_master {globs master} {
    foreach glob $globs {
        if {[string match $glob $master]} { return 1 }
    }
    return 0
}

set counts [dict create]
set areas [dict create]
foreach key [dict keys $class_titles] {
    dict set counts $key 0
    dict set areas $key 0.0
}
# Class of each cell
# A placed cell named like an added class, such as a buffer of the repair
# in 6_gplace, stays logic as placed and is counted apart.
set added_rows [lsearch -all -inline -index 2 $class_table added]
set placed_named [dict create]
set resized 0
set added 0
set others {}
set ambiguous {}
set final_names [dict create]

foreach inst $insts {
    set name [$inst getName]
    set master [$inst getMaster]
    set master_name [$master getName]
    dict set final_names $name 1
    set found ""
    set claims {}
    foreach row $class_table {
        lassign $row key group test globs pattern
        if {![matches_master $globs $master_name] || ![regexp -- $pattern $name]} continue
        switch -- $test {
            any {
                set found $key
                break
            }
            placed {
                if {![dict exists $placed $name]} continue
                set found $key
                if {[dict get $placed $name] ne $master_name} { incr resized }
                foreach added_row $added_rows {
                    lassign $added_row added_key - - added_globs added_pattern
                    if {[matches_master $added_globs $master_name] && [regexp -- $added_pattern $name]} { dict incr placed_named $added_key }
                }
                break
            }
            added   { lappend claims $key }
            default { fail "class $key has an unknown test $test" }
        }
    }
    if {$found ne "fill" && ![dict exists $placed $name]} { incr added }
    if {$found eq ""} {
        if {[llength $claims] > 1} { lappend ambiguous "$name ($master_name): [join $claims {, }]" }
        set found [expr {[llength $claims] ? [lindex $claims 0] : "other"}]
    }
    if {$found eq "other"} { lappend others "$name $master_name" }
    dict incr counts $found
    dict set areas $found [expr {[dict get $areas $found] + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Totals
# The instance count and the fill count are taken again straight from the
# block, apart from the loop above, so that a cell skipped or counted twice
# shows as a mismatch.
set fill_globs [lindex [lsearch -index 0 -inline $class_table fill] 3]
set fill_count [llength [lmap inst $insts { if {![matches_master $fill_globs [[$inst getMaster] getName]]} continue; set inst }]]
set expected [expr {[llength [$block getInsts]] - $fill_count}]
set class_sum 0
set class_area 0.0
dict for {key count} $counts {
    if {$key eq "fill"} continue
    incr class_sum $count
    set class_area [expr {$class_area + [dict get $areas $key]}]
}
# Placed cells gone
set gone [llength [lmap name [dict keys $placed] { if {[dict exists $final_names $name]} continue; set name }]]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
# Checks
set failures {}
if {$class_sum != $expected} { lappend failures "classes sum to $class_sum, the block has $expected cells besides fill" }
if {[dict get $counts fill] != $fill_count} { lappend failures "fill class holds [dict get $counts fill], the block $fill_count" }
foreach entry [lrange $ambiguous 0 [expr {$listed_names - 1}]] { lappend failures "claimed by two classes: $entry" }
if {[llength $ambiguous] > $listed_names} { lappend failures "[expr {[llength $ambiguous] - $listed_names}] more cells claimed by two classes" }

proc row {label count area} { return [format "  %-34s %10d %14.1f" $label $count $area] }

# Table
set lines {}
lappend lines "Cells of $final_database by function"
lappend lines "Placed cells from $placed_database"
lappend lines ""
lappend lines [format "  %-34s %10s %14s" class count "area um^2"]
dict for {group group_title} $group_titles {
    set members [lmap row $class_table { if {[lindex $row 1] ne $group} continue; lindex $row 0 }]
    if {$group eq "other"} { set members other }
    if {![llength $members]} continue
    if {[llength $members] > 1} {
        set group_count 0
        set group_area 0.0
        foreach key $members {
            incr group_count [dict get $counts $key]
            set group_area [expr {$group_area + [dict get $areas $key]}]
        }
        lappend lines [row $group_title $group_count $group_area]
        foreach key $members { lappend lines [row "  [dict get $class_titles $key]" [dict get $counts $key] [dict get $areas $key]] }
    } else {
        set key [lindex $members 0]
        lappend lines [row [dict get $class_titles $key] [dict get $counts $key] [dict get $areas $key]]
    }
    if {$group eq "logic"} {
        lappend lines [format "  %-34s %10d" "  of which with a new master" $resized]
        dict for {key count} $placed_named { lappend lines [format "  %-34s %10d" "  of which named as [dict get $class_titles $key]" $count] }
    }
}
lappend lines ""
lappend lines [row "sum of classes" $class_sum $class_area]
lappend lines [format "  %-34s %10d" "cells less fill" $expected]
lappend lines [row "fill and decap, apart" [dict get $counts fill] [dict get $areas fill]]
lappend lines ""
lappend lines [format "  %-34s %10d" "cells after placement" [dict size $placed]]
lappend lines [format "  %-34s %10d" "placed cells gone since" $gone]
lappend lines [format "  %-34s %10d" "cells added since, fill apart" $added]

if {[llength $others]} {
    lappend lines ""
    lappend lines "CENSUS WARNING: [llength $others] cells match no class, the first $listed_names:"
    foreach entry [lrange $others 0 [expr {$listed_names - 1}]] { lappend lines "  other: $entry" }
}
if {[llength $failures]} {
    lappend lines ""
    foreach failure $failures { lappend lines "  fails: $failure" }
}
lappend lines [expr {[llength $failures] ? "CENSUS FAIL" : "CENSUS DONE"}]

# Line by line, since the session's console garbles one long string.
foreach line $lines { puts $line }
if {[catch {
    set file [open $report_dir/cell_census.txt w]
    foreach line $lines { puts $file $line }
    close $file
} message]} { fail "cannot write $report_dir/cell_census.txt: $message" }
exit [expr {[llength $failures] ? 1 : 0}]
