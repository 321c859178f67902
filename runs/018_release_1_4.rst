.. ---------------------------------------------------------------------------
.. 018_release_1_4.rst  --  version 1.4, the counter ECO on release 1.3
.. ---------------------------------------------------------------------------

==========================================================
Run 018: version 1.4, clipped-sample counter by ECO
==========================================================

Version 1.4 adds CLIP_COUNT to each channel as a functional ECO on release
1.3's final database (``doc/plan.rst`` section 12). Run 018 is the ECO's
first build on run 016's database, in the release build folder, with the
Makefile's thread counts (4 for placement, 8 for routing). This record
gives the tries of its placement, route and repair, the sign-off of its
database, and what is open.

1 Function
==========

``make eco-copy`` applies the patches of ``eco/`` to a copy in
``build/v1_4``, and ``make eco-bench`` runs its bench through sign-off.
All 12 runs pass (16 of 16 items, 24 s). The patched RTL with the
unpatched bench fails exactly as review finding 44 expects:

    BENCH FAIL apb_errors: read of 124: pslverr 0, expected 1

On the patched copy sign-off's coverage gives 99.73% of lines and 98.17%
of branches, and 29 of 30 mutants over all modules and 19 of 20 in
control logic are caught, with release 1.3's two survivors (mutants 14 and
92, plan section 11.2). One drawn mutant lies in the new logic (the
CLIP_COUNT address compare inverted) and is caught. With ``--seed 2`` the
draw has no mutant in the new logic and fails the bar at 25 of 30, on
five survivors in release 1.3 logic, which are listed as a weakness of
the bench and were not answered here.

CI (``.ci/run``) on clean clones of 2ef1b65 and 27053ad, with an empty
HOME and the lane thread counts lowered to 4 and 3 beside the ECO's
route, passed 12 of 12 steps, the patched bench among them, in 1,357 s
and 1,334 s of lanes.

The patched RTL synthesizes to 56,559 cells against the release's 56,653,
and keeps the new registers' names (``u_chan_i.u_correct.stage7_clip``,
``u_chan_i.u_regs.clip_count[0]`` and so on). The difference at the
release's registers (``eco/clip_gates.v``) maps to 212 cells: 34 flops
and 178 gates.

2 Placement and route
=====================

Stage ``14_clip`` wrote the 212 cells into release 1.3's final database.
Every try kept the rules below, checked again on the legalized pins.

==================================  =============================================
Item                                Result (third and fourth tries)
==================================  =============================================
cells of the release moved          none
clock pins of the new flops         34 on 13 taps, each tap at most 12 pins
                                    within 80 um
reset pins of the counters          32 on 12 reset leaves, each at most 16 loads
                                    within 150 um
clk chains                          742/743/742/743/742/742/743/742 flops before,
                                    747/747/747/747/747/746/746/746 after
nets routed                         319
incremental global route overflow   0
==================================  =============================================

The tries differ in how the new cells were legalized and how the fill
came back. The detailed route's violations after each iteration are
given below.

======  =================================================  ==================================
Try     Legalization and fill                              Violations by iteration
======  =================================================  ==================================
1       detailed placement of the new cells, fill and      5,804, 3,108, 3,140, ... 1,248
        decap placed anew                                  after 8; stopped
2       as 1, fill and decap back in place                 5,821, 3,138, 3,137, 2,388, ...
                                                           1,509 after 10; stopped
3       free sites with four sites clear on either side,   8,132, 4,107, 3,593, 2,449, ...
        fill and decap back in place                       731 after 14, 1,032, 688
4       as 3, rows beside the macros left out              5,661, 1,599, 1,402, 610, 136,
                                                           102, 94, ... 6, 4, 0 after 12
5, 6    as 4, antenna rounds changed (section 3)           see sections 3 and 4
7       as 6, gaps of dropped fill filled by script        see section 4
8       as 7, gates at the held registers aim at them,     see section 5
        counters at their register block
======  =================================================  ==================================

In try 1 the fill placement put decap cells where the release holds plain
fill, under the release's wires, so from try 2 every fill and decap cell
comes back where it stood. The detailed route of try 2 was stopped after
its first iteration in a copy to read its markers (5,821). 4,416 are
shorts, and 3,523 lie between x 1,000 and 1,200 um and y 800 and
1,200 um, around the new counters and the bridge's held registers. The
nets with most markers are new ones (``clip_eco_n117`` with 141, the
output of ``u_chan_i.u_regs.clip_count[0]`` with 135) and the address net
``reg_addr[3]`` (113). Detailed placement had put the new gates into the narrowest
gaps there, so try 3 places them itself with four free sites on either
side. Its route fell to about 700 violations after 14 iterations and then
went up and down. Its gates had settled partly into the 70 um gap between
the I row's capture and accumulator macros (x 1,013 to 1,083 um), which
carries their write data and read addresses, and try 4 leaves every row
beside a macro out.

