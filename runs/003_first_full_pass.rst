.. ---------------------------------------------------------------------------
.. 003_first_full_pass.rst  --  first routed design and full sign-off run
.. ---------------------------------------------------------------------------

=================================================
Run 003: first routed design, full sign-off run
=================================================

The stitched placement (eight clk chains of 742 or 743 flops and one pclk
chain of 91) was taken through the scripted clock trunk, global routing
with antenna repair, detailed routing, fill and GDS at commit 21f7a2e.
Detailed routing converged to one marker after its repair iterations,
and the router's checker in sign-off then found none. A copy of the final
database, GDS and synthesized netlist was taken at 03:51 and the whole
sign-off command was run on it, every group, in ``func`` and ``shift`` at
the slow, typical and fast corners, with ``--record``.

::

   SIGNOFF FAIL katowice_cal (not signed off): 26 passed; failed: antenna,
   slack, clocks, electrical; not applicable: frozen, rebuilt, levels, record

Bench, coverage, mutants, gate-level runs, size, equivalence, RTL match,
structure, crossings, placement, macros, grid, routing, power, IR drop,
DRC, LVS, the constraint checks, goals and the three faults of the own
checks passed. The misses are listed below with their cause.

=============  ==============================================================  ===================================================
Check          Worst item                                                      Cause
=============  ==============================================================  ===================================================
slack          setup func ss -3.536 ns, u_chan_i.u_acc_hi.port1_read_q[25]     long nets left unbuffered after routing (next row)
               to u_chan_i.u_update.step_right[5], 704 endpoints
slack          hold func ss -0.509 ns, farrow time copy into the capture       hold repaired against estimated, not extracted,
               unit's SCD pin, 173 endpoints; ff -0.198 ns                     parasitics; scan paths Q to SCD
slack          shift ss recovery -9.82 ns and setup -9.80 ns from rst_n,       in test mode rst_n reaches 1,044 asynchronous pins
               1,024 endpoints                                                 through the bypass, and that tree was not built
electrical     slow-corner slew on 5,810 pins, worst 6.89 ns at                buffers placed before routing drive up to 734 fF
               u_chan_i._3913_/A; capacitance on 162 pins                      once routed; no repair ran on extracted parasitics
clocks         clock-pin slew 580 ps at typical (limit 150), 83 pins           leaf clusters at the accumulator macros' read flops
antenna        net5243 on met3 at u_chan_q.u_acc_hi.u_sram/addr0[5]            SRAM address pin, ratio 14,889 against 2,778
=============  ==============================================================  ===================================================

The flow's own final report showed every corner met, because it timed
against estimated parasitics. Sign-off extracts with the kit's rules, and
its slews show where the estimate failed. The fix is the ECO stage:
``repair_design`` and ``repair_timing`` on the routed database with
extracted parasitics at both corners, a buffered reset tree for test mode
(the flow frees ``test_mode`` in placement, but the shift reset paths were
not repaired), and one more antenna pass, followed by incremental routing.

The figures of the run are given below.

====================================  ==============
Figure                                Run 003
====================================  ==============
placed cells (no fill, tap or decap)  62,318
utilization                           47.75%
setup slack, func ss / tt / ff (ns)   -3.536 / +1.698 / +2.155
hold slack, func ss / tt / ff (ns)    -0.509 / -0.283 / -0.198
clock latency, slow (ns)              3.859
clock skew (ns)                       1.669
clock-pin slew at typical (ps)        580
port skew (ns)                        0.404
power at the workload (mW)            92.95
static IR drop                        0.074% (1.33 mV)
wire length (m)                       2.371
DRC and router markers                0 and 0
====================================  ==============

The project's own reports on the same database failed as well. The clock
report (``scripts/clock_report.tcl``) gave CLOCK FAIL, with an insertion
delay of 5.511 ns and a skew of 4.388 ns at the slow corner. It counted
antenna diodes on clock nets as clock pins, which overstates both, and
the sign-off figures above are the better measure until that is mended.
The trunk report (``scripts/trunk_report.tcl``) gave TRUNK FAIL, with 816
segments of trunk nets on met1 and met2, such as 125.1 um of met2 on a
branch to u_chan_i's accumulator gate. The router honoured the trunk's
width and spacing but not its layers, so the trunk nets also need a layer
range of met3 to met4.

The other own checks passed on the same database: the floorplan check
(FLOORPLAN PASS, chains included), the scan shift simulation through all
nine chains (10 passed, 0 failed) and the reset X check on the RTL and
the final netlist (28 passed, 0 failed).
