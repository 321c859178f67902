.. ---------------------------------------------------------------------------
.. 022_antenna_rule.rst  --  antenna ratios in the drawn layout, ECO repair
.. ---------------------------------------------------------------------------

==========================================================
Run 022: antenna ratios in the drawn layout; ECO repair
==========================================================

Run 022 builds release 1.3.1 and version 1.4 twice on 15 cores at the
Makefile's thread counts (FLOW_THREADS = 4, ROUTE_THREADS = 8), with
``build/`` linked to a folder that was empty at the start of 022a. In
022b every stage from synthesis ran again, since the shared settings had
changed:

- 022a: release 1.3.1 from commit 03c9d28, ``make gds`` from an empty
  build folder, and the new own check ``make antenna-gds`` on its GDS;
  the version 1.4 ECO on that release's final database, to stage
  15_clip_eco round 1, to find why version 1.4 failed ``electrical``.
- 022b: the release and the ECO with the cell LEF copy (commit 7ffb840)
  and the ECO's second repair (section 3), sign-off of both and the own
  checks.

Other runs shared the cores for much of each stage, so the stage times
below are longer than a quiet machine's.

1 The antenna rule on release 1.3.1 (022a)
==========================================

``make gds`` at 03c9d28 took about 93 minutes of wall clock. ``make antenna-gds`` on its
``final.gds`` (two KLayout processes, 53 minutes) found 16 nets over the
technology LEF's limit, where sign-off's ``antenna`` check had passed:

.. code-block:: text

   layer met3 nets 5 worst 1.152 of its limit
   layer met4 nets 11 worst 1.343 of its limit
   met3    3196.1 against   2773.9  u_chan_i.u_correct.stage1_gain\[10\]/D (net net12528) | ...
   met3    3010.9 against   2773.9  u_chan_i.u_correct.stage1_gain\[14\]/D (net net12523) | ...
   met3    4515.5 against   4512.7  u_chan_i.u_accum.operand_a\[12\]/D (net net9582)
   met3    3308.6 against   2952.1  u_chan_q.u_correct.stage1_residue\[3\]/D (net net11588)
   met3    4877.6 against   4869.1  place12695/A (net net12696)
   met4    3147.6 against   3130.3  _119_/A (net net11904)
   met4    4142.4 against   3651.9  place10400/A (net net10401)
   met4    4331.6 against   3308.5  u_chan_i.u_accum.wdata_4\[49\]/D (net net8134)
   met4    7016.9 against   5225.5  u_chan_i.u_accum.operand_a\[1\]/SCD (net net13716)
   met4    5802.8 against   4869.1  place12385/A (net net12386)
   met4    5720.7 against   5047.3  u_chan_q.u_capture.port1_read_q\[0\]/SCD (net scan_in_buffered_1)
   met4    4384.4 against   4199.5  u_chan_q.u_accum.wdata_4\[7\]/D (net net14012)
   met4    4297.4 against   3304.2  u_chan_q.u_accum.wdata_4\[0\]/D (net net10252)
   met4    4523.2 against   3651.9  u_chan_q.u_accum.wdata_4\[37\]/D (net net8167)
   met4    4673.8 against   3830.1  u_chan_q.u_accum.wdata_4\[49\]/D (net net8103)
   met4    4208.4 against   3651.9  u_chan_q.u_accum.wdata_4\[36\]/D (net net8266)
   ANTENNA GDS FAIL: 16 nets over on 2 layers

(The pins of two met3 lines were named with other candidates of the same
cell, cut here.) Every one of these nets carries diodes (1 to 11) and
none touches an SRAM pin. ``check_antennas -verbose`` on ``net13716``,
which carries eleven diodes and one ``sdfxtp_1`` SCD pin, listed every
diode as a gate and gave the met4 ratio as 225.81 against 5,225.48: the
kit's cell LEF gives the diode's pin an ANTENNAGATEAREA of 0.4347 um2,
so the checker divided the met4 side area by 4.94 um2 of "gate" in place
of the pin's 0.159 um2. The drawn diode has no poly (its GDS holds no
gate), and the flow platform's own LEF of the cell has no gate area
either. A diode therefore lowered its net's ratio in the checker's eyes
by more than it raised the limit, and repair stopped short.

