.. ---------------------------------------------------------------------------
.. 023_eco_misses.rst  --  version 1.4: the slew and setup misses mended
.. ---------------------------------------------------------------------------

==========================================================
Run 023: version 1.4's slew and setup misses mended
==========================================================

Run 023 builds version 1.4 again on run 022b's release 1.3.1, whose
build folder it keeps: only stage 15_clip_eco and what follows it ran,
at the Makefile's thread counts (ROUTE_THREADS = 8), on 15 cores. The
release's stages did not run again, and its sign-off of run 022b stands
for its build.

- 023a: the procedures for the two misses (``eco/clip_misses.tcl``) in a
  first form that was not committed: the slew procedure on free nets
  only, and two rounds of 15_clip_eco.
- 023b: commit 6520c6f, the slew procedure on release nets too, and four
  rounds.

1 Causes, from run 022b's database
==================================

The flow's own extraction of 022b's ``15_clip_eco.odb``, timed as the
stage times it, gave the sign-off's figures: 6 slew pins over at ss and
-0.0017 ns of setup on one endpoint.

Slew (review finding 61). The 6 pins are three nets, each a ``nor3_4``
driving one counter flop's D pin, for example:

.. code-block:: text

   clip_eco_117/Y (nor3_4) at (1158, 973) to u_chan_i.u_regs.clip_count[0]/D at (1281, 943)
   wire 0.069 pF, total 0.071 pF, slew 1.173 ns at ss (limit 1.0)

Round 2's ``repair_design`` on the extraction reported 6 slew
violations, 3 instances resized and no buffer inserted, and left the 6
pins. The resizer chooses buffers from its own wire estimate of the net,
and the placement estimate put these nets under the limit (0 pins over
after the placement pass), so it only resized the gates; ``nor3_4`` is
the largest ``nor3``.

Setup (review finding 62). The path ``u_chan_q.u_update.current[0]`` to
``offset_next[0]`` runs through release cells only. Its data arrival
grew by 0.053 ns against the release's sign-off, 0.018 ns of it in the
launch clock (the new flops' clock pins on the trunk, which the capture
side and the reconvergence credit take back) and 0.035 ns in the data
path, most of it on two release nets: ``net8060`` (``place8060``, 93.4
to 94.9 fF, +0.0085 ns) and ``net7949`` (``place7949``, 28.0 to 28.8 fF,
+0.0127 ns and a slower slew into the next gate). A comparison of the
release's and the ECO's DEF shows that neither net was routed again: the
capacitance came from ECO wires laid beside them. The resizer may not
resize a release cell, so repair_timing could not recover the path
(RSZ-0062 in round 2's log).

2 First build (023a)
====================

With the two procedures on free nets only and two rounds, round 1
buffered 9 free nets over a limit and split no release path; round 2's
extraction had 8 slew pins over, which its ``repair_design`` cleared,
and one setup endpoint at -0.0016 ns, which the split cleared:

.. code-block:: text

   u_chan_q.u_update.offset_next[0]/D  -0.0016 ns: net of u_chan_q.u_update.current[0]
     (48.3 fF), 2 loads behind clip_setup_2_014190

16_clip_final then timed setup at +0.128 ns at ss, but 4 slew pins over
on one release net at 1.0003 ns against 1.0: ``place12104`` drives
``u_chan_q._8848_``, ``u_chan_q._7063_`` and ``clip_eco_split_214188``,
a buffer that round 2 had put beside it for a diode over 100 um away.
No later round saw that net, and the resizer may not touch it. A scratch
session on 023a's database with the release-net rule of 023b buffered
that net (3 loads, each with 0.5 ns of slack or more) and left no pin
over on the extraction, as it stood before routing again.

A first try of 023b's third round stopped on an unconnected supply pin:
the buffer that took the release net's loads was marked do not touch,
and ``global_connect`` skips such cells (ODB-0383). The stage now runs
``global_connect`` once the flags are cleared.

3 Version 1.4 (023b)
====================

``make eco-build`` at 6520c6f ran 15_clip_eco's four rounds (44, 27,
11 and 3 minutes, beside a CI run) and 16_clip_final. Each round's figures on its
extraction, from ``reports/15_clip_eco.txt``:

