.. ---------------------------------------------------------------------------
.. 011_preroute_repair.rst  --  repair before detailed routing, ECO unused
.. ---------------------------------------------------------------------------

====================================================
Run 011: repair before detailed routing
====================================================

Run 011 moves every repair that the routed design still needed ahead of
detailed routing, so that the ECO finds nothing to change and no detailed
route runs after 11_drt. Each detailed route of the ECO rewrites trunk
wires (runs 006 to 009), and that was the cause of run 008's routing, LVS
and DRC misses. ``make route`` filled an empty build folder at commit
db9da73,
and ``make gds`` then rebuilt 10_grt onwards at commit 82efeb8. The
first 11_drt gave the same extracted figures as run 008's (section 1).

1 Cause
=======

An extraction of the first 11_drt (run 008's flow) gave the figures
below, which are the misses that run 008's ECO repaired.

.. code-block:: text

   setup +0.012 ns (ss), hold +0.059 ns (ff), 216 slew misses, 0 capacitance
   124 of the 216 at antenna diode pins, 6 at SRAM address pins over 0.25 ns,
   1 at an SRAM data pin over 0.5 ns

The diodes are added at the end of 10_grt, after its repair. The nets that
need them are the long ones, and by the global-route estimates the diodes
turned 0 slew misses into 152. Of the 100 SRAM address pins, 73 sat behind
a buffer of drive 1 or 2 that repair_design had put beside the macro, and
every address pin over 0.25 ns was one of them.

2 Fix
=====

- 10_grt makes each buffer of drive 1 or 2 at an SRAM address or mask pin
  a ``buf_4`` before timing repair, and holds it against resizing while
  repair runs (73 buffers).
- 11_drt first repairs slew, capacitance, setup and hold on 10_grt's
  saved antenna routes, in a session of its own, since the estimate
  refuses those routes in the session that made them (EST-0104). The
  legalization and the incremental global route follow, and then fill and
  detailed routing as before.
- 12_eco extracts 11_drt as before. With no setup, hold, slew or
  capacitance miss and no probe cell, it takes 11_drt unchanged as its
  result, and no round runs.

The 11_drt log shows the repair on the antenna routes.

.. code-block:: text

   flow: with the diodes: setup -0.307 ns, hold 0.052 ns, 84 slew and 3 capacitance misses
   flow: after repair: setup -0.009 ns, hold 0.052 ns, 0 slew and 0 capacitance misses

3 Results
=========

The figures below are from the flow's extraction of each 11_drt (OpenRCX,
slow and fast corners, functional mode) and from the ECO's log.

==================================  ====================  ====================
Figure                              run 008's flow        run 011
==================================  ====================  ====================
setup at ss, 11_drt extracted       +0.012 ns             +0.081 ns
hold at ff, 11_drt extracted        +0.059 ns             +0.050 ns
slew misses, 11_drt extracted       216                   38
  of them at diode pins             124                   1
  of them at SRAM pins              7                     0
capacitance misses                  0                     0
antenna nets, 11_drt round 1        \-                    53
router markers after 11_drt         0                     0
ECO rounds                          3                     2
==================================  ====================  ====================

The 38 misses left are data pins between 1.00 and 1.12 ns, on nets that
the estimate had put just inside the 10% slew margin of repair. So the ECO
still ran, in two rounds, and ended with no miss on its own extraction.
Its report is excerpted below.

.. code-block:: text

   corner         check                before     est. 1    round 1     est. 2    round 2
   ss_100C_1v60   setup WNS             0.081      0.081      0.081      0.081      0.081
   ss_100C_1v60   hold WNS              0.238      0.238      0.239      0.239      0.239
   ff_n40C_1v95   hold WNS              0.050      0.070      0.065      0.065      0.065
                  slew violations          38          0          2          0          0

Each of its five detailed routes changed the wires of 85 or 86 trunk
nets, which the stage put back (11,859 to 11,965 um of met3 and met4),
the same fault as in run 008. Sign-off's routing check on the final
database (``--only routing,lvs,drc``) found it again at fewer places, as
listed below, and the trunk report gave TRUNK FAIL with 9,813 um on met1
and met2 in 4,645 pieces (run 008: 9,885 um).

.. code-block:: text

   OPEN  routing      4 of 7 items passed
     fail rules/Metal_Spacing/met3: 6, _27384_ and clock_trunk_leaf_1_northeast_3_out
     fail rules/Short/met1: 4
     fail shorts: 2 shorts: clock_trunk_leaf_2_north_1_out to net8038,
          clock_trunk_leaf_3_southwest_0_out to u_chan_q.acc_port1_rdata[56]

The LVS and DRC checks of that sign-off run had not finished when this
record was written.

The next change widens the slew margin of the repair in 11_drt to 30%,
since the worst net came out 12% over the limit, so that the ECO finds
nothing to route.

4 Not run or not met
====================

The final database was written by 13_final run as the stage's own
command, since make was stopped after the ECO. Only the routing, LVS and
DRC checks of sign-off (LVS and DRC unfinished here) and the trunk
report ran on it. The hand-off
views, the rest of sign-off and the other own checks were not run, so
none of run 011's figures replaces those of release 1.1 (run 008). The
30% margin has not yet routed.
