.. ---------------------------------------------------------------------------
.. 006_release_1_0.rst  --  release 1.0 run, region tree and ECO
.. ---------------------------------------------------------------------------

==================================================
Run 006: release 1.0, clock tree by region and ECO
==================================================

Run 006 is the run from which version 1.0 is released. It starts from
run 005's scan-stitched placement and takes the clock tree by region with
gate clones, the scripted reset trees and repair in the shift mode
(commit f051cfb), global and detailed routing, and the ECO on the flow's
own extraction (commits 6d440a8 to 41a73e1). The ECO did not finish (section
5), so the release database is 11_drt.odb through the final stage, and
the sign-off command judged that database. Its verdict line is given
below. The block is not signed off.

.. code-block:: text

   SIGNOFF FAIL katowice_cal (not signed off): 22 passed; failed: antenna,
   drc, lvs, clocks, rebuilt, faults, record; open: slack, electrical;
   not applicable: lock, frozen, levels

The antenna and clocks failures are rows of the pending list under which
nothing failed any more, and the rebuilt check ran before the hand-off
views existed. Those rows are gone and the views are committed.

1 What was run
==============

The stages and the checks of the run are listed below. The flow from
synthesis to scan stitching was run once for run 005 and taken over
unchanged, because the later commits change no input of those stages
but the shift constraints, which they read only to check them. The
stitch stage's repair was corrected afterwards (commit 41a73e1), so this
run still has the two probe cells described in section 5.

==================================  ==========  ========================================
Step                                Time (s)    Result
==================================  ==========  ========================================
clock tree, reset trees, repair     249         setup +0.059 ns (placement RC)
global route and repair             299         setup -0.116 ns, no overflow
detailed route, 3 antenna rounds    3,092       0 markers, 0 antenna nets
ECO on own extraction, three runs   1,600 each  stopped at its own check (section 5)
final stage on 11_drt.odb           about 300   fill, netlists, GDS
hand-off views                      about 900   every view read back
sign-off command                    1,397       see section 3
==================================  ==========  ========================================

2 Clock and reset trees
=======================

The own clock report on the routed database (11_drt, extracted with the
calibre rules) gave CLOCK PASS at every corner.

=========  ========  ========  =========  ==============  ================
Corner     Min (ns)  Max (ns)  Skew (ns)  Net slew (ns)   Pin slew (ns)
=========  ========  ========  =========  ==============  ================
slow       2.817     3.133     0.316      0.387           0.146
typical    1.535     1.729     0.194      0.244           0.093
fast       1.057     1.185     0.129      0.180           0.069
=========  ========  ========  =========  ==============  ================

Against run 004 the insertion at the slow corner fell from 3.316 to 3.927
ns to 2.817 to 3.133 ns, the skew from 0.611 to 0.316 ns and the worst
clock-net slew from 0.708 to 0.387 ns. Gate clones cost no equivalence:
sign-off proved the clocks and edges of all 6,042 registers equal on a
database of this tree.

The reset trees moved the bypass gates to the centres of their loads. At
the tree stage the shift mode had +2.376 ns of setup and +22.61 ns of
recovery at ss, against -9.82 ns in run 003, and the functional mode was
not made worse by the shift repair.

3 Sign-off
==========

The sign-off command ran on the release database with every check (1,397 s
with 6 cores). The results that concern the targets are given below.

====================================  ==========================================
Check                                 Result
====================================  ==========================================
setup, func and shift, every corner   met, worst +0.024 ns at ss in func
hold, func, every corner              met
removal, shift                        -0.409 ns at ss, 2 of 1,044 endpoints
recovery, shift                       met
clocks                                met (clock-pin slew, port registers)
electrical                            182 pins over 1.0 ns at ss, 3 over
                                      capacitance
antenna, routing, grid, IR, power     met; power 84.40 mW, IR drop 0.060%
equiv, gatesim, rtl, structure        met
crossings, constrained, sdc           met
bench, coverage, mutants              met; mutants 29 of 30
LVS                                   2 opens and 2 shorts at probe cells
DRC                                   1 npc.2
====================================  ==========================================

Against run 003 the setup slack at ss went from -3.536 to +0.024 ns, hold
from -0.509 ns to met, the shift mode's recovery from -9.82 ns to met,
and slew from 5,810 pins over to 182. The two removal misses are the
presetn path into the pclk reset synchronizer in the shift mode, whose
hold exceptions were removed after the run's repair stages, so no stage
repaired them. The slew misses are the nets that the ECO's repair_design
buffers, whose run did not finish.

4 Own checks
============

The own checks ran on the release database. Their results are below.

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
clock report           CLOCK PASS, figures in section 2
trunk report           TRUNK FAIL, 9,687 um on met1 and met2 in 4,621 pieces
scan shift             every chain shifts all bits; chains 7 and 8 reported broken
reset X check          28 passed, 0 failed (RTL and netlist)
floorplan              FLOORPLAN FAIL, 4 scan-chain items (probe cells)
rc-check (run 005)     calibrated estimates within 10% of extracted path delay
=====================  ==============================================================

The trunk's metal on met1 and met2 is mostly on the short nets from the
gate clones to their taps, which the new tree made trunk nets, and in the
routers' pin access. Routing the trunk by script before the signal
routers, held as special nets, kept every scripted wire through both
routers on a part of the design, but wired only 843 of 976 trunk nets of
the whole design and then stopped global-route repair (RSZ-3006), so it
is kept apart from the flow.

5 Misses and causes
===================

The ECO stage ran three times on 11_drt.odb. Each time its repair met the
targets on the extracted design by the resizer's estimate, its detailed
route ended with no marker and its antenna rounds with no antenna net,
but its second extraction found the clk port net without its met3 run
from the pin to the feed inverter:

.. code-block:: text

   [WARNING RCX-0114] Net 48568 clk does not start from an iterm or a bterm.
   [ERROR STA-1670] build/run6/12_eco.ss_100C_1v60.spef line 1772141, syntax error

The second run kept the trunk's guides as 11_drt left them, and the third
also kept the port net's rule throughout. Neither changed the result, so
the cause is not yet found, and the item stands in the pending list. The
release database is therefore the routed database before the ECO.

The two probe cells came from the stitch stage's repair, which had no
dont-use list. With calibrated wire RC it buffered two long scan nets,
and the chain tracers of the floorplan check and the scan-shift check see
chains 7 and 8 end there, although the simulation shifts all bits through
all nine chains. CI's fresh build, with the corrected stitch stage, has
none and passes both checks.

Not run: the release bars (``--release``), since the run is not SIGNOFF
PASS, and ``make signoff`` from a clean checkout, which stops at the ECO.

6 Clock figures of the hand-off
===============================

The hand-off's clock table (``make handoff``, OpenSTA's latency report
over every register, ``katowice_cal.clocks.rst``) gives 2.419 to 3.133 ns
for clk at ss, a skew of 0.714 ns, where the own clock report gives 2.817
to 3.133 ns and 0.316 ns on the same database. The two measure different
sets of pins or edges, and the difference was not traced in this run.
Sign-off's ``clocks`` check, which judges clock-pin slew and the spread
at the port registers, passed.