.. code-block:: text

   round 1  14_clip: setup -8.744 ns at ss, 420 slew and 59 capacitance pins over;
            after repair 23 and 2 over, all on 9 free nets, each buffered
   round 2  setup -0.002 ns, 8 slew pins over, cleared by repair_design;
            one release path split (u_chan_q.u_update.current[0], 48.3 fF, 2 loads)
   round 3  setup +0.128 ns, 4 slew pins over on net12104 (place12104), a release
            net: its 3 loads moved behind clip_slew_3_014192
   round 4  setup +0.128 ns, no slew or capacitance pin over: nothing to mend

16_clip_final timed setup at +0.128 ns at ss and no slew or capacitance
pin over. (A round with nothing to mend writes its extraction's figures
under the report's heading "after repair, on placement estimates".)
Then ``make eco-handoff-views``, the ECO's trunk report and ``signoff run
signoff/katowice_cal_1_4.toml --record``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 259 s
   PASS  slack        48 of 48 items passed, 262 s
   PASS  frozen       4 of 4 items passed, 380 s
   PASS  routing      7 of 7 items passed, 530 s
   PASS  lvs          11 of 11 items passed, 1035 s
   PASS  drc          3 of 3 items passed, 1680 s
   OPEN  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 2112 (at most 700) [open: ...]
   figures: ... setup_slack_ns=0.12754 hold_slack_ns=0.008554 ...
   SIGNOFF OPEN katowice_cal_1_4 (not signed off): 31 passed; open: goals;
   not applicable: levels, record

Own checks on the ECO's final database:

==================  ===========  ================================================
Check               Result       Figure
==================  ===========  ================================================
antenna, drawn      PASS        0 nets over; worst met4 at 0.977 of its limit,
                                 met2 0.876, met3 0.793 (four processes)
floorplan check     PASS         FLOORPLAN PASS
clock report        PASS         ``clk`` 2.903 to 3.298 ns at ss, skew 0.395 ns;
                                 ``pclk`` 1.048 to 1.102 ns, skew 0.054 ns
trunk report        PASS         TRUNK PASS
trunk lengths       PASS         TRUNK LENGTHS EQUAL
scan shift          PASS         10 passed, 0 failed
reset X check       PASS         28 passed, 0 failed
==================  ===========  ================================================

Main figures: setup +0.128 ns at ss (sign-off), hold +0.009 ns at ff, 66,983
cells (334 more than the release), 508,961 um2 of standard cells, 85.17
mW, 2,112 nets routed again.

4 Nets routed again
===================

A comparison of the DEF of release 1.3.1's final database with the
ECO's databases of run 022b (every net's connections and route, as
text) gives where the release nets that the ECO routes again come from:

=====================================  =========  ===============  ==========
Database of run 022b                   release    of them with     pins kept
                                       nets       pins changed
                                       changed
=====================================  =========  ===============  ==========
14_clip, first detailed route          1,166      143              1,023
14_clip, after three antenna rounds    1,363      147              1,216
15_clip_eco after round 2              1,825      149              1,676
=====================================  =========  ===============  ==========

(The first row leaves out 741 trunk and clock nets, which that database
holds as special wiring.) Of the 1,023 release nets that the first
detailed route changed without a change of their pins, half lie within
4.9 um of a new logic cell and nine in ten within 22.6 um: the router
rips up wires over and beside the new cells to reach their pins. The
antenna rounds and the repair's routes change about 650 more. These are
this comparison's counts; sign-off counts ``nets_rerouted`` in its own
way (2,061 for run 022b).

5 Not met or not run
====================

- Version 1.4 is not signed off: ``goals:nets_rerouted`` (2,112
  against 700) is missed and stays in the pending list.
- ``make signoff`` did not run end to end: the ECO was built with ``make
  eco-build`` on run 022b's build folder and checked step by step as
  ``scripts/signoff_all.sh`` does; the release's stages and sign-off were
  not run again.
- Hold at ff is +0.008 ns in the release and +0.009 ns in version 1.4,
  under the flow's own repair margin of
  0.05 ns.
- The SRAMs' data outputs hold up to 110 um2 of their own met3 or met4
  side area, which sign-off's antenna check does not see; only ``make
  antenna-gds`` judges it.
- A round of 15_clip_eco can still leave a miss for the next round, and
  the fourth round has no next: in this run it found nothing, but the
  stage does not fail when the last round's extraction is over a limit;
  16_clip_final's report and sign-off show it.