The SRAMs' pins were measured once from their own GDS, by a KLayout
extraction run by hand and not kept as a script: an input pin
drives 0.6 um2 of gate (the flow's copy states 0.06), and a data output
carries up to 110 um2 of its own met3 or met4 side area and 0.55 um2 of
diffusion, which check_antennas does not see. No net of the 16 reaches
an SRAM.

2 The release with the cell LEF copy (022b)
===========================================

Commit 7ffb840 gives the flow and both sign-off configurations a copy of
the cell LEF without the diode's gate area. Every stage from the floorplan
ran again (``make gds``, 108 minutes of stage time). The placement is unchanged up to
the antenna repair, which now sees the drawn ratios:

.. code-block:: text

   10_grt  found 843 antenna violations (30% margin), 324 jumpers and
           3,821 diodes in five rounds, 8 violations left on the global routes
   11_drt  antenna rounds: 56 nets, then 9, then 2, then none; no pin round
   12_eco  one SRAM input buffered; 0 antenna nets

Sign-off of the final database (``signoff run signoff/katowice_cal.toml
--record``, after ``make handoff-views``):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 342 s
   PASS  electrical   19 of 19 items passed, 446 s
   PASS  slack        48 of 48 items passed, 451 s
   PASS  routing      7 of 7 items passed, 728 s
   PASS  lvs          11 of 11 items passed, 1033 s
   PASS  drc          3 of 3 items passed, 1825 s
   SIGNOFF PASS katowice_cal: 31 passed; not applicable: frozen, levels, record

``signoff run signoff/katowice_cal.toml --release`` on the same build,
with its own output folder, compared the recorded figures (``record`` 18
of 18) and the locked limits:

.. code-block:: text

   SIGNOFF PASS katowice_cal: 32 passed; not applicable: frozen, levels

The routing check's new ``platform`` item found every layer, via and cell
of the database in the LEF copies that the configuration names. The own
checks on the final database:

==================  ===========  ================================================
Check               Result       Figure
==================  ===========  ================================================
antenna, drawn      PASS         0 nets over on every layer; worst met4 at 0.837
                                 of its limit, met3 0.699, met2 0.698, met1 0.692
                                 (``make antenna-gds``, two processes, 47 min)
floorplan check     PASS         FLOORPLAN PASS
clock report        PASS         ``clk`` 2.890 to 3.272 ns at ss, skew 0.382 ns;
                                 ``pclk`` 1.045 to 1.094 ns, skew 0.049 ns
trunk report        PASS         ``clk`` 31,212.2 um met3 and 27,499.2 um met4,
                                 ``pclk`` 502.4 and 582.1 um, all at 0.6 um
cell census         DONE         66,649 cells, 6,581 added since placement
scan shift          PASS         10 passed, 0 failed
reset X check       PASS         28 passed, 0 failed
reset pulse         PASS         0.663 ns needed, 2.0 ns stated
==================  ===========  ================================================

Main figures against release 1.3.1 as built in run 021, whose antenna
repair counted diodes as gates:

=========================  ===========  ===========
Figure                     Run 021      Run 022b
=========================  ===========  ===========
setup slack at ss, func    +0.013 ns    +0.034 ns
hold slack at ff           +0.017 ns    +0.008 ns
cells, final               65,528       66,649
standard cell area         502,770 um2  505,700 um2
power at the workload      85.03 mW     85.04 mW
wire length                2,354,530 um 2,354,912 um
=========================  ===========  ===========

The cells added are diodes (3,821 at global route), and the views'
timing models changed with them; the abstract did not change.

3 Version 1.4's repair
======================

On release 1.3.1 as built from 03c9d28 (022a), ``make eco-repair`` ran
14_clip and round 1 of 15_clip_eco. Round 1's extraction of its own
result held 21 slew pins and 2 capacitance pins over at ss, the worst on
``net14164``: ``wire14164``, a ``clkbuf_1`` that the round's
``repair_design`` had added at (1001.9, 984.6) um, drives ``clip_eco_173``
beside it and ``clip_eco_171`` with its diode at (1108.6, 1553.1) um, 150
fF and 2.7 ns. The repair log shows why: ``repair_design`` ran on the
extraction with no estimate set, so each net that it made was timed with
wire load models (EST-0027), as pin load only, and the round's own
estimate after repair still counted 26 slew and 2 capacitance pins over.
Run 021's ``load_slew14178`` was the same case in round 2.

Commit 2e24f49 repairs slew and capacitance of the free nets once more,
on placement estimates, after the repair on the extraction. Round 2 ran
with it on round 1's result: the placement pass found one slew miss more,
and the extraction of round 2's saved database held 2 slew pins over
(``clip_eco_113/Y`` to ``u_chan_i.u_regs.clip_count[2]/D``, 1.12 ns at
ss) and no capacitance pin. That pin was among round 1's 21, and neither
pass of round 2 repaired it; why is not found. In the full stage, round 1
also runs the placement pass.

The ECO on run 022b's release (``make eco-build`` at 2e24f49, both
rounds with the second pass): round 1's extraction of its own result held
19 slew pins over at ss (worst 1.17 ns) and no capacitance pin, where
022a's round 1 without the pass held 21 and 2 (worst 2.7 ns). After round
2, 16_clip_final timed 6 slew pins over and one setup endpoint at
-0.002 ns. Then ``make eco-handoff-views``, the ECO's trunk report and
``signoff run signoff/katowice_cal_1_4.toml --record``:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 245 s
           fail slew/func/ss_100C_1v60: 6 pins over; worst
           u_chan_i.u_regs.clip_count[0]/D 1.173 ns (at most 1), clip_eco_117/Y 1.173 ns
           fail slew/shift/ss_100C_1v60: 6 pins over; (the same pins)
   FAIL  slack        47 of 48 items passed, 247 s
           fail setup/func/ss_100C_1v60: -0.001689 ns (at least 0),
           u_chan_q.u_update.current[0]/Q to u_chan_q.u_update.offset_next[0]/D;
           1 of 12974 endpoints miss
   PASS  frozen       4 of 4 items passed, 394 s
   PASS  drc          3 of 3 items passed, 1433 s
   OPEN  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 2061 (at most 700)
   SIGNOFF FAIL katowice_cal_1_4 (not signed off): 29 passed; failed: slack,
   electrical; open: goals; not applicable: levels, record

