.. ---------------------------------------------------------------------------
.. 013_release_1_2.rst  --  release 1.2 run, no ECO round, routing clean
.. ---------------------------------------------------------------------------

====================================================
Run 013: release 1.2, no ECO round
====================================================

Run 013 is the run from which version 1.2 is released, in place of 1.1
(run 008). ``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 4afb685 with an empty build folder, on 15 cores with the flow at 4
threads and routing at 8. Its change against run 012 is that the repair in
11_drt gives SRAM address and mask pins the same ``buf_4`` drivers as
10_grt. The flow's extraction of 11_drt then had no miss, so the ECO ran
no round and no detailed route followed 11_drt. The verdict of the
release, from the second sign-off run on the same build (section 3):

.. code-block:: text

   SIGNOFF OPEN katowice_cal (not signed off): 31 passed; open: faults;
   not applicable: frozen, levels

The block is not signed off: the faults check is open because the trunk
report fails on the clean database, and the trunk report fails because
9,943 um of trunk wire lie on met1 and met2 (section 5). Everything else
that sign-off judges passes, routing, LVS and DRC included.

1 What was run
==============

===================================  ==========================================
Step                                 Where and how
===================================  ==========================================
flow, synthesis to GDS               clean clone at 4afb685, ``make signoff
                                     SIGNOFF_ARGS=--record``, empty build
hand-off views and first sign-off    same command; sign-off gave SIGNOFF FAIL
                                     for bookkeeping only (section 3)
views, figures, pending list         committed at 259e0ec from that build
second sign-off and own checks       ``make signoff`` at 259e0ec in the main
                                     checkout, on the same build folder
===================================  ==========================================

At 259e0ec 12_eco.tcl dates the copies that it makes of 11_drt, since
make otherwise ran the stage again on every call. The second ``make
signoff`` therefore ran 12_eco once more on the same 11_drt: it read the
flow's own SPEF again, found no miss and copied 11_drt as before, and no
later stage changed (the final stage's stamp hashes the content). The
hand-off took 1 s, since nothing under it had changed.

Stage times of the clean build, in seconds:

============  ========  ============  ========
Stage         Seconds   Stage         Seconds
============  ========  ============  ========
1_synth       38        8_stitch      40
2_floorplan   4         9_cts         242
6_gplace      725       10_grt        418
7_dplace      16        11_drt        3,037
12_eco        180       13_final      111
handoff       620       sign-off      1,732
============  ========  ============  ========

The second sign-off took 1,697 s, and the own checks 3 to 102 s each.
The second run's 12_eco took 145 s.

2 Routed design and ECO
=======================

The repair before detailed routing (11_drt log):

.. code-block:: text

   flow: with the diodes: setup -0.307 ns, hold 0.052 ns, 84 slew and 3 capacitance misses
   flow: 1 buffers at SRAM address and mask pins made buf_4
   flow: after repair: setup -0.009 ns, hold 0.052 ns, 0 slew and 0 capacitance misses
   flow: detailed route: 0 violations
   flow: antenna round 1: 53 nets before, 0 routing violations after
   flow: antenna round 2: 2 nets before, 0 routing violations after

The swapped buffer is the one that run 012's probe named
(``wire13866`` at ``u_chan_i.u_acc_lo.u_sram/addr0[1]``). The ECO's log on
the second sign-off run:

.. code-block:: text

   flow:   0.6 min  extracted build/katowice_cal/11_drt.ss_100C_1v60.spef, build/katowice_cal/11_drt.ff_n40C_1v95.spef
   flow: read_spef -corner slow build/katowice_cal/11_drt.ss_100C_1v60.spef
   flow: read_spef -corner fast build/katowice_cal/11_drt.ff_n40C_1v95.spef
   flow:   2.3 min  before: ss_100C_1v60 setup 0.071 tns 0.0 hold 0.236, ff_n40C_1v95 setup 2.097 tns 0.0 hold 0.050 (ns)
   flow:   2.4 min  no miss on 11_drt's extraction: 12_eco is 11_drt, no round run

==================================  ==========  ==========  ==========
Figure                              run 011     run 012     run 013
==================================  ==========  ==========  ==========
slew misses, 11_drt extracted       38          1           0
setup at ss, 11_drt extracted       +0.081 ns   +0.046 ns   +0.071 ns
hold at ff, 11_drt extracted        +0.050 ns   +0.051 ns   +0.050 ns
ECO rounds                          2           2           0
shorts in sign-off                  2           1           0
==================================  ==========  ==========  ==========

3 Sign-off
==========

The first sign-off, in the clone, gave:

.. code-block:: text

   SIGNOFF FAIL katowice_cal (not signed off): 25 passed; failed: routing,
   drc, lvs, rebuilt; open: faults; not applicable: lock, frozen, levels, record

Routing, DRC and LVS failed only because their pending rows had nothing
left under them ("nothing fails under the pending row ...: remove the
row"), rebuilt compared the views of release 1.1, record wrote the run's
figures, and lock was not applicable in the clone, which has no locked
limits beside it. With the rows removed and the views and figures
committed, the second run gave the verdict above, with lock, rebuilt and
record passing (record: 18 of 18 items, the figures equal to those
committed). The faults check's open item:

.. code-block:: text

   OPEN  faults       3 of 4 items passed
           error trunk_on_met2: the command fails without the fault:
           make[1]: *** [Makefile:174: trunk-report] Error 1

Main figures (``runs/signoff.csv``): setup +0.071 ns, hold +0.051 ns, power
84.52 mW at the workload, 503,841 um2 of standard cells, wire 2,347,844
um. Static IR drop 0.060% on vccd1 (1.08 mV) and 0.051% on vssd1. Clock
pins at typical 118 ps in sign-off's ``clocks``. Line coverage 99.73%,
branch coverage 98.14%, mutants 96.7% caught (29 of 30) and control
mutants 95.0% (19 of 20); mutant 92 survives as before.

4 Own checks
============

==================  ===========  ================================================
Check               Result       Figure
==================  ===========  ================================================
floorplan check     PASS         FLOORPLAN PASS on final.odb
clock report        PASS         slow 2.734 to 3.046 ns, skew 0.312 ns, net
                                 transition 0.361 ns; typical 0.182 ns skew,
                                 94 ps at the clock pins; fast 0.123 ns skew
trunk report        FAIL         9,943 um on met1 and met2 in 4,669 pieces
scan shift          PASS         10 passed, 0 failed
reset X check       PASS         28 passed, 0 failed
==================  ===========  ================================================

5 Not met or not run
====================

- Trunk layers: 9,942.8 um of the 772 trunk nets lie on met1 (4,577.0 um)
  and met2 (5,365.8 um) in 4,669 pieces, against 43,735 um on met3 and
  met4 at 0.6 um; 2,179 pin via stacks are exempt (0.14 um). The pieces
  are the detailed router's pin access at the trunk's inverter, gate and
  tap pins. The trunk wired by script (run 010) passed this report but
  is not in the flow; with the ECO no longer routing, the obstacle that
  stopped it in run 010 is gone, and it is the next approach. The faults
  check stays open with it.
- ``--release`` was not run, since the verdict is not SIGNOFF PASS.
- Timing into and out of the SRAMs remains an estimate (plan section 9).
- The picture ``runs/figures/routed.png`` is this run's
  ``reports/13_final.png`` scaled to 640 pixels wide with ImageMagick's
  ``convert -resize 640x``.
