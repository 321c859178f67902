# ---------------------------------------------------------------------------
# grade.tcl  --  automotive grade derates, limits and views
# ---------------------------------------------------------------------------

namespace eval grade {
    variable ocv            0.05
    variable aging          0.06
    variable typical_only   0.10
    variable data_slew_ns   1.0
    variable clock_slew_ns  0.5
    variable sram_pattern   sky130_sram_*
    variable sram_slew_ns   0.25
}

# ---------------------------------------------------------------------------
# Corner role
# ---------------------------------------------------------------------------
# signoff sets SIGNOFF_ROLE in each session, and the flow sets it itself.
proc grade::role {} {
    if {[info exists ::SIGNOFF_ROLE]} { return $::SIGNOFF_ROLE }
    if {[info exists ::env(SIGNOFF_ROLE)]} { return $::env(SIGNOFF_ROLE) }
    error "grade: SIGNOFF_ROLE is not set, so the corner's derate is unknown"
}

# ---------------------------------------------------------------------------
# Derates and transition limits
# ---------------------------------------------------------------------------
proc grade::apply {} {
    variable ocv
    variable aging
    variable typical_only
    variable data_slew_ns
    variable clock_slew_ns
    variable sram_pattern

    set role [role]
    set cell_late [expr {1.0 + $ocv}]
    if {$role eq "slow"} { set cell_late [expr {(1.0 + $ocv) * (1.0 + $aging)}] }
    set cell_early [expr {1.0 - $ocv}]

    set_timing_derate -early -cell_delay $cell_early
    set_timing_derate -late  -cell_delay $cell_late
    set_timing_derate -early -net_delay  [expr {1.0 - $ocv}]
    set_timing_derate -late  -net_delay  [expr {1.0 + $ocv}]

    # The SRAMs have a typical view only, so they take 10% on top of the
    # derate of the corner.
    set srams [get_lib_cells -quiet */$sram_pattern]
    if {[llength $srams]} {
        set_timing_derate -early -cell_delay [expr {$cell_early - $typical_only}] $srams
        set_timing_derate -late  -cell_delay [expr {$cell_late + $typical_only}] $srams
    }

    set_max_transition $data_slew_ns [current_design]
    set_max_transition $clock_slew_ns -clock_path [all_clocks]
}

# ---------------------------------------------------------------------------
# Clock trunk rule
# ---------------------------------------------------------------------------
# Double width and double spacing on met3 and met4, for the trunk from the
# clock port down to the last buffer level ahead of the flops.
proc grade::define_trunk_rule {{name clock_trunk}} {
    set tech [[ord::get_db] getTech]
    set widths {}
    set spacings {}
    foreach layer {met3 met4} {
        set tech_layer [$tech findLayer $layer]
        set width [ord::dbu_to_microns [$tech_layer getWidth]]
        set spacing [ord::dbu_to_microns [$tech_layer getSpacing]]
        lappend widths $layer [expr {2 * $width}]
        lappend spacings $layer [expr {2 * $spacing}]
    }
    create_ndr -name $name -width $widths -spacing $spacings
    return $name
}

# ---------------------------------------------------------------------------
# Run-time SRAM views
# ---------------------------------------------------------------------------
# The address and mask pins' tables end at 0.04 ns of input slew, which is
# also their limit and which no driver meets at the slow corner. The Liberty
# copy raises the limit to sram_slew_ns, so that repair keeps these pins
# within a short extrapolation of the tables. STA takes no pin limit from
# an SDC (STA-0100), so the copy carries it.
proc grade::write_sram_lib {source target} {
    variable sram_slew_ns
    set in [open $source r]
    set text [read $in]
    close $in
    set count [regsub -all -line {^(\s*max_transition\s*:\s*)0\.04(\s*;)} $text "\\1$sram_slew_ns\\2" text]
    if {$count == 0} { error "grade: no 0.04 ns limit found in $source" }
    set out [open $target w]
    puts -nonewline $out $text
    close $out
    return $count
}

