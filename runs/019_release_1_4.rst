.. ---------------------------------------------------------------------------
.. 019_release_1_4.rst  --  version 1.4, second build of the counter ECO
.. ---------------------------------------------------------------------------

==========================================================
Run 019: version 1.4, chains, split inputs and held routes
==========================================================

Run 018 left version 1.4 open on two items: 26 slew and 3 capacitance
pins over at ss, and 2,140 nets routed again against the goal of 700.
Run 019 builds the ECO again on release 1.3's final database (run 016,
unchanged) with three changes to ``14_clip`` and one tried and dropped.
Stages ``14_clip`` and ``15_clip_eco`` ran by ``make eco-build`` at commit
26e30c9, in the release build folder, ``14_clip`` with 6 route threads
and ``15_clip_eco`` with the Makefile's 8.

1 What changed
==============

Run 018's slew and capacitance misses had three causes, each read from
its database and extraction.

==================================  ==========================  ==========================
Net at ss                           Release 1.3                 Version 1.4, run 018
==================================  ==========================  ==========================
``u_chan_i._6599_/Y`` (inv_1)       48 fF of wire, 0.741 ns     78 fF of wire, 1.123 ns
``u_bridge.held_write/Q``           19 fF of wire, 0.412 ns     49 fF of wire, 1.057 ns
scan net to ``term[23]/SCD``        \-                          187 fF on ``wire13920``,
                                                                3.421 ns
==================================  ==========================  ==========================

``_6599_`` kept its four release loads and gained only a buffer beside
its driver, but its wire was destroyed and routed anew on a longer path.
``held_write`` gained three new loads up to 64 um away, below the repair
stage's 100 um split. The scan net came from a new flop put into the
shortest chain 806 um from that chain's nearest flop. ``14_clip`` now:

- fills the chains by least detour: each new flop goes in ahead of the
  chain flop where the detour from that flop's predecessor through the
  new flop is shortest, among the chains that stay within the floorplan
  check's balance (review finding 50);
- gives an input net of the difference whose new loads lie over 50 um
  from its release driver a ``buf_4`` beside that driver at placement,
  which takes the new loads (findings 49 and 52);
- keeps the wire of a release net that only gained pins (a tap, a reset
  leaf, a test enable, a split input), so that the router adds the
  branches (finding 52). ``15_clip_eco`` does the same.

2 Held route (tried, dropped)
=============================

To hold the nets routed again near the estimate, commit e12359c held
every signal net that the ECO does not route as special wiring of
exactly its own shapes while the detailed router ran, and attached the
wires again afterwards. A round trip of the hold and release on release
1.3's database wrote a DEF identical to the original's. The router needed
two workarounds. A special net's route guides stop it:

    [ERROR DRT-0218] Guide is not connected to design for net _39281_

so the guides came out with the wire and went back with it. Writing its
access points back then crashed it:

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

so ``pin_access`` ran before the hold and the router with
``-no_pin_access``. It then routed, but did not converge, because held
wires stand over the new cells' pins (finding 53):

=========================================  ===========  ====================
Pass                                       Iterations   Violations after
=========================================  ===========  ====================
first try, 61,985 nets held, 338 free      20           398 (378 on met1),
(no split inputs, no kept wires)                        then the crash above
1, 61,985 nets held, 355 free              6            818, 190 held nets
                                                        named by markers
2, those 190 nets free                     31           862, stopped
=========================================  ===========  ====================

The router's own ECO, without the hold, routed the same change to 0
violations in one pass of 21 minutes, so commit 26e30c9 went back to it
and kept the three changes of section 1.

3 Placement and route
=====================

``14_clip`` (``reports/14_clip.txt`` of the ECO build):

==================================  =============================================
Item                                Result
==================================  =============================================
cells added                         229: 212 of the difference, 17 split buffers
cells of the release moved          none
input nets split by a buffer        17 (reach 66 to 556 um, buffer 2.6 to 17.3
                                    um from the driver)
clock pins of the new flops         34 on 19 taps, each tap at most 12 pins
                                    within 80 um
reset pins of the counters          32 on 16 reset leaves
clk chains                          742/743/742/743/742/742/743/742 flops before,
                                    742/749/749/749/749/749/744/742 after
scan detours                        under 10 um for 20 flops, 403 um at most
nets routed                         355, of which 85 release nets kept their
                                    wire
detailed route                      0 violations after 21.4 minutes
antenna rounds                      3 (38, 3 and 1 nets before), 47 diodes,
                                    0 nets left
==================================  =============================================

The chain balance lets a chain take at most 7 flops over the shortest
one. Once the chains that pass through the register blocks were full,
the last 11 counter flops went to chains 1 and 4 at 0 to 403 um of
detour.

4 Repair rounds
===============

