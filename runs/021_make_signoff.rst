.. ---------------------------------------------------------------------------
.. 021_make_signoff.rst  --  make signoff from a clean checkout of 8262e90
.. ---------------------------------------------------------------------------

==================================================
Run 021: make signoff from a clean checkout
==================================================

Run 021 is one ``make signoff`` on a fresh clone of 8262e90, with
``build/`` linked to an empty folder, on 15 cores at the Makefile's thread
counts (FLOW_THREADS = 4, ROUTE_THREADS = 8). It rebuilt release 1.3.1
from synthesis to GDS, ran the hand-off, the ``signoff`` command and the
own checks on it, then built the version 1.4 ECO on release 1.3.1's final
database and checked that. Release 1.3.1 passes. Version 1.4 fails, so
the design is not signed off:

.. code-block:: text

   SIGNOFF PASS katowice_cal: 31 passed; not applicable: lock, frozen, levels
   SIGNOFF FAIL katowice_cal_1_4 (not signed off): 26 passed; failed: routing, drc,
   electrical, rebuilt, faults, record; open: goals; not applicable: levels

``make signoff`` ended with "17 passed, 1 failed" (the ECO's sign-off)
after 5 h 37 min of wall clock. Other runs shared the cores for most of
it: the ECO built on a second copy of the release's databases (section
3), the ``--release`` run of section 1 and a CI run.

1 Release 1.3.1
===============

Stage times, in seconds:

============  ========  ============  ========
Stage         Seconds   Stage         Seconds
============  ========  ============  ========
1_synth       41        9_cts         273
2_floorplan   7         9_trunk       348
6_gplace      812       10_grt        453
7_dplace      17        11_drt        3,801
8_stitch      44        12_eco        830
13_final      129       hand-off      445
sign-off      2,044
============  ========  ============  ========

The other stages (3_taps, 4_pdn, 5_scan) took 2 to 8 s each. The build
ended 1 h 53 min after the start. The synthesized netlist, the databases
of 6_gplace to 12_eco and the final database, netlist and DEF are equal
byte for byte to run 020's, so every figure of run 020 stands for this
build. The ECO round repaired one SRAM input, as in run 020:

.. code-block:: text

   flow:  13.8 min  round 1, extracted: ss_100C_1v60 setup 0.013 tns 0.0 hold 0.068,
                    ff_n40C_1v95 setup 2.336 tns 0.0 hold 0.018 (ns), 0 slew and
                    0 capacitance pins over the limit

The hand-off read every view back, and the committed views in ``views/``
were found again (``rebuilt``, 4 of 4). The clone stood where the locked
limits could not be found, so ``lock`` compared nothing and is listed as
not applicable. ``signoff run signoff/katowice_cal.toml --release`` on the
same build, with its own output folder and the locked limits within reach,
compared them and gave the full verdict:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   ...
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS katowice_cal: 32 passed; not applicable: frozen, levels

Main figures (the figures line of both runs): setup +0.013 ns at ss,
hold +0.017 ns at ff, 85.025 mW, 502,770 um2 of standard cells,
2,354,530 um of wire, 28,042 timed endpoints. The own checks on the final
database:

==================  ===========  ================================================
Check               Result       Figure
==================  ===========  ================================================
floorplan check     PASS         clk chain length spread 1 (at most 7)
clock report        PASS         ``clk`` 2.896 to 3.286 ns at ss, skew 0.390 ns,
                                 transition 0.401 ns; ``pclk`` 1.042 to 1.091
                                 ns, skew 0.049 ns, transition 0.415 ns
trunk report        PASS         ``clk`` 31,212.2 um met3 and 27,499.2 um
                                 met4, ``pclk`` 502.4 um met3 and 582.1 um
                                 met4, all at 0.6 um, no shape of another net
                                 in the band
