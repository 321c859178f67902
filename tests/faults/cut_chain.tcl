# ---------------------------------------------------------------------------
# cut_chain.tcl  --  deliberate test bug: one scan link cut
# ---------------------------------------------------------------------------
# Disconnects the scan input of one flop in the middle of a clk chain of
# FAULT_DB, so the scan shift simulation must fail on that chain.
set database $::env(FAULT_DB)
read_db $database
set block [ord::get_db_block]

set cut ""
foreach inst [$block getInsts] {
    if {![string match {*sdf*} [[$inst getMaster] getName]]} continue
    if {![string match {u_chan_i.u_accum.*} [$inst getName]]} continue
    set pin [$inst findITerm SCD]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    $pin disconnect
    set cut [$inst getName]
    break
}
if {$cut eq ""} {
    puts "cut_chain: no scan input found"
    exit 1
}
puts "cut_chain: scan input of $cut disconnected"
write_db $database
exit 0
