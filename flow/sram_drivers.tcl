# ---------------------------------------------------------------------------
# sram_drivers.tcl  --  strong buffers at the SRAM address and mask pins
# ---------------------------------------------------------------------------
# repair_design leaves most of these pins behind a buffer of drive 1 or 2
# next to the macro, whose slew sits at the grade's limit with no room for
# the routed wire (run 011 at global route: 20 of 100 address pins over
# 0.25 ns, every one behind such a buffer). Each of these buffers becomes
# a buf_4 before timing repair, and is held against resizing until the
# repairs are done.
proc strengthen_sram_drivers {} {
    set strong [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
    set swapped {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || ![regexp {^(addr|wmask)} [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set buffer [$driver getInst]
            if {![regexp {^sky130_fd_sc_hd__(clk)?buf_[12]$} [[$buffer getMaster] getName]]} continue
            if {$buffer in $swapped} continue
            $buffer swapMaster $strong
            $buffer setDoNotTouch 1
            lappend swapped $buffer
        }
    }
    return $swapped
}
