.. ---------------------------------------------------------------------------
.. 016_release_1_3.rst  --  release 1.3 run, trunk wired by script
.. ---------------------------------------------------------------------------

====================================================
Run 016: release 1.3, trunk wired by script
====================================================

Run 016 is the run from which version 1.3 is released, in place of 1.2
(run 013). Its change against run 015 is the fix of the trunk's own
geometry at 7f868e7 (run 015, section 6). The verdict of the release,
from the second sign-off run on the same build (section 4):

.. code-block:: text

   SIGNOFF PASS katowice_cal: 32 passed; not applicable: frozen, levels

1 What was run
==============

The build folder of run 015's clone was kept, and ``make signoff
SIGNOFF_ARGS=--record`` ran in that clone at 7f868e7. The stages up to
9_cts kept their stamps, since their inputs had not changed (they are
run 015's, from an empty build at 4c78cbc), and 9_trunk and everything
after it ran anew at 7f868e7. The build was therefore not one run from
an empty folder: the flow's stages before the trunk come from the same
scripts run once before on the same machine at the same thread counts.

===================================  ==========================================
Step                                 Where and how
===================================  ==========================================
flow, synthesis to 9_cts             run 015, clean clone at 4c78cbc, empty
                                     build
9_trunk to GDS, hand-off, sign-off   same clone at 7f868e7, same build; first
                                     sign-off gave SIGNOFF FAIL for
                                     bookkeeping only (section 4)
views, figures, pending list         committed at 5e80d70 from that build
second sign-off and own checks       ``make signoff`` at 5e80d70 in the main
                                     checkout, on the same build folder
===================================  ==========================================

Stage times, in seconds (9_trunk onward from this run):

============  ========  ============  ========
Stage         Seconds   Stage         Seconds
============  ========  ============  ========
1_synth       30        9_cts         233
2_floorplan   4         9_trunk       137
6_gplace      658       10_grt        385
7_dplace      17        11_drt        2,946
8_stitch      46        12_eco        496
13_final      101       handoff       352
sign-off      1,486     second run    1,391
============  ========  ============  ========

2 Routed design and ECO
=======================

9_trunk wired the 772 trunk nets with 32,999.6 um of met3 and 27,161.9 um
of met4, 2,216 stacks and 3,096 vias from met3 to met4, with no trunk net
over the antenna ratio. 11_drt:

.. code-block:: text

   flow: with the diodes: setup -0.141 ns, hold 0.073 ns, 60 slew and 5 capacitance misses
   flow: after repair: setup 0.000 ns, hold 0.073 ns, 0 slew and 0 capacitance misses
   flow: detailed route: 0 violations
   flow: antenna round 1: 55 nets before, 0 routing violations after
   flow: antenna round 2: 2 nets before, 0 routing violations after

The ECO ran one round, for the same SRAM address pin as in run 015, with
the trunk held through its routes:

.. code-block:: text

   flow:   2.2 min  before: ss_100C_1v60 setup 0.044 tns 0.0 hold 0.202, ff_n40C_1v95 setup 2.294 tns 0.0 hold 0.078 (ns)
   flow: buffered u_chan_i.u_acc_lo.u_sram/addr0[0] at (1159.17, 1494.2)
   flow:   3.6 min  10 nets to route again
   flow:   8.2 min  round 1, extracted: ss_100C_1v60 setup 0.047 tns 0.0 hold 0.202, ff_n40C_1v95 setup 2.294 tns 0.0 hold 0.078 (ns), 0 slew and 0 capacitance pins over the limit

3 Trunk, clocks and cells
=========================

The trunk report on the final database:

========================================  ==============  ==============
Figure                                    run 013         run 016
========================================  ==============  ==============
trunk on met3 at 0.6 um                   23,198.2 um     32,999.6 um
trunk on met4 at 0.6 um                   20,536.9 um     27,161.9 um
trunk on met1 and met2                    9,942.8 um      0
pieces off the rule                       4,669           0
pin via stacks, exempt                    2,179           2,215
wire exempt inside stacks                 0.14 um         0
other nets' shapes within 0.6 um          0               0
result                                    TRUNK FAIL      TRUNK PASS
========================================  ==============  ==============

Run 013's column is from run 014's rebuild of its flow, whose layer
figures equal run 013's. The stacks are one fewer than the 2,216 pins,
since the ``clk`` port is on met3.

The own clock report gave CLOCK PASS at all three corners: 2.869 to
3.248 ns at ss (skew 0.379 ns, worst net transition 0.448 ns at
``clock_trunk_root/A``), skew 0.210 ns and 93 ps at the clock pins at
typical, and skew 0.144 ns at ff. Clock stage delays at the slow corner
(``scripts/clock_stages.tcl``, final database and the ECO's extraction):

=================  ======  ===============  ===============
Part               Stages  run 013 flow     run 016
=================  ======  ===============  ===============
port to root       2       0.933            1.042
H-tree             2       0.625 to 0.696   0.640 to 0.734
node and leaf      2       0.476 to 0.716   0.472 to 0.741
clock gate         1       0.342 to 0.414   0.345 to 0.424
tap                1       0.224 to 0.325   0.225 to 0.327
tap pad            0 to 1  0.207 to 0.257   0.207 to 0.258
every clock pin    8       2.728 to 3.039   2.865 to 3.238
=================  ======  ===============  ===============

The final cells by function (``make cell-census``), fill and decap (189,686
cells) apart:

===============================  ========  ============
Class                            Cells     Area (um2)
===============================  ========  ============
logic as placed                  60,114    447,349.0
clk trunk                        809       20,734.9
clk gate clones                  664       14,954.3
clk gate enable buffers          252       1,891.8
pclk tree                        9         225.2
reset tree buffers               172       3,395.8
hold buffers                     79        790.8
setup repair                     8         57.6
design repair                    393       5,728.0
ECO buffers                      1         7.5
scan port buffers                9         70.1
antenna diodes                   3,172     7,937.6
tie cells                        66        247.7
standard cells in all            65,748    503,390.4
SRAM macros                      6         1,331,927.1
well taps                        33,438    41,837.6
===============================  ========  ============

The stage reports count 60,271 standard cells after detailed placement.
Of the placed cells 91 are gone, 687 have a new master, and 5,884 are
buffers that 6_gplace's repair named as design repair, which count as
placed. The 5,568 cells added since placement are the antenna diodes
(3,172), the clock tree (1,734), design and setup repair (401), the reset
trees (172), hold buffers (79), scan port buffers (9) and one ECO buffer.
The 57,571 placed cells of the size estimate (plan section 10) are run
002's count; the difference to this flow's 60,271 was not traced.

4 Sign-off
==========

The first sign-off, in the clone, gave:

.. code-block:: text

   SIGNOFF FAIL katowice_cal (not signed off): 29 passed; failed: rebuilt,
   faults; not applicable: frozen, levels, record

Rebuilt compared release 1.2's views, and faults found nothing left under
its pending row. Routing, LVS and DRC passed, where run 015 had failed on
the trunk's geometry. With the views, figures and pending list committed
(only ``planned_size`` stays pending), the second run in the main
checkout on the same build gave the verdict above, record included (18 of
18 items equal to those committed).

Main figures (``runs/signoff.csv``): setup +0.047 ns, hold +0.078 ns, power
84.89 mW at the workload, 503,390 um2 of standard cells, wire 2,356,500
um. Static IR drop 0.060% on vccd1 (1.08 mV) and 0.051% on vssd1. Clock
pins at typical 114 ps in sign-off's ``clocks``. Line coverage 99.73%,
branch coverage 98.14%, mutants 96.7% caught (29 of 30) and control
mutants 95.0% (19 of 20); mutant 92 survives as before. The faults check
passed all its items, the trunk faults ``trunk_on_met2`` and
``trunk_near_signal`` included.

5 Own checks
============

==================  ===========  ================================================
Check               Result       Figure
==================  ===========  ================================================
floorplan check     PASS         FLOORPLAN PASS on final.odb
clock report        PASS         slow 2.869 to 3.248 ns, skew 0.379 ns, net
                                 transition 0.448 ns; typical 0.210 ns skew,
                                 93 ps at the clock pins; fast 0.144 ns skew
trunk report        PASS         all trunk on met3 and met4 at 0.6 um, no other
                                 net's shape within 0.6 um
cell census         DONE         every cell in one class (section 3)
scan shift          PASS         10 passed, 0 failed
reset X check       PASS         28 passed, 0 failed
==================  ===========  ================================================

6 Not met or not run
====================

- The build is not one ``make signoff`` from an empty folder: the stages
  to 9_cts are run 015's, from an empty folder at 4c78cbc, since their
  scripts did not change. Run 017 then built b456fc5 once from an empty
  folder and got every database and report of this run again, byte for
  byte (``017_clean_rebuild.rst``).
- ``signoff run signoff/katowice_cal.toml --release`` ran after the
  verdict in the main checkout on the same build and gave ``SIGNOFF PASS
  katowice_cal: 32 passed; not applicable: frozen, levels``.
- Timing into and out of the SRAMs remains an estimate (plan section 9).
- The picture ``runs/figures/routed.png`` is this run's
  ``reports/13_final.png`` scaled to 640 pixels wide with ImageMagick's
  ``convert -resize 640x``.
