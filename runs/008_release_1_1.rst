.. ---------------------------------------------------------------------------
.. 008_release_1_1.rst  --  release 1.1 run, ECO with trunk wires put back
.. ---------------------------------------------------------------------------

====================================================
Run 008: release 1.1, ECO with the trunk put back
====================================================

Run 008 is the run from which version 1.1 is released, in place of 1.0
(run 006). It shares run 007's build folder, which ``make`` filled from
empty at commit e3419b3 up to detailed routing, and reruns the ECO at
commit e5a5053, which puts back every trunk wire that the ECO's detailed
router damages. The final stage, the hand-off views, the sign-off command
and the own checks then ran as ``make signoff`` at the same commit. The
verdict line is given below. The block is not signed off.

.. code-block:: text

   SIGNOFF FAIL katowice_cal (not signed off): 24 passed; failed: routing,
   slack, electrical, rebuilt, record; open: drc, lvs, faults;
   not applicable: frozen, levels

Slack and electrical failed only because their pending rows had nothing
left under them, rebuilt compared the views of run 006, and record wrote
this run's figures (``--record``). Those rows are gone and the views are
committed. A run of the sign-off command with ``--only
rebuilt,record,slack,electrical,routing,faults`` at commit 8bbfbee then
gave rebuilt, record, slack and electrical PASS and routing and faults
OPEN (SIGNOFF PARTIAL). No full run was made at that commit, so the
verdict of the release stays the one above. What is left is the trunk: shorts and spacing markers between
restored trunk wires and rerouted signal wires (section 4), and the
trunk's met1 and met2 metal (section 5).

1 What was run
==============

The stages and checks of the run are listed below. The ECO ran as the
stage's own command, outside make, while run 007's sign-off was still
running, in a sibling folder with a copy of 11_drt.odb and the same
thread count. Its outputs were then taken into the build folder after
make had written the stage's stamp, so that make ran only the stages
after it. Every earlier stage was built by make in that folder.

==================================  ==========  ==========================================
Step                                Time (s)    Result
==================================  ==========  ==========================================
synthesis to scan stitching         about 650   57,571 cells placed, 46.78%
clock tree, reset trees, repair     211         shift removal met from here on
global route and repair             312         setup -0.105 ns, no overflow
detailed route, antenna rounds      2,234       0 markers, 0 antenna nets
ECO, 3 rounds, 8 threads            about 3,220 setup +0.022 ns at ss by own extraction
final stage                         about 100   fill, netlists, GDS, picture
hand-off views                      about 350   every view read back
sign-off command, 8 cores           about 1,400 section 3
own checks                          about 160   section 5
==================================  ==========  ==========================================

2 ECO
=====

The ECO's report (``reports/12_eco.txt``) is excerpted below. Each
round's detailed route changed the wires of 85 trunk nets and lost 11.7
mm of their met3 and met4, which the stage put back each time.

.. code-block:: text

   corner         check        before  est. 1  round 1  est. 2  round 2  est. 3  round 3
   ss_100C_1v60   setup WNS     0.012   0.012    0.022   0.022    0.022   0.022    0.022
   ss_100C_1v60   hold WNS      0.237   0.237    0.235   0.235    0.235   0.235    0.234
   ff_n40C_1v95   hold WNS      0.059   0.059    0.059   0.059    0.059   0.059    0.059
                  slew viol.      216       0       17       0       16       0       20

Every slew miss left after round 3 is an SRAM address pin over the plan's
0.25 ns bound (0.250 to 0.412 ns). Each is behind a small buffer that
repair_design sizes down again within the same round, so the mend that
follows repair finds nothing by the estimates. Holding the mended
buffers against resizing is the next fix.

3 Sign-off
==========

The results that concern the targets are given below.

====================================  ==========================================
Check                                 Result
====================================  ==========================================
setup, func and shift, every corner   met, worst +0.022 ns at ss in func
hold, func and shift, every corner    met, worst +0.060 ns
recovery and removal, shift           met at every corner
electrical                            met (slew, capacitance, fanout)
clocks                                met; clock-pin slew 114 ps at typical,
                                      port-register skew 0.173 ns at ss
antenna, grid, parasitics             met
IR drop, power                        0.060% on vccd1, 0.051% on vssd1;
                                      84.47 mW at the workload
equiv, gatesim, rtl, structure        met
crossings, constrained, sdc           met
bench, coverage, mutants              met; 99.73% lines, 98.14% branches,
                                      29 of 30 mutants
routing                               14 short and 27 spacing markers,
                                      5 shorted net pairs
LVS                                   5 shorts, trunk nets with signal nets
DRC                                   25 spacing markers at the same places
====================================  ==========================================

Against run 006 the shift mode's removal went from -0.409 ns to met, the
slew misses from 182 pins to none, LVS from four faults at probe cells to
five shorts, and the npc.2 marker is gone (run 007).

4 Misses and causes
===================

The ECO's detailed router writes the trunk's wide-rule wires back with
parts missing. Run 006 lost the clk port net's met3 run, and run 007,
which put back only that net, left 75 trunk nets open. Run 008 puts back
every trunk net whose wire changed. In most places the router had kept
those wires in its own view and routed around them, but at five places
it had moved a trunk wire and routed a signal net over the old path, so
the put-back wire shorts to it (for example ``net10667`` of
``u_chan_i._19878_/A2`` with ``clock_trunk_leaf_1_north_0_out``). Those
are the LVS shorts and the routing and DRC markers. The fix is to keep
the detailed router off the trunk during the ECO, as special nets of
exactly the routed shapes, rather than to repair its write-back after.

5 Own checks
============

The own checks ran on the final database. Their results are below.

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
clock report           CLOCK PASS
trunk report           TRUNK FAIL, 9,885 um on met1 and met2 in 4,668 pieces
scan shift             10 passed, 0 failed, every flop on a chain
reset X check          28 passed, 0 failed (RTL and netlist)
floorplan              FLOORPLAN PASS
hand-off               every view read back
=====================  ==============================================================

The own clock report on the extracted final database is given below.

=========  ========  ========  =========  ==============  ================
Corner     Min (ns)  Max (ns)  Skew (ns)  Net slew (ns)   Pin slew (ns)
=========  ========  ========  =========  ==============  ================
slow       2.733     3.060     0.326      0.362           0.145
typical    1.493     1.677     0.184      0.227           0.092
fast       1.025     1.150     0.125      0.167           0.069
=========  ========  ========  =========  ==============  ================

The trunk's metal on met1 and met2 is the routers' pin access, mostly on
the short nets from the gate clones to their taps. The trunk wired by
script on met3 and met4 and held through both routers (branch
``work/trunk2``) had none on the 761 nets that it kept, but lost the
wires of 11 nets in an antenna round, ended detailed routing with 6
met1 spacing markers at gate-clone stack pads, and leaves signal wire at
the layer spacing rather than the rule's 0.6 um from held trunk wire. It
is not in the flow.

Not run: the release bars (``--release``), since the run is not SIGNOFF
PASS.
