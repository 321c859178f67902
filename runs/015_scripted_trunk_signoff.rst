.. ---------------------------------------------------------------------------
.. 015_release_1_3.rst  --  release 1.3 run, trunk wired by script
.. ---------------------------------------------------------------------------

====================================================
Run 015: scripted trunk through sign-off
====================================================

Run 015 is the first run of the scripted trunk through GDS, the hand-off
and sign-off, made to release version 1.3. It ran ``make signoff
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder, on 15
cores with the flow at 4 threads and routing at 8. Its sign-off gave

.. code-block:: text

   SIGNOFF FAIL katowice_cal (not signed off): 26 passed; failed: routing,
   drc, lvs, rebuilt, faults; not applicable: frozen, levels, record

Routing, DRC and LVS failed on the trunk's own geometry (section 4). The
own trunk report passed, and so did every other check that judges the
design: timing, electrical, clocks, antennas, IR drop, power and the
rest. Rebuilt and faults failed on bookkeeping only. The block is not
released from this run, and release 1.2 (run 013) stands.

1 What was run
==============

The flow ran at 4c78cbc up to 11_drt. Its ECO ran two rounds on one SRAM
address pin and began a third without mending it (section 2), so the run
was stopped there, the ECO was changed at d5a9805, and the same command
ran again in the same clone on the same build. Every stage up to 11_drt
kept its stamp, since none of its inputs had changed, and 12_eco and
everything after it ran anew. No stage ran from a database that an
earlier flow version had made.

Stage times of the build, in seconds:

============  ========  ============  ========
Stage         Seconds   Stage         Seconds
============  ========  ============  ========
1_synth       30        9_cts         233
2_floorplan   4         9_trunk       118
6_gplace      658       10_grt        306
7_dplace      17        11_drt        3,032
8_stitch      46        12_eco        616
13_final      119       handoff       440
sign-off      1,812
============  ========  ============  ========

2 Routed design and ECO
=======================

9_trunk gave the same wiring as run 014 (32,839.6 um of met3 and
27,325.1 um of met4, 2,216 stacks, 3,096 vias from met3 to met4, no trunk
net over the antenna ratio). 11_drt, with the trunk's bare via pads now
held at the rule's spacing:

.. code-block:: text

   flow: with the diodes: setup -0.141 ns, hold 0.072 ns, 60 slew and 5 capacitance misses
   flow: 1 buffers at SRAM address and mask pins made buf_4
   flow: after repair: setup 0.007 ns, hold 0.072 ns, 0 slew and 0 capacitance misses
   flow: detailed route: 0 violations
   flow: antenna round 1: 58 nets before, 0 routing violations after
   flow: antenna round 2: 5 nets before, 0 routing violations after

No pin needed a diode of its own. On 11_drt's extraction the only miss
was ``u_chan_i.u_acc_lo.u_sram/addr0[0]`` at 0.31 ns against the 0.25 ns
bound, behind a ``buf_4`` that also drives a scan pin and a ``buf_6`` and
stood 85 um off in the macro gap. The first run's ECO buffered that
driver halfway in each of two rounds and the pin stayed at 0.31 ns. The
ECO now gives such an SRAM input a ``buf_4`` of its own just outside the
macro's nearest edge. The second run's ECO:

.. code-block:: text

   flow:   2.7 min  before: ss_100C_1v60 setup 0.037 tns 0.0 hold 0.208, ff_n40C_1v95 setup 2.298 tns 0.0 hold 0.079 (ns)
   flow: buffered u_chan_i.u_acc_lo.u_sram/addr0[0] at (1159.17, 1494.2)
   flow:   4.6 min  6 nets to route again
   flow:  10.2 min  round 1, extracted: ss_100C_1v60 setup 0.045 tns 0.0 hold 0.208, ff_n40C_1v95 setup 2.298 tns 0.0 hold 0.079 (ns), 0 slew and 0 capacitance pins over the limit

The round held the trunk through its routes, as in run 014's test.