3 Antennas
==========

Try 4's check after the route found 68 nets over the antenna ratio (79
pins):

    [INFO ANT-0002] Found 68 net violations.
    [INFO ANT-0001] Found 79 pin violations.

Its antenna round removed all fill before the repair, as the release's
ECO does. After a detailed route each removed cell goes through the
router's bookkeeping (``drt::DesignCallBack::inDbITermPostDisconnect``
under ``dpl::Opendp::removeFillers``, read from the running process), and
the round had not finished after 40 minutes, so it was stopped and the
routed database was lost. From try 5 an antenna round clears only the
fill within 10 um of each violated pin's cell, gives each pin a diode of
its own beside its cell, as the release's route does for pins that its
repair leaves (plan section 8.1), puts the fill back and routes again.

4 The placement check (tries 5 to 7)
====================================

Try 5 (commit 3bf833b) placed and routed as try 4, with the same figures
to its route's 0 violations, and found the same 68 antenna nets. Three
antenna rounds, each routed to 0 violations, left 2 nets over the ratio,
and the placement check before the save failed:

    flow:  72.4 min  antenna round 3: 3 nets before, 4 diodes, 0 routing violations after
    [WARNING DPL-0005] Overlap check failed (794696).
    [ERROR DPL-0033] detailed placement checks failed.

Try 6 (869e08e) removed the fill under each new diode and failed the same
check with the same line. The log's overlap list, read after try 6,
names fill over fill and decap throughout the block, for example:

    FILLER_9_937_1 (sky130_fd_sc_hd__fill_2) overlaps FILLER_9_937 (sky130_fd_sc_hd__decap_12)

The fill came back by script, and ``filler_placement`` then filled every
gap it saw (``[INFO DPL-0001] Placed 791866 filler instances``): the
detailed placer keeps the cells that it read at its first use in the
session, and did not see the restored ones (review finding 47). Try 7
(ebf0a3e) fills only the parts of dropped fill cells that no new cell
covers, by script: 189,392 cells back in place, 294 under new cells, 885
fill cells in the gaps, and the placement check before the route passes.
Its route reached 0 violations in 13 minutes (16 in try 6).

5 Placement for timing (tries 7 and 8)
======================================

Try 7's routed database (before its antenna rounds) was extracted in a
diagnostic session with the stage's own extraction and timing
procedures: setup slack -71.5 ns at ss, 592 slew and 108 capacitance
pins over. Nets of the difference reached 1,210 um of half-perimeter on
minimum-size drivers. The gates at the bridge's held registers, which
stand in the gap between the I row's capture and accumulator macros and
above it, had been kept out of the rows beside the macros and went up to
263 um away; the counter flops followed the gates that they feed, and the
taps with room split each counter between the bridge's upper end and its
register block, 500 um apart (review finding 48). Try 7 was stopped in
its second antenna round.

Try 8 (1379685) lets the 34 gates that drive or read the held registers'
data and error inputs aim at their register and use the rows beside the
macros, and aims the counter flops at the centre of their channel's
register block. Its ``14_clip`` (report ``14_clip.txt``):

==================================  =============================================
Item                                Result (try 8)
==================================  =============================================
cells added                         212 (34 scan flops)
cells of the release moved          0
fill and decap under new cells      296 (909 gap fill cells)
largest legalization shift          210.2 um
half-perimeter of the new nets      38,385 um over 258 nets (longest 995 um)
clock pins of the new flops         34 on 19 taps, each tap at most 12 pins
                                    within 80 um
reset pins of the counters          32 on 16 reset leaves
clk chains                          747/747/747/747/747/746/746/746 flops after
nets routed                         341, 0 overflowing gcells
detailed route                      0 violations after 20.4 min
antenna rounds                      36, 4, 1 nets before rounds 1 to 3; 0 after
==================================  =============================================

Its extraction before repair gives -7.371 ns of setup slack at ss, 0.197
ns of hold at ss and 0.078 ns at ff, with 517 slew and 75 capacitance
pins over their limits.

A diagnostic variant of try 8 ran the global router's antenna repair
before the detailed route, to save the antenna rounds. It inserted 134
diodes and 3 jumpers, and the detailed route stopped on pins without an
access point:

    [ERROR DRT-1231] Pin reset_tree_59/X does not have access point

It was not taken further.

6 Repair (try 8)
================

Stage ``15_clip_eco`` repairs the new cells only. Its first versions
stopped on the resizer:

- every release cell kept: ``[ERROR RSZ-3006] Failed to insert buffer
  before loads for net clip_eco_n129`` (a counter's output, whose scan
  load is a release flop);
