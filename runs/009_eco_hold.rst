.. ---------------------------------------------------------------------------
.. 009_eco_hold.rst  --  trunk held through the ECO, not finished
.. ---------------------------------------------------------------------------

====================================================
Run 009: trunk held through the ECO (not finished)
====================================================

Run 009 tried to close run 008's routing, LVS and DRC misses at their
cause, by holding the trunk as fixed metal while the ECO's detailed
router runs, instead of putting its wires back afterwards. ``make
route`` filled an empty build folder at commit 9d55ab0 up to detailed
routing in 3,309 s, and its 11_drt.odb came out byte-identical to run
008's, so the flow repeats exactly at 4 and 8 threads. The ECO was then
started by ``make signoff`` six times at successive commits. No attempt
finished, so the run has no final database, sign-off or own checks, and
release 1.1 (run 008) stands. The flow on main is back at release 1.1's
ECO (commit e5419c6). The held trunk continued on branch
``work/eco-hold``, which was not kept, so its scripts are not in this
repository.

1 The hold
==========

During each of the ECO's detailed routes every trunk net is made a
special net. Its special wires are the exact shapes of its routed wire:
each segment at its rule width with its end extensions, each via, and
the router's 400 patches, which OpenDB's Tcl interface can't decode and
which are read from a DEF of 11_drt. The wire and the route guides are
kept aside and put back after the route. Three of the router's
behaviours had to be met on the way, as listed below.

=============================================  ========================================
Behaviour                                      Handling
=============================================  ========================================
stops on a special net's guides (DRT-0218)     guides kept aside while held
crashes writing access points back (signal     held nets' pins lose their access
11 in updateDbAccessPoints)                    points before the route
reads a net's guides in order                  guides put back in their old order
=============================================  ========================================

A test on run 008's 11_drt with 20 nets unrouted and three iterations
kept all 772 trunk wires and their 10,680 guides unchanged. In run 009 the first round's
main route did the same (0 trunk nets changed, against 85 in each of
run 008's routes) and ended with 3 met1 spacing markers, each between a
trunk net and a clock gate's enable net at the gate
(``clock_trunk_leaf_2_northwest_3_out`` with
``u_chan_i.u_gate_update.u_gate_sce_3_out``, and
``clock_trunk_leaf_1_north_1_out`` with
``u_chan_i.u_gate_accum.u_gate_gate_11_out``). A test with 300 nets
unrouted left the same three after 64 iterations.

2 Attempts
==========

Each attempt stopped at its first fault, which the next commit fixed.
The markers are the router's counts after each iteration.

=======  ==============================================================
Commit   Fault
=======  ==============================================================
e05c3da  the mend of SRAM input slew ran ahead of repair in the first
         round and buffered 167 of 214 pins over the bound; it was moved
         to the later rounds
9a00b47  the two trunk nets in the markers were destroyed and left to
         the router for a second pass, which stopped on their guides
         (DRT-0218)
aa1fb61  the same with their wires kept; their guides had come back in
         reverse order, and their pins had no access points
c9b9ed8  markers on held nets reported and left; the first antenna round
         stopped on a trunk net that a diode had joined, whose pins had
         lost their access points (DRT-0218)
5c645c1  access points rebuilt after each held route; the first antenna
         round's held route stuck at 477 to 479 met3 spacing markers
40687ac  the same without the rule's spacing shapes: 791, 631, 596, 481,
         then 479 markers from the fifth iteration on
=======  ==============================================================

With the rule's spacing shapes (the trunk's met3 and met4 segments
widened by the layer's 0.3 um spacing on each side) the main route began
at 3,160 markers and without them at 1,895, and both ended at the same 3.
So detailed routing leaves signal wire within the rule's 0.6 um of the
trunk in places, which no check of the project measures (review table,
row 33).

The antenna rounds' stuck markers are on met3, where the trunk runs. The
likely cause is a trunk net that a diode has joined: it has new pins, so
it is routed as an ordinary net with the rule's double spacing, among
held trunk wire that it can't move. This has not been shown. The run on
``work/eco-hold`` kept each route's markers and named the trunk nets
that were not held.

3 Not run
=========

The final stage, the hand-off views, the sign-off command and the own
checks did not run on run 009, so none of its figures replaces run
008's. The SRAM input mend of the later rounds never ran.