cell census         DONE         5,460 cells added after placement, fill apart
scan shift          PASS         10 passed, 0 failed
reset X check       PASS         28 passed, 0 failed
reset pulse check   PASS         2.0 ns stated, 0.668 ns needed
==================  ===========  ================================================

2 Version 1.4
=============

The ECO's stages ran from the release's final database, in seconds:

==============  ========  ==============  ========
Stage           Seconds   Stage           Seconds
==============  ========  ==============  ========
clip_synth      1         15_clip_eco     2,318
14_clip         3,780     15_clip_eco_2   2,290
16_clip_final   119       hand-off        399
==============  ========  ==============  ========

14_clip placed the 212 mapped cells and 21 buffers for far input loads,
moved no cell of the release, and routed 376 nets, 97 of them release
nets that kept their wire, to 0 violations and 0 antenna nets after two
antenna rounds (34 diodes). The chains went from 742 to 743 flops to 742
to 749. Extraction of 14_clip gave -8.873 ns of setup slack at ss and 427
slew and 60 capacitance pins over. The two repair rounds of 15_clip_eco
left:

.. code-block:: text

   flow:   5.0 min  estimated after repair: slow setup 0.020 hold 0.070,
                    fast setup 2.337 hold 0.018, shift_slow setup 0.498 hold
                    0.071, shift_fast setup 9.702 hold 0.018, 6 slew and 1
                    capacitance pins over

The sign-off of the ECO's final database:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   FAIL  rebuilt      0 of 4 items passed, 0 s
           fail views/v1_4/katowice_cal.lef: differs from
           build/katowice_cal_1_4/handoff/katowice_cal.lef
   FAIL  electrical   13 of 19 items passed, 174 s
           fail slew/func/ss_100C_1v60: 5 pins over; worst clip_eco_171/A1 2.199 ns
           (at most 1), antenna_pin_17/DIODE 2.199 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst
           load_slew14178/X 120.2 fF (at most 81.49)
   FAIL  routing      5 of 6 items passed, 445 s
           fail rules/Metal_Spacing/met3: 1 in .../routing/violations.txt:
           clock_trunk_leaf_2_northwest_2_out at 1402.885 882.640 um
   FAIL  drc          3 of 4 items passed, 1471 s
           fail rule/m3.2: 1 of 'm3.2 : min. m3 spacing : 0.3um' at (1402.88,
           882.58) in katowice_cal
   OPEN  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 2419 (at most 700)
   ERROR faults       0 of 1 items passed, 1 s
           error trunk_length_changed: the command fails without the fault:
           make[1]: *** [Makefile:194: trunk-compare] Error 1
   FAIL  record       16 of 18 items passed, 0 s
           fail excepted_endpoints: 2124, recorded as 2122 (within 0.02)
           fail exceptions: 26, recorded as 24 (within 0.02)
   SIGNOFF FAIL katowice_cal_1_4 (not signed off): 26 passed; failed: routing, drc,
   electrical, rebuilt, faults, record; open: goals; not applicable: levels

Every other check passed, ``equiv``, ``rtl``, ``frozen``, ``slack``,
``lvs``, ``antenna`` and ``ir`` among them.

Causes:

- ``rebuilt``: ``views/v1_4`` held the views of the ECO on release 1.3's
  database (run 019). Nothing had rebuilt them since release 1.3.1.
- ``routing`` and ``drc``: one met3 spacing miss on
  ``clock_trunk_leaf_2_northwest_2_out`` at (1402.885, 882.640), the notch
  that 13_final fills in the release. The ECO holds the trunk as special
  wiring and releases it from the trunk's own records, which do not hold
  the notch fill, so every notch of the release opened again.
- ``faults``: the ``trunk_length_changed`` fault starts from the ECO's
  trunk report, and ``scripts/signoff_all.sh`` wrote that report only
  after the sign-off.
- ``record``: the figures of version 1.4 in ``runs/signoff.csv`` were run
  019's, on release 1.3's database.
