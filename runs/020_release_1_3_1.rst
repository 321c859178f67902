.. ---------------------------------------------------------------------------
.. 020_release_1_3_1.rst  --  release 1.3.1, reset mend and pclk trunk
.. ---------------------------------------------------------------------------

=================================================
Run 020: release 1.3.1, reset mend and pclk trunk
=================================================

Run 020 lays out the block once with two changes to release 1.3: the
``pclk`` side of the APB bridge takes its view of ``rst_n`` from the
``clk`` synchronizer, and the ``pclk`` trunk is wired under the trunk rule
like ``clk``'s. It was built from an empty build folder. The verdict:

.. code-block:: text

   SIGNOFF PASS katowice_cal: 32 passed; not applicable: frozen, levels

1 Reset mend
============

``rst_n`` was synchronized twice, into ``clk`` by ``u_reset_clk`` and
into ``pclk`` by the bridge's ``u_sample_reset_pclk``, and the two copies
met in the request and acknowledge handshake. A short pulse that only the
``clk`` synchronizer saw reset the sample side with the request
synchronizer and its edge register at 1, while the ``pclk`` side neither
refused the access in flight nor dropped its request. The sample side
never saw the request level fall, so the access was never taken, and
every later access waited behind it until ``presetn``.

The bridge has no ``rst_n`` port now. Its ``pclk`` synchronizer takes
``rst_sync_n``, the output of the ``clk`` synchronizer, so a pulse either
resets both sides or neither. The bridge testbench drives ``rst_n`` into
its own ``clk`` synchronizer only and puts a 2 ns pulse into a SCRATCH
write at 20 phases for each of its five clock ratios, with a reply limit
of 32 ``pclk`` cycles:

=============================================  =================  ===============
Bridge                                         Hung accesses      Verdict
=============================================  =================  ===============
6813935, its own ``rst_n`` input held high     47 of 100          FAIL, 811 errors
a2e3176                                        0 of 100           PASS, 6,108 checks
=============================================  =================  ===============

The earlier bridge also answered writes that the reset cut without
``pslverr`` and performed some of them after the reset. The testbench
found one more case, on both bridges: a write that the sample side
performed less than one ``pclk`` cycle before the pulse ends with
``pslverr``, because the reset clears the acknowledge before the APB side
samples it (6 of the 100 pulses). Interface section 5 now states that
window (review finding 56).

``rst_n`` is specified low for at least 2.0 ns (integration notes,
section 5). The new reset pulse check (``make reset-pulse``) compares that
with the Liberty pulse width of the synchronizer's reset pins at their
transition, times the late cell derate at ss (1.113), plus the pulse's
shrink from the pin, and checks ``rst_sync_n``'s shortest low time, one
``clk`` period, at the ``pclk`` synchronizer's pins. A fault that states
0.3 ns must make it fail.

2 pclk trunk
============

The ``pclk`` tree was built by the tree builder with no rule, its port was
a single-width met2 pin, and the trunk and clock reports measured ``clk``
alone. ``pclk`` now enters on met3 at the north edge, and its nets down to
the last buffer level are part of ``clock_trunk::nets``, so they are wired
by script, held and released with ``clk``'s, and both reports measure
every clock.

On the first wiring the tree builder's root stood in the macro gap, 536
um of met3 and met4 from the pin, and the port net failed the antenna
side-area rule on met4 (595 against 400), since a port has no diffusion.
The root buffer now moves to the pin after the tree is built, as ``clk``'s
feed inverter stands at its own, and 9_trunk passed the antenna check.

3 Route and ECO
===============

The flow ran from an empty build folder, at thread counts FLOW_THREADS =
4 and ROUTE_THREADS = 8, in three steps on the same build, each at a
commit whose inputs to the earlier stages were unchanged:

===========================  =========  ====================================
Stages                       Commit     Note
===========================  =========  ====================================
1_synth to 9_cts             a2e3176    from an empty folder
9_trunk to 11_drt            2b53982    trunk 3 um clear of every macro
12_eco                       6a914b5    ECO round for SRAM inputs alone
13_final                     9853d48    same-net trunk notches filled
13_final                     a53faee    decap cells beside and2_0 removed
===========================  =========  ====================================

Stage times, in seconds (the last run of each):

============  ========  ============  ========
Stage         Seconds   Stage         Seconds
============  ========  ============  ========
1_synth       34        9_cts         238
2_floorplan   5         9_trunk       249
6_gplace      948       10_grt        284
7_dplace      17        11_drt        3,000
8_stitch      40        12_eco        735
13_final      101
============  ========  ============  ========

9_trunk wired 741 trunk nets, 739 of ``clk`` and 2 of ``pclk``, with
31,714.5 um of met3 and 28,081.3 um of met4, 2,132 stacks and 2,985 vias
from met3 to met4, and no trunk net over the antenna ratio. The ``pclk``
trunk is 502.4 um of met3 and 582.1 um of met4.

Two faults of the first route were mended before the route that stands:

- The ``clk`` feed ran on met4 0.9 um from the Q capture SRAM's east edge
  and turned east on met3 beside its ``csb1`` pin. 11_drt ended with 3
  markers there after two antenna rounds, and rerouting the pin's net in
  the ECO gave 10 to 11. The trunk router now keeps 3 um from every macro
  edge, and 11_drt then ended with 0 violations and 0 antenna nets.
- The ECO round's detailed route stopped with DRT-1231 (no access point)
  on ``u_chan_q.u_accum.addr_3[5]/RESET_B``, a pin of a net that repair
  did not touch. The route now frees the nets of the pins that the router
  names and runs again, and did so once in each later round.