The worst setup endpoints of run 013's flow on its 11_drt extraction
(run 014's rebuild), timed the same way on run 015's 11_drt extraction
(``scripts/path_compare.tcl``, slow corner, ns; 013 is run 013's flow,
015 this run):

=====================================  ======  ======  =======  ======  ======  ======  =======  ======
Endpoint                               slack   launch  capture  skew    slack   launch  capture  skew  
                                       013     013     013      013     015     015     015      015   
=====================================  ======  ======  =======  ======  ======  ======  =======  ======
u_chan_q.u_accum.wdata_4[63]/D         0.071   2.949   2.483    -0.466  0.433   3.121   2.601    -0.520
u_chan_q.u_accum.wdata_4[59]/D         0.120   2.949   2.483    -0.466  0.493   3.121   2.600    -0.521
u_chan_q.u_accum.wdata_4[56]/D         0.143   2.949   2.475    -0.474  0.450   3.121   2.595    -0.526
u_chan_q.u_update.offset_next[18]/D    0.283   2.955   2.421    -0.534  0.217   3.170   2.563    -0.607
u_chan_q.u_update.cubic_next[18]/D     0.288   2.955   2.427    -0.528  0.228   3.170   2.569    -0.601
u_chan_i.u_update.step[4]/D            0.310   2.981   2.587    -0.394  0.380   3.142   2.745    -0.397
=====================================  ======  ======  =======  ======  ======  ======  =======  ======

On extraction the scripted trunk adds about 0.12 to 0.21 ns to every
latency, since it is 6.5 mm longer, and up to 0.07 ns of launch-late
skew on these paths. Repair saw it through the trunk's loads, and the
worst setup slack on 11_drt's extraction was +0.037 ns against +0.071 ns
for run 013.

3 Trunk, clocks and cells
=========================

The trunk report on the final database:

========================================  ==============  ==============
Figure                                    run 013         run 015
========================================  ==============  ==============
trunk on met3 at 0.6 um                   23,198.2 um     32,839.6 um
trunk on met4 at 0.6 um                   20,536.9 um     27,325.1 um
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

Clock stage delays at the slow corner on the final database and the ECO's
extraction (``scripts/clock_stages.tcl``), against run 013's flow:

=================  ======  ===============  ===============
Part               Stages  run 013 flow     run 015
=================  ======  ===============  ===============
port to root       2       0.933            1.039
H-tree             2       0.625 to 0.696   0.637 to 0.736
node and leaf      2       0.476 to 0.716   0.473 to 0.733
clock gate         1       0.342 to 0.414   0.345 to 0.423
tap                1       0.224 to 0.325   0.225 to 0.327
tap pad            0 to 1  0.207 to 0.257   0.207 to 0.258
every clock pin    8       2.728 to 3.039   2.858 to 3.242
=================  ======  ===============  ===============

The own clock report on the final database gave CLOCK PASS at all three
corners: 2.862 to 3.245 ns at ss (skew 0.383 ns, worst net transition
0.448 ns at ``clock_trunk_root/A``), skew 0.214 ns and 92 ps at the clock
pins at typical, and skew 0.150 ns at ff.

The final cells by function (``make cell-census``), fill and decap (189,672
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
antenna diodes                   3,186     7,972.6
tie cells                        66        247.7
standard cells in all            65,762    503,425.3
SRAM macros                      6         1,331,927.1
well taps                        33,438    41,837.6
===============================  ========  ============

The stage reports count 60,271 standard cells after detailed placement
and 65,762 in the final database. Of the placed cells 91 are gone, 686
have a new master, and 5,884 are buffers that 6_gplace's repair named as
design repair, which count as placed. The 5,582 cells added since
placement are the antenna diodes (3,186), the clock tree (1,734), design
and setup repair (401), the reset trees (172), hold buffers (79), scan
port buffers (9) and one ECO buffer. The 57,571 placed cells of the size
estimate (plan section 10) are run 002's count; the difference to this
flow's 60,271 was not traced.

4 Sign-off
==========

Routing, DRC and LVS (``signoff/katowice_cal`` routing and DRC reports):

=====================================  =====  =================================
Fault                                  Count  Cause
=====================================  =====  =================================
met1 shorts (routing), 4 LVS shorts    93     the output stack of a clkinv_16
                                              (feed, root, H-tree, node and
                                              leaf inverters) put its met1 pad
                                              on the input pin's met1 strip
                                              across the cell's middle
m3.6 minimum met3 area (0.24 um2)      634    a via pad that no segment
                                              covers, where a stack or a via3
                                              leaves a row straight up
via3.2 cut spacing                     5      two via3 of one net one grid
                                              column (0.23 um) apart
m4.2 met4 spacing                      1      two met4 runs of one net three
                                              columns apart
=====================================  =====  =================================

Neither the router nor the flow's checks saw them before sign-off, since
the router does not check the held trunk's special wiring. Rebuilt compared release 1.2's views, faults found nothing left
under its pending row, and record wrote the run's figures.

Main figures of this run: setup +0.045 ns, hold +0.078 ns, power 84.88 mW
at the workload, 503,430 um2 of standard cells, wire 2,357,300 um. Clocks,
antenna, electrical and IR drop passed; coverage and mutants as in run
013 (mutant 92 survives as before).

5 Own checks
============

==================  ===========  ================================================
Check               Result       Figure
==================  ===========  ================================================
floorplan check     PASS         FLOORPLAN PASS on final.odb
clock report        PASS         slow 2.862 to 3.245 ns, skew 0.383 ns, net
                                 transition 0.448 ns; typical 0.214 ns skew,
                                 92 ps at the clock pins; fast 0.150 ns skew
trunk report        PASS         all trunk on met3 and met4 at 0.6 um, no
                                 other net's shape within 0.6 um
cell census         DONE         every cell in one class (section 3)
scan shift          PASS         10 passed, 0 failed
reset X check       PASS         28 passed, 0 failed
==================  ===========  ================================================

6 Fixes and what is not run
===========================

Commit 7f868e7 fixes the four faults in 9_trunk and the release of the
wire. A stack on an li1 pin clears the cell's other met1 by the layer's
spacing, each stack top and via3 gets a met3 square of the rule's width
in the released wire, and a net's new met4 keeps three grid columns from
its own met4 and from its own last via on the row. 9_trunk on the same
9_cts database then gave 33.0 mm of met3 and 27.2 mm of met4, no trunk
net over the antenna ratio and no via3 pair of one net closer than
0.7 um. No routed database has these fixes yet: a full run from 9_trunk
onward was then made at 7f868e7 on the same build: run 016, release 1.3.

- The release was not made, and ``--release`` was not run.
- The views, figures and pending list of release 1.2 stay committed.
- Timing into and out of the SRAMs remains an estimate (plan section 9).
- The picture ``runs/figures/run015_routed.png`` is this run's
  ``reports/13_final.png`` scaled to 640 pixels wide with ImageMagick's
  ``convert -resize 640x``.
