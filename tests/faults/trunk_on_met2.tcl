# ---------------------------------------------------------------------------
# trunk_on_met2.tcl  --  deliberate test bug: planar met2 on a trunk net
# ---------------------------------------------------------------------------
# Adds a 4 um met2 jog at the via stack of the first trunk driver pin in
# FAULT_DB, the kind of short run that the routers used to leave, on the
# trunk of FAULT_PORT if it is set. The trunk report must fail on it.
source [file join [file dirname [file normalize [info script]]] .. .. flow config.tcl]
source $flow_dir/clock_trunk.tcl
set database $::env(FAULT_DB)
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set met2 [$tech findLayer met2]
set jog [ord::microns_to_dbu 4.0]

# The first trunk net with a wire, and the point of its driver's pin
set trunk [clock_trunk::nets]
if {[info exists ::env(FAULT_PORT)]} { set trunk [clock_trunk::tree_trunk $::env(FAULT_PORT)] }
set planted ""
foreach net $trunk {
    set wire [$net getWire]
    set driver [$net getFirstOutput]
    if {$wire eq "NULL" || $driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    if {!$found} continue
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    $encoder newPath $met2 ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + $jog}] $y
    $encoder end
    set planted [$net getName]
    break
}
if {$planted eq ""} {
    puts "trunk_on_met2: no routed trunk net found"
    exit 1
}
puts "trunk_on_met2: 4 um of met2 added to $planted"
write_db $database
exit 0