# The LEF copy gives every input pin a gate area, so that the flow repairs
# antennas on nets into the macro.
proc grade::write_sram_lef {source target} {
    set in [open $source r]
    set lines [split [read $in] "\n"]
    close $in
    set result {}
    set pin ""
    set count 0
    foreach line $lines {
        lappend result $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
        if {$pin ne "" && [regexp {^(\s*)DIRECTION\s+INPUT\s*;} $line -> indent]} {
            lappend result "${indent}ANTENNAGATEAREA 0.06 ;"
            incr count
        }
    }
    if {$count == 0} { error "grade: no input pin found in $source" }
    set out [open $target w]
    puts -nonewline $out [join $result "\n"]
    close $out
    return $count
}

# The kit's cell LEF gives the diode's DIODE pin an ANTENNAGATEAREA equal
# to its diffusion area, though the cell holds no gate (its layout has no
# poly over diffusion). check_antennas and repair_antennas take every pin
# with a gate area as a gate, so with the kit's LEF each diode on a net
# adds 0.43 um2 to the net's gate area and lowers its ratio in their eyes,
# but not in the drawn layout. The copy drops the gate area of the input
# pins of the antenna cells (CLASS CORE ANTENNACELL), and keeps every other
# line; it stops unless that is the diode's pin alone.
proc grade::write_cell_lef {source target} {
    set in [open $source r]
    set lines [split [read $in] "\n"]
    close $in
    set result {}
    set macro ""
    set antenna_cell 0
    set pin ""
    set dropped {}
    foreach line $lines {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} { set macro $name; set antenna_cell 0; set pin "" }
        if {$macro ne "" && [regexp {^\s*CLASS\s+CORE\s+ANTENNACELL\s*;} $line]} { set antenna_cell 1 }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} { set pin $name }
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} { set pin "" }
        if {$antenna_cell && $pin ne "" && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
            lappend dropped $macro/$pin
            continue
        }
        lappend result $line
    }
    if {$dropped ne {sky130_fd_sc_hd__diode_2/DIODE}} {
        error "grade: expected to drop the gate area of sky130_fd_sc_hd__diode_2/DIODE alone in $source, found {$dropped}"
    }
    set out [open $target w]
    puts -nonewline $out [join $result "\n"]
    close $out
    return $dropped
}

proc grade::write_views {kit_dir target_dir masters} {
    variable sram_slew_ns
    file mkdir $target_dir
    foreach master $masters {
        set libs [glob -nocomplain $kit_dir/lib/${master}_TT_*.lib]
        if {[llength $libs] != 1} { error "grade: expected one typical Liberty view of $master, found [llength $libs]" }
        set limits [write_sram_lib [lindex $libs 0] $target_dir/$master.lib]
        set inputs [write_sram_lef $kit_dir/lef/$master.lef $target_dir/$master.lef]
        puts "grade: $master: $limits slew limits raised to $sram_slew_ns ns, $inputs input pins given a gate area"
    }
}

# ---------------------------------------------------------------------------
# Entry
# ---------------------------------------------------------------------------
# Run as 'tclsh grade.tcl views KIT_DIR TARGET_DIR MASTER...' it writes the
# SRAM copies; as 'tclsh grade.tcl cells CELL_LEF TARGET_LEF' the cell LEF's
# copy. Sourced from an SDC or a timing session it applies the grade.
if {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]} {
    lassign $::argv action kit_dir target_dir
    if {$action eq "cells" && [llength $::argv] == 3} {
        # tclsh grade.tcl cells CELL_LEF TARGET_LEF
        if {[catch {grade::write_cell_lef $kit_dir $target_dir} message]} {
            puts stderr $message
            exit 1
        }
        puts "grade: [file tail $target_dir]: gate area dropped from $message"
    } elseif {$action ne "views" || [llength $::argv] < 4} {
        puts stderr "usage: tclsh grade.tcl views KIT_DIR TARGET_DIR MASTER...\n       tclsh grade.tcl cells CELL_LEF TARGET_LEF"
        exit 2
    } elseif {[catch {grade::write_views $kit_dir $target_dir [lrange $::argv 3 end]} message]} {
        puts stderr $message
        exit 1
    }
} elseif {[llength [info commands set_timing_derate]]} {
    grade::apply
}