``clip_eco_117`` is a ``nor3_4``, the largest ``nor3``, and its net to
``clip_count[0]`` holds 57 fF at ss; the repair on the extraction left it,
and the placement pass estimated it under the limit. The setup miss is on
a path of the release (+0.034 ns there) whose cells the ECO may not
resize; its cause is not traced. Both items and the new figure of
``nets_rerouted`` are in the pending list as misses.

Own checks on the ECO's final database:

==================  ===========  ================================================
Check               Result       Figure
==================  ===========  ================================================
antenna, drawn      PASS         0 nets over; worst met4 at 0.977 of its limit,
                                 met3 0.915, met2 0.876 (four processes, 25 min)
floorplan check     PASS         FLOORPLAN PASS
clock report        PASS         ``clk`` 2.903 to 3.297 ns at ss, skew 0.394 ns;
                                 ``pclk`` 1.049 to 1.103 ns, skew 0.054 ns
trunk report        PASS         TRUNK PASS
trunk lengths       PASS         TRUNK LENGTHS EQUAL
scan shift          PASS         10 passed, 0 failed
reset X check       PASS         28 passed, 0 failed
==================  ===========  ================================================

Main figures: setup -0.0017 ns at ss, hold +0.008 ns at ff, 66,969 cells
(320 more than the release), 508,861 um2 of standard cells, 85.17 mW,
2,061 nets routed again.

4 Not met or not run
====================

- Version 1.4 is not signed off: ``electrical`` (6 slew pins, worst
  1.173 ns) and ``slack`` (-0.0017 ns at ss) fail, and
  ``goals:nets_rerouted`` (2,061 against 700) stays open; all three are
  in the pending list.
- ``make signoff`` did not run end to end: the release was built with
  ``make gds`` and then checked step by step as ``scripts/signoff_all.sh``
  does.
- Hold at ff is +0.008 ns, under the flow's own repair margin of 0.05 ns.
- The SRAMs' data outputs hold up to 110 um2 of their own met3 or met4
  side area, which sign-off's antenna check does not see. ``make
  antenna-gds`` judges it and passed.
- ``make antenna-gds`` names pins by geometry: of the 16 nets of 022a,
  two lines listed other input pins of the same cell beside the right one.