Both rounds of ``15_clip_eco`` ran as in run 018 (``15_clip_eco.txt``).
Round 1 reads ``14_clip``'s extraction, round 2 its own result's.

=================================  ==============  ==============  ==============
Figure, ss                         Run 018, 1      Run 019, 1      Run 019, 2
=================================  ==============  ==============  ==============
setup slack, extraction read       -7.371 ns       -7.115 ns       +0.030 ns
slew / cap. pins over, same        517 / 75        464 / 64        11 / 1
release nets split                 25              5               5
nets routed again                  138             98              10
antenna rounds (nets before each)  20, 1, 1        7               5
=================================  ==============  ==============  ==============

With the inputs split at placement, round 1 split only five release nets,
all of them scan or diode loads over 100 um from their driver, and its
result's extraction had 11 slew and 1 capacitance pins over, against 22
and 3 in run 018. Round 2 left none in its estimate. ``16_clip_final``
timed the final database on round 2's extraction with 0 slew and 0
capacitance violations and +0.031 ns of setup slack at ss.

5 Sign-off
==========

``16_clip_final``, ``make eco-handoff-views`` (views/v1_4 unchanged) and
``signoff run signoff/katowice_cal_1_4.toml --record -j 12``:

    SIGNOFF OPEN katowice_cal_1_4 (not signed off): 31 passed; open: goals; not applicable: levels, record

    fail nets_rerouted: 2025 (at most 700)

``electrical`` passes at every corner and mode, and so do ``equiv``,
``rtl``, ``frozen``, ``slack`` (48 of 48), ``clocks`` (16 of 16), DRC,
LVS, routing, antenna, power and IR. The pending row's text that the run
printed is the one from before this record, since the row was rewritten
while the run was starting; its key is unchanged. ``--record`` wrote the
figures to ``runs/signoff.csv``. The own checks on this database passed:
``make check-floorplan`` (FLOORPLAN PASS), ``clock-report`` (CLOCK PASS),
``trunk-report`` (TRUNK PASS), ``trunk-compare`` (772 trunk nets in each
report, TRUNK LENGTHS EQUAL), ``scan-shift`` (10 passed, 0 failed, every
chain shifted without a mismatch) and ``scripts/reset_xcheck.sh
--rtl-root build/v1_4`` (28 passed, 0 failed).

==================================  ==================  ==================  ==================
Figure                              Run 019             Run 018             Release 1.3
==================================  ==================  ==================  ==================
cells added / removed / resized     285 / 0 / 0         295 / 0 / 0         \-
cells moved                         0                   0                   \-
nets routed again                   2,025 (goal 700)    2,140               \-
setup, func, ss_100C_1v60           +0.031 ns           +0.033 ns           +0.047 ns
setup, func, ff_n40C_1v95           +2.319 ns           +2.294 ns           +2.293 ns
hold, func, ss_100C_1v60            +0.197 ns           +0.197 ns           +0.202 ns
hold, func, ff_n40C_1v95            +0.078 ns           +0.078 ns           +0.078 ns
setup, shift, ss_100C_1v60          +1.701 ns           +1.818 ns           +2.085 ns
setup, shift, ff_n40C_1v95          +9.962 ns           +9.985 ns           +10.039 ns
slew / capacitance pins over, ss    0 / 0               26 / 3              0 / 0
clock latency / skew                2.886 / 0.332 ns    2.886 / 0.333 ns    2.878 / 0.332 ns
clock-pin slew at typical           114.1 ps            114.2 ps            113.8 ps
power at the workload               85.00 mW            85.04 mW            84.89 mW
IR drop                             0.060%              0.060%              0.060%
cell area                           506,676 um2         506,796 um2         \-
==================================  ==================  ==================  ==================

The worst setup path at ss is a release path (``u_chan_i.u_acc_lo``
read data to ``u_chan_i.u_accum.wdata_4``), 16 ps below release 1.3. The
picture ``runs/figures/run019_eco_region.png`` shows the changed region
(new cells red, diodes orange, release cells grey, fill light grey,
macros blue), drawn from this database by ``eco/region_picture.py``.

6 What is open
==============

- Version 1.4 is not signed off. ``goals:nets_rerouted`` (2,025 against
  700) stands in the pending list. The router's own ECO rips up release
  nets beside the new ones (review finding 51), and holding the others
  (section 2) did not converge (finding 53). Giving the router room at
  the new cells' pins, for example by setting free only the held nets
  whose met1 stands over a new cell, was not tried: on run 018's routed
  database 887 nets, the 341 that the ECO routes among them, have li1 or
  met1 within 0.5 um of a new cell.
- ``--release`` was not run, since an item is open.
- The build from a clean checkout (``make signoff`` from an empty build
  folder, release 1.3 and the ECO end to end) was not run for this
  state. The ECO's stages ran in the release build folder, on the release
  1.3 final database that it holds.
- Release 1.3 (run 016) stays the released design.