- ``electrical``: 5 slew pins and 1 capacitance pin over at ss, 3 slew
  pins at tt, all on ``net14178``. ``load_slew14178``, a ``clkbuf_1`` that
  the first repair round put at (1002.8, 1020.0) um, carries bit 15 of
  the Q channel's count from ``wire14164`` to ``clip_eco_171`` and its
  diode at (1108.6, 1553.1) um, a gate of the read data beside the
  bridge's held registers. It drives 120.2 fF (limit 81.49 fF) and 2.2 ns
  at ss. Both buffers are new cells, so the resizer saw the net in the
  second round, yet left it over the limit, and the stage does not fail
  on misses left after repair. The reason is not found.
- ``goals``: 2,419 nets routed again against 700, in the pending
  list (review findings 51 and 53).

The own checks on the ECO's final database all passed:

==================  ===========  ================================================
Check               Result       Figure
==================  ===========  ================================================
floorplan check     PASS         FLOORPLAN PASS
clock report        PASS         ``clk`` 2.901 to 3.298 ns at ss, skew 0.396 ns;
                                 ``pclk`` 1.042 to 1.095 ns, skew 0.053 ns
trunk report        PASS         TRUNK PASS
trunk lengths       PASS         741 trunk nets in both reports, TRUNK LENGTHS
                                 EQUAL
scan shift          PASS         10 passed, 0 failed
reset X check       PASS         28 passed, 0 failed
==================  ===========  ================================================

3 Fixes after the run
=====================

Commit 686a87b renewed ``views/v1_4`` from this ECO's hand-off, made
16_clip_final fill the trunk's notches again with 13_final's procedure
(37 notches, as in the release), and moved the ECO's trunk report ahead of
its sign-off in ``scripts/signoff_all.sh``. The views written after the
notch fill are equal to the committed ones. The figures of version 1.4 in
``runs/signoff.csv`` are renewed from the sign-off below.

``make signoff`` was not run again. Instead, 16_clip_final, the hand-off,
the ECO's trunk report and ``signoff run signoff/katowice_cal_1_4.toml
--record`` ran at 686a87b on a second build whose release databases are
run 020's and whose 14_clip and 15_clip_eco databases are equal byte for
byte to run 021's:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   FAIL  electrical   13 of 19 items passed, 250 s
           fail slew/func/ss_100C_1v60: 5 pins over; worst clip_eco_171/A1 2.199 ns
           (at most 1), antenna_pin_17/DIODE 2.199 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst
           load_slew14178/X 120.2 fF (at most 81.49)
   PASS  routing      6 of 6 items passed, 530 s
   PASS  drc          3 of 3 items passed, 1666 s
   OPEN  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 2401 (at most 700)
   PASS  faults       1 of 1 items passed, 2 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL katowice_cal_1_4 (not signed off): 30 passed; failed:
   electrical; open: goals; not applicable: levels, record

Main figures of that database: setup +0.004 ns at ss, hold +0.018 ns at
ff, 286 cells added and none removed, resized or moved, 2,401 nets routed
again (18 fewer, the trunk nets whose notches are filled again), 85.16
mW, 506,040 um2 of standard cells.

4 Not met or not run
====================

- Version 1.4 fails ``electrical`` and leaves ``goals:nets_rerouted``
  open, so the design is not signed off. The net over its limits is
  described in section 2, and its cause is not found.
- ``make signoff`` ran on 8262e90 only. The fixes of 686a87b were checked
  by the partial run of section 3, on a build equal to run 021's up to
  15_clip_eco, and not by a full run.
- In the clone, ``lock`` found no locked limits and compared nothing; the
  ``--release`` run compared them (section 1). The version 1.4 sign-off of
  run 021 started after the locked limits were put within reach of the
  clone, and its ``lock`` passed.
- Hold at ff is +0.017 ns in the release, under the flow's own 0.05 ns
  repair margin.
- Timing into and out of the SRAMs remains an estimate (plan section 9).
