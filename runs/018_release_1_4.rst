.. ---------------------------------------------------------------------------
.. 018_release_1_4.rst  --  version 1.4, the counter ECO on release 1.3
.. ---------------------------------------------------------------------------

==========================================================
Run 018: version 1.4, clipped-sample counter by ECO
==========================================================

Version 1.4 adds CLIP_COUNT to each channel as a functional ECO on release
1.3's final database (``doc/plan.rst`` section 12). Run 018 is the ECO's
first build on run 016's database, in the release build folder, with the
Makefile's thread counts. This record gives the tries of its placement
and route, and where the run stopped.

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
5       as 4, antenna rounds changed (section 3)           see section 3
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

4 Where the run stopped
=======================

Try 5 (commit 3bf833b) placed and routed as try 4, with the same figures
to its route's 0 violations after 24.5 min, and found the same 68
antenna nets. Its first antenna round gave the 79 pins their diodes and
routed again, from 5,835 violations to 0 after 48.6 min in all:

    flow:  48.6 min  antenna round 1: 68 nets before, 79 diodes, 0 routing violations after
    [INFO ANT-0002] Found 16 net violations.

Two more rounds followed, each routed to 0 violations:

    flow:  59.9 min  antenna round 2: 16 nets before, 21 diodes, 0 routing violations after
    [INFO ANT-0002] Found 3 net violations.
    flow:  72.4 min  antenna round 3: 3 nets before, 4 diodes, 0 routing violations after
    [INFO ANT-0002] Found 2 net violations.
    [WARNING DPL-0005] Overlap check failed (794696).
    [ERROR DPL-0033] detailed placement checks failed.

The placement check before the save failed on an overlap, so try 5 saved
no database either. A diode placed on fill that had stayed was taken as
the cause, which try 6 shows to be wrong. Each round's route also starts from thousands of violations
although it adds only diodes beside their pins, which is not explained.
Try 6 (869e08e) removes the fill under each new diode
before the rest comes back. It repeated try 5 to the same figures (route
0 violations after 21.1 min, antenna rounds 68, 16, 3 and 2 nets) and
failed the same check with the same line:

    [WARNING DPL-0005] Overlap check failed (794696).
    [ERROR DPL-0033] detailed placement checks failed.

So the overlap is not a diode on fill. The check prints no cell, and the
database was not saved, so the overlapping cells are not known. The next
try saves the database before the check and lists the overlaps, and
handles the two nets left over the antenna ratio after three rounds.

Not run in run 018, for that reason: stages ``15_clip_eco`` and
``16_clip_final``, the hand-off views of version 1.4, sign-off of
``signoff/katowice_cal_1_4.toml`` (so ``equiv``, ``rtl``, ``frozen``,
the goals, timing, DRC and LVS of the ECO are unproved), the own trunk,
trunk length, clock, floorplan, scan shift and reset X checks on the ECO
database, ``--release``, and the build from a clean checkout. The
estimated timing of the new paths was not measured either.

Release 1.3 (run 016) stays the released design. The next steps are to
let the antenna round's route finish, to find why a round of 79 diodes
reroutes so widely (the incremental global route inside the diode step
is the first suspect), and then to run the stages and checks above.
