.. ---------------------------------------------------------------------------
.. 012_preroute_margin.rst  --  30% pre-route slew margin, full sign-off
.. ---------------------------------------------------------------------------

====================================================
Run 012: the 30% pre-route slew margin, signed off
====================================================

Run 012 is ``make signoff SIGNOFF_ARGS=--record`` on the flow of commit
69b11c0 (the flow files are those of 52d0b18 as well), in a build folder
that started empty, on 15 cores with the flow at 4 threads and routing at
8. It is the first run since release 1.1 to reach the whole sign-off. Its
change against run 011 is the 30% slew margin of the repair that 11_drt
makes on the antenna routes before it routes.

1 Stage times
=============

============  ========  ============  ========
Stage         Seconds   Stage         Seconds
============  ========  ============  ========
1_synth       35        8_stitch      34
2_floorplan   7         9_cts         251
6_gplace      707       10_grt        378
7_dplace      19        11_drt        3,511
12_eco        1,509     13_final      114
handoff       378       sign-off      1,723
============  ========  ============  ========

2 Routed design and ECO
=======================

The repair before detailed routing (11_drt log):

.. code-block:: text

   flow: with the diodes: setup -0.307 ns, hold 0.052 ns, 84 slew and 3 capacitance misses
   flow: after repair: setup -0.009 ns, hold 0.052 ns, 1 slew and 0 capacitance misses
   flow: antenna round 1: 50 nets before, 0 routing violations after
   flow: antenna round 3: 1 nets before, 0 routing violations after

The flow's extraction of 11_drt gave setup +0.046 ns at ss, hold +0.228
ns at ss and +0.051 ns at ff, no capacitance miss and one slew miss, down
from run 011's 38. A probe on 11_drt with the same extraction and
constraints as the ECO named it:

.. code-block:: text

   Pin                                     Limit     Slew    Slack
   u_chan_i.u_acc_lo.u_sram/addr0[1]       0.250    0.309   -0.059 (VIOLATED)

Its driver is ``wire13866``, a ``buf_2`` 86 um from the macro that the
repair in 11_drt had added. 10_grt makes such buffers a ``buf_4``, but
11_drt did not. For that one pin the ECO ran two rounds (8 and 2 nets
routed again), and each of its three detailed routes changed the wires of
82 trunk nets, which the stage put back (11.6 mm of met3 and met4 each
time). Slack did not move (the table is from the ECO report).

.. code-block:: text

   corner         check                before     est. 1    round 1     est. 2    round 2
   ss_100C_1v60   setup WNS             0.046      0.046      0.046      0.046      0.046
   ss_100C_1v60   hold WNS              0.228      0.228      0.228      0.228      0.228
   ff_n40C_1v95   hold WNS              0.051      0.051      0.051      0.051      0.051
                  slew violations           1          0          1          0          0

3 Sign-off
==========

The verdict line and the checks that did not pass:

.. code-block:: text

   SIGNOFF FAIL katowice_cal (not signed off): 26 passed; failed: rebuilt;
     open: routing, drc, lvs, faults; not applicable: frozen, levels, record
   FAIL  rebuilt   the committed views (release 1.1) differ from this run's
   OPEN  routing   1 short on met2, clock_trunk_leaf_1_northwest_3_out to net12537
                   at 813.51 982.18 um; 4 met3 spacing markers between
                   clock_trunk_leaf_0_northeast_2_out and u_chan_i.u_farrow.tap_back[12];
                   1 met1 and 1 met2 spacing marker at the short
   OPEN  lvs       1 short, the same pair
   OPEN  drc       m1.2: 1, m2.2: 2, m3.2: 4, at the same places
   OPEN  faults    the trunk fault's command fails on the clean database,
                   since the trunk report fails there

Every other check passed, among them slack (48 items), electrical,
clocks, corners, antenna, IR drop, power, equivalence, gate-level runs,
crossings, coverage and mutants. The main figures (``--record``):
setup +0.046 ns, hold +0.058 ns, 84.53 mW, 503,902 um2 of standard cells,
48.28% utilization, 65,758 cells (taps and macros apart). These figures
were not committed to ``runs/signoff.csv``, since run 013 followed at
once.

The own checks on final.odb: floorplan check FLOORPLAN PASS, clock report
CLOCK PASS (slow corner 2.733 to 3.042 ns, skew 0.308 ns, worst clock net
transition 0.361 ns, 0.147 ns at the clock pins), scan shift 10 passed,
reset X check 28 passed, and the trunk report TRUNK FAIL, 9,844 um on
met1 and met2 in 4,625 pieces against 43,795 um on met3 and met4.

The short and the spacing markers are where the trunk wires that the
ECO put back meet signal wires that its routes moved, as in runs 008 and
011, now at one place. The cause is the ECO's routing for a pin that
11_drt could have mended, so the next change applies 10_grt's buffer
swap at SRAM address and mask pins in 11_drt's repair as well (commit
4afb685, run 013).

4 Not run or not met
====================

The hand-off views were built and read back, but not committed, and the
release bars were not applied. Routing, LVS and DRC are open as above,
and the trunk report fails.
