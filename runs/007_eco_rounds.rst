.. ---------------------------------------------------------------------------
.. 007_eco_rounds.rst  --  clean rebuild, ECO in rounds, trunk wires lost
.. ---------------------------------------------------------------------------

======================================================
Run 007: clean rebuild with the ECO in rounds
======================================================

Run 007 rebuilt the design with ``make signoff`` in an empty build folder
(commit e3419b3 for synthesis to detailed route, 91cf028 for the ECO,
final stage, hand-off views and sign-off). It was the first run in which
the ECO stage ran to its end. Sign-off then found the trunk's wires
broken by that stage, so the run is not the release. Its verdict line is
given below.

.. code-block:: text

   SIGNOFF FAIL katowice_cal (not signed off): 23 passed; failed: routing,
   parasitics, slack, electrical, rebuilt, record; open: drc, lvs, faults;
   not applicable: frozen, levels

Slack and electrical failed only because their pending rows of run 006
had nothing left under them. The rebuilt check compared the views of run
006 and the record check wrote this run's figures.

1 Flow changes
==============

The changes below were made during the run, each at its own commit.

* A build from an empty folder took 7_dplace into the clock tree and
  skipped scan stitching, because make chose the tree's starting point
  when it read the Makefile. The tree now always starts from 8_stitch.
* Run 006's npc.2 marker was a buf_1 abutting an and2_0.
  ``scripts/npc_pairs.py`` finds eighteen such master pairs in the kit's
  layouts (plan section 7.3), and every legalization now keeps a site
  clear on the left of and2_0. Sign-off's DRC found no npc.2 marker.
* The ECO keeps the clk port net's 11_drt wire and puts it back after
  each detailed route that changed it (the loss of run 006). On run
  006's routed database the ECO then ran to its report with no RCX-0114.
* The ECO runs up to three rounds, each ending with an extraction of the
  saved database, while a slack, slew or capacitance miss is left, and
  mends the slew misses that repair_design leaves (weak buffers at SRAM
  address pins are swapped for buf_4, and a long net gets a buf_4 halfway).

2 ECO
=====

The ECO's report (``reports/12_eco.txt``, second attempt at 91cf028, 3,197
s with 8 threads) is excerpted below.

.. code-block:: text

   corner         check        before  est. 1  round 1  est. 2  round 2  est. 3  round 3
   ss_100C_1v60   setup WNS     0.012   0.012   -0.096   0.009    0.024   0.024    0.031
   ff_n40C_1v95   hold WNS      0.059   0.059    0.059   0.059    0.059   0.059    0.059
                  slew viol.      216       0       13       0        3       0        3

The first round always loses setup once routed (-0.096 ns at ss in both
attempts), because repaired nets are sized on wire-load estimates. The
second round recovers it. The three slew misses left were SRAM address
pins behind clkbuf_1 buffers that repair_design had sized down again
after the mend swapped them for buf_4, so the mend now runs after repair.
Sign-off's electrical check passed all the same, since it holds those
pins to the SDC's limit.

3 Sign-off and own checks
=========================

Sign-off ran on the final database (1,395 s, 8 cores). Setup was met at
+0.031 ns at ss and hold at +0.060 ns, the shift mode's removal at every
corner (-0.409 ns in run 006), every electrical item, clocks, antenna,
IR, power (83.41 mW), equivalence, gate-level runs, crossings, coverage
and mutants. The floorplan check, scan shift and reset X check passed.

The failures all came from the trunk. The routing check found 75 of the
772 trunk nets open, with 119 met3 and 85 met4 stubs under the minimum
area (DRC m3.6 and m4.4a), and LVS and the extraction found the same
nets broken. The ECO's detailed router had dropped parts of the trunk's
wide-rule wires when it wrote them back, as it had done with the clk port
net in run 006. It had routed no other net into their place (sign-off
found no short). The fix, at e5a5053, puts back every trunk net's 11_drt
wire after each detailed route of the ECO, and is taken into run 008.

The own clock and trunk reports on this database are not given, since
its trunk is broken.