- loads of new cells left free: the resizer resized 112 cells of the
  release, caught by the stage's check (``repair moved or resized 112
  cells, first u_bridge.held_addr[2]``);
- every net but those of new cells kept, with the flow's 10% margin and
  without: RSZ-3006 on ``u_chan_q.u_update.step[12]``, a release net
  whose new load is a new flop's scan input.

From cbc03e8 the resizer sees only nets that new cells drive, release
nets whose new loads lie over 100 um from the driver get a new ``buf_4``
beside the driver for those loads (23 nets, scan nets to new flops up to
820 um among them), and release cells are locked through legalization.
Its figures (``15_clip_eco.txt``, estimated after repair, then the final
database's extraction in ``16_clip_final``):

=========================  ===================  ===================
Figure                     After repair (est.)  Final extraction
=========================  ===================  ===================
setup slack, ss, func      +0.033 ns            +0.033 ns
hold slack, ss / ff        0.197 / 0.078 ns     0.198 / 0.078 ns
slew pins over, ss         105                  49
capacitance pins over, ss  8                    5
=========================  ===================  ===================

The pins left over are on repair buffers sized for estimated nets
(``wire13902/X`` at 190 fF against 81 fF, driving a scan net to
``u_chan_q.u_update.term[23]``) and on release nets that kept the ECO's
diodes after their new loads went behind a buffer (``reg_addr[3]`` at
133 fF against the release's 19 fF, review finding 49).

7 Sign-off of try 8
===================

``16_clip_final``, ``make eco-handoff-views`` (views/v1_4 at cbc03e8) and
``signoff run signoff/katowice_cal_1_4.toml -j 11`` on that database:

    SIGNOFF FAIL katowice_cal_1_4 (not signed off): 30 passed; failed: electrical, goals; not applicable: levels, record

    fail slew/func/ss_100C_1v60: 49 pins over; worst u_chan_q.u_update.term[23]/SCD 3.465 ns (at most 1), antenna_pin_11/DIODE 3.465 ns (at most 1)
    fail capacitance/func/ss_100C_1v60: 5 pins over; worst wire13902/X 189.9 fF (at most 81.49), load_slew13904/X 168.8 fF (at most 81.49)
    fail nets_rerouted: 2017 (at most 700)

``equiv``, ``rtl``, ``frozen`` (pins, pin order, outline, placement),
timing (``slack`` 48 of 48, ``clocks`` 16 of 16), DRC, LVS, routing,
antenna, power, IR and the trunk length fault passed. Its figures:

================================  ==================================
Figure                            Try 8, single repair round
================================  ==================================
cells added / removed / resized   281 / 0 / 0 (release cells)
cells moved                       0
nets routed again                 2,017 (goal at most 700)
setup slack, ss (func)            +0.033 ns (release 1.3: +0.047)
hold slack, ff                    +0.078 ns
clock latency / skew              2.887 ns / 0.334 ns
clock-pin slew at typical         114.24 ps
power at the workload             85.02 mW (release 1.3: 84.89)
IR drop                           0.060%
================================  ==================================

The own checks on that database (``make check-floorplan``,
``clock-report``, ``trunk-report``, ``trunk-compare``, ``scan-shift``
and ``scripts/reset_xcheck.sh --rtl-root build/v1_4``, with their ECO
database arguments) all passed; the trunk comparison found every trunk
net at its release 1.3 length on each layer.

The nets routed again are twice the target. The detailed router's ECO
rips up release nets beside the new ones, and each antenna round and the
repair's route start again from several thousand markers (review finding
51). The goal stays as derived in plan section 12.4, and the miss stands
in the pending list.

8 Two repair rounds (dbd2d12)
=============================

From dbd2d12, ``15_clip_eco`` runs twice, and a cell is new when release
1.3's database lacks it, so that the ECO's diodes on a release net go
behind its split buffer with the new loads. ``14_clip`` was not run
again (its inputs are unchanged). The rounds (``15_clip_eco.txt``,
``16_clip_final.txt``):

=================================  ==============  ==============
Figure, ss                         Round 1         Round 2
=================================  ==============  ==============
setup slack, extraction read       -7.371 ns       +0.034 ns
slew / cap. pins over, same        517 / 75        22 / 3
release nets split                 25              9
nets routed again                  138             24
antenna rounds (nets before each)  20, 1, 1        3, 1
=================================  ==============  ==============

Round 1 reads ``14_clip``'s extraction, round 2 its own result's. The
extraction of round 2's result (``16_clip_final.txt`` and sign-off) gives
+0.033 ns of setup slack at ss, 0.197 ns of hold at ss and 0.078 ns at
ff, and 26 slew and 3 capacitance pins over at ss.

The second round did not close the limits, and left four slew pins more than it read. The worst pins are on three
buffers that the resizer put on scan nets from new flops to release flops
up to 820 um away; it sized them for estimated parasitics in both rounds
(``wire13920/X`` 186.9 fF against 81.49 fF). The rest are release nets
carrying new loads, within 0.12 ns of the slew limit. The long scan nets
come from the chain filling (review finding 50), which takes a new flop
from the shortest chain wherever that chain runs.

9 Sign-off of the two-round database
====================================

``16_clip_final``, ``make eco-handoff-views`` (views/v1_4 unchanged) and
``signoff run signoff/katowice_cal_1_4.toml --record -j 15``:

    SIGNOFF OPEN katowice_cal_1_4 (not signed off): 30 passed; open: electrical, goals; not applicable: levels, record

    fail slew/func/ss_100C_1v60: 26 pins over; worst u_chan_q.u_update.term[23]/SCD 3.421 ns (at most 1), antenna_pin_11/DIODE 3.421 ns (at most 1)
    fail capacitance/func/ss_100C_1v60: 3 pins over; worst wire13920/X 186.9 fF (at most 81.49), wire13922/X 184.9 fF (at most 81.49)
    fail nets_rerouted: 2140 (at most 700)

Both stand in the pending list (rows ``katowice_cal_1_4:electrical`` and
``katowice_cal_1_4:goals:nets_rerouted``). An earlier run on the same
database, started before the electrical row was written, gave
``SIGNOFF FAIL ... failed: electrical; open: goals`` with the same
figures. The other 30 checks passed, ``equiv``, ``rtl``, ``frozen``,
``slack``, ``clocks``, DRC and LVS among them. ``--record`` wrote the
figures to ``runs/signoff.csv``.

The own checks on this database passed: floorplan, clock report, trunk
report, ``make trunk-compare`` (772 trunk nets in each report, ``TRUNK
LENGTHS EQUAL``), scan shift and the reset X check with ``--rtl-root
build/v1_4``.

==================================  ==============================  ==============================
Figure                              Version 1.4 (run 018)           Release 1.3 (run 016)
==================================  ==============================  ==============================
cells added / removed / resized     295 / 0 / 0 (goals 500, 0)      \-
cells moved                         0 (goal 0)                      \-
nets routed again                   2,140 (goal 700)                \-
setup, func, ss_100C_1v60           +0.033 ns                       +0.047 ns
setup, func, tt_025C_1v80           +1.931 ns                       +1.931 ns
setup, func, ff_n40C_1v95           +2.294 ns                       +2.293 ns
hold, func, ss_100C_1v60            +0.197 ns                       +0.202 ns
hold, func, tt_025C_1v80            +0.132 ns                       +0.132 ns
hold, func, ff_n40C_1v95            +0.078 ns                       +0.078 ns
setup, shift, ss_100C_1v60          +1.818 ns                       +2.085 ns
setup, shift, tt_025C_1v80          +7.847 ns                       +7.949 ns
setup, shift, ff_n40C_1v95          +9.985 ns                       +10.039 ns
hold, shift, ss / tt / ff           +0.197 / +0.132 / +0.078 ns     +0.202 / +0.132 / +0.078 ns
clock latency / skew                2.886 / 0.333 ns                2.878 / 0.332 ns
clock-pin slew at typical           114.2 ps                        113.8 ps
power at the workload               85.04 mW                        84.89 mW
IR drop                             0.060%                          0.060%
cell area                           506,796 um2                     \-
==================================  ==============================  ==============================

The taps, reset leaves and chains that took the new flops are listed in
``14_clip.txt`` of the ECO build (34 clock pins on 19 taps, 32 reset
pins on 16 leaves, chains 747/747/747/747/747/746/746/746). The picture
``runs/figures/run018_eco_region.png`` shows the changed region (new
cells red, diodes orange, release cells grey, fill light grey, macros
blue), drawn from this database by ``eco/region_picture.py``; the routed
picture of the whole block is release 1.3's ``runs/figures/routed.png``.

10 What is open
===============

- Version 1.4 is not signed off. ``electrical`` (26 slew and 3
  capacitance pins over at ss) and ``goals:nets_rerouted`` (2,140
  against 700) stand in the pending list with their reasons. The next
  step is to place each new flop with its chain in view, so that no scan
  net runs hundreds of um, and to hold the route to the changed nets.
- ``--release`` was not run, since items are open.
- The build from a clean checkout (``make signoff`` from an empty build
  folder, release 1.3 and the ECO end to end) was not run for this
  state. The ECO's stages ran in the release build folder, on the release
  1.3 final database that it holds.
- Release 1.3 (run 016) stays the released design.