On the routed database the only miss was ``u_chan_i.u_acc_lo.u_sram``
``addr0[2]`` at 0.27 ns against the 0.25 ns SRAM pin limit. A full ECO
round (repair_design, setup and hold repair to the 0.05 ns margin) and a
round that made the pin's driver a buf_8 each left 9 to 12 shorts near the
I row's north-west corner that no reroute cleared. The round that stands
only buffers the pin beside the macro (12_eco log and report):

.. code-block:: text

   flow: buffered u_chan_i.u_acc_lo.u_sram/addr0[2] at (1078.46, 1353.65)
   flow:   2.8 min  1 SRAM inputs buffered, no other repair
   flow:   2.9 min  2 nets to route again
   flow:  10.4 min  detailed route: 0 violations

==============  ===============  ==========  ===========
Corner          Check            11_drt      12_eco
==============  ===============  ==========  ===========
ss_100C_1v60    setup WNS (ns)   +0.013      +0.013
ff_n40C_1v95    hold WNS (ns)    +0.018      +0.018
                slew pins over   1           0
==============  ===============  ==========  ===========

Hold at ff stays under the flow's 0.05 ns repair margin, because that
round repairs nothing else. The final database holds 65,528 cells (60,164
after placement), 502,770 um2 of standard cells.

The first sign-off run on this database (stopped after its ``routing``
check had failed, before ``drc`` and ``faults`` ended) found one met3
spacing miss on ``clock_trunk_leaf_2_northwest_2_out`` at (1402.885,
882.640): two via pads of the net one column apart with 0.09 um of met3
between them. 13_final now fills every gap under the layer's spacing
between two met3 or met4 pieces of one trunk net with metal of the net,
37 on this database, and the trunk report passes on the result. Every
other check of that run passed up to then (``equiv``, ``rtl``, ``lvs``,
timing, ``electrical``, ``crossings`` and the rest).

4 Sign-off
==========

Sign-off ran three times on this build. ``make handoff-views`` wrote the
views from each final database first.

==========  ============================  ===================================
13_final    Run                           Verdict
==========  ============================  ===================================
9853d48     ``--record``                  FAIL, drc (3 npc.2 markers)
a53faee     ``--record``                  FAIL, drc: only the pending row
                                          for npc.2, under which nothing
                                          failed any more
a53faee     ``--release``, row removed    the verdict above
==========  ============================  ===================================

The first run's only failure:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1433 s
           fail rule/npc.2: 3 of 'npc.2 : min. npc spacing, should be manually
           merged if less than : 0.27um' at (1509.80, 1010.32) in katowice_cal,
           (1577.42, 1018.80) in katowice_cal, (1784.42, 899.12) in katowice_cal

Each marker lies where a decap_12, placed with the fill before detailed
routing, abuts an and2_0 on its left. Placement pads and2_0 on the left,
but the fill keeps no padding. 13_final now removes such decap cells (8
on this database), and the second run's DRC found nothing. Its figures
line equals the first run's, and the views did not change.

Main figures (``runs/signoff.csv``): setup +0.013 ns at ss (func), +1.229
ns in shift, hold +0.017 ns at ff, power 85.03 mW at the workload,
502,770 um2 of standard cells, 2,354,530 um of wire, utilization 48.25%.
Static IR drop 0.060% on vccd1 (1.08 mV) and 0.051% on vssd1. Clock pins
at typical 108 ps in ``clocks``, port skew 0.159 ns (``clk``) and 0.023
ns (``pclk``). Line coverage 99.73%, branch coverage 98.14%, mutants
96.7% (29 of 30) and control mutants 95.0% (19 of 20); the survivors are
the bridge's hold flag mutant and the Farrow mutant 92, each proved to
change no port. ``crossings`` passed with the new reset crossing, and
``faults`` passed all 7 items, ``pclk_trunk_on_met2`` and
``short_reset_pulse`` among them.

5 Own checks
============

Every own check ran on the final database, after the notch fill:

==================  ===========  ================================================
Check               Result       Figure
==================  ===========  ================================================
floorplan check     PASS         FLOORPLAN PASS, ``pclk`` on met3 at the north
                                 edge
clock report        PASS         ``clk`` 2.896 to 3.286 ns at ss, skew 0.390 ns
                                 (0.219 ns typical, 0.148 ns fast), net
                                 transition 0.401 ns; ``pclk`` 1.042 to 1.091
                                 ns, skew 0.049 ns, transition 0.415 ns
trunk report        PASS         741 nets; ``clk`` 31,212.2 um met3 and
                                 27,499.2 um met4, ``pclk`` 502.4 um and 582.1
                                 um, all at 0.6 um, none off the rule, no other
                                 net's shape within 0.6 um
reset pulse check   PASS         2.0 ns stated, 0.668 ns needed at the ``clk``
                                 synchronizer; 1.536 ns of the 13.333 ns at the
                                 ``pclk`` synchronizer
cell census         DONE         65,528 cells, 60,164 after placement
scan shift          PASS         10 passed, 0 failed
reset X check       PASS         28 passed, 0 failed
==================  ===========  ================================================

6 Not met or not run
====================

- The build is not one ``make signoff`` from an empty folder: its stages
  ran from an empty folder in steps at five commits (section 3), each
  changing only stages after the ones kept. ``make signoff`` itself was
  not run, and neither was the version 1.4 ECO on this database.
- The own checks ran on the final database of a53faee and gave the
  figures of section 5 again.
- Hold at ff is +0.017 ns, under the flow's 0.05 ns repair margin, since
  the ECO round that stands repairs only the SRAM input.
- Timing into and out of the SRAMs remains an estimate (plan section 9).
- The picture ``runs/figures/routed.png`` is this run's
  ``reports/13_final.png`` scaled to 640 pixels wide with ImageMagick's
  ``convert -resize 640x``.
