.. ---------------------------------------------------------------------------
.. 014_scripted_trunk_flow.rst  --  trunk wired by script in the main flow
.. ---------------------------------------------------------------------------

====================================================
Run 014: trunk wired by script in the main flow
====================================================

Run 014 put the scripted trunk into the main chain as stage 9_trunk and
routed the design on it once, at commit d6691b9 in the main checkout with
an empty build folder (flow at 4 threads, routing at 8). Beside it, run
013's flow was rebuilt at 30b8674 from the same 9_cts database, with
detailed routing at 4 threads, as the reference. That rebuild matched run
013 in every figure that both record: 53 and 2 nets in the antenna rounds,
setup +0.071 ns and hold +0.236/+0.050 ns on the ECO's extraction, and
9,942.8 um of trunk on met1 and met2 in 4,669 pieces with 2,179 stacks.
In this record it stands for run 013.

1 The trunk's wiring
====================

9_trunk wires all 772 trunk nets, from the ``clk`` port to the gate
clones' outputs, the short clone-to-tap nets included. Every pin gets a
via stack from its li1 or met1 shape to met3. The nets run on one met3
track through the middle of each cell row and on met4 up and down a
column, at the rule's 0.6 um, 0.9 um from any other trunk net and 0.6 um
from any other shape. The row middle keeps 0.9 um to the power grid's via
pads on the rails under the met4 straps, so that a met3 wire can pass
under a strap. The routing is a grid search per net (``flow/trunk_route.py``);
a pin searches back to its net's tree, short nets go first, and a net
that is closed in is routed first in a new attempt (run 014: two
attempts). The stage checks the released wire's antennas and stops on
any failing trunk net. While it was written the check failed on 6, then
1, then 2 nets, each time where a load's met3 met its driver only through
met4. A load's met3 that is not joined to the driver on met3 is now at
most 25 um long.

========================================  =========
Figure (9_trunk report)                   Run 014
========================================  =========
trunk nets                                772
met3 at 0.6 um                            32,839.6 um
met4 at 0.6 um                            27,325.1 um
pin via stacks                            2,216
met3 to met4 vias                         3,096
trunk nets failing the antenna rule       0
routing time                              about 60 s
========================================  =========

The trunk is 60.2 mm long against 53.7 mm from the routers (run 013:
43.7 mm on met3 and met4 and 9.9 mm on met1 and met2), mainly because a
load's met3 is held short.

2 Setup with the held trunk
===========================

Run 010 lost 0.32 ns of setup at 11_drt against run 008 with a scripted
trunk, and its scripts were not kept. While the trunk is held as special
wiring, the parasitics estimate leaves its nets out, so repair in 10_grt
and 11_drt saw a trunk of no wire at all. On 9_cts with placement
estimates for the other nets, that moved the tap means apart by 0.308 ns,
against 0.229 ns with the scripted wire's capacitance. Repair therefore
worked against clock arrivals that the routed design does not have.
Reading a SPEF of the trunk does not serve, because read_spef drops every
other net's estimate (a signal net's wire capacitance fell from 0.01 pF to
0) and a later estimate drops the SPEF. Each held trunk net now carries
its wire's capacitance at the trunk's 0.16 fF/um as a load on the net
(``trunk_wire::set_loads``), which every estimate keeps.

Against the placement estimate that 9_cts padded the taps with, the
scripted wire gives nearly the same clock (9_trunk report, slow corner):

==========================  ==========  ==========  ==========  ==========
Trunk                       first pin   last pin    tap spread  setup
==========================  ==========  ==========  ==========  ==========
placement estimate          2.765 ns    2.983 ns    0.219 ns    +0.059 ns
scripted wire as loads      2.764 ns    3.003 ns    0.239 ns    +0.030 ns
==========================  ==========  ==========  ==========  ==========

The spread stays below one pad step (0.22 ns), so the padding needs no
second pass. Global route, before and after repair (10_grt log):

==========================  ==============  ==============
Figure                      run 013 flow    run 014
==========================  ==============  ==============
setup after global route    -1.352 ns       -1.826 ns
TNS after global route      -94.730 ns      -107.436 ns
setup after repair          -0.105 ns       -0.141 ns
TNS after repair            -0.816 ns       -0.864 ns
hold after repair           +0.040 ns       +0.071 ns
==========================  ==============  ==============

The 20 worst setup endpoints of the run 013 flow's 10_grt, timed the same
way on both databases (``scripts/path_compare.tcl``, global-route
estimates, slow corner, antenna diodes in), have nearly the same skew
(launch to capture) on both trunks. Its first rows:

=====================================  ========  ========  ========  ========
Endpoint                               slack     launch    capture   skew
=====================================  ========  ========  ========  ========
u_chan_i.u_accum.wdata_4[51]/D, 013    -0.308    3.262     2.740     -0.522
same, run 014                          -0.034    2.989     2.501     -0.488
u_chan_q.u_accum.product_3[35]/D, 013  -0.248    3.232     2.755     -0.477
same, run 014                          -0.082    2.979     2.521     -0.458
u_chan_i.u_accum.wdata_4[35]/D, 013    -0.206    3.262     2.617     -0.645
same, run 014                          +0.104    2.989     2.388     -0.601
=====================================  ========  ========  ========  ========

Latencies are about 0.26 ns shorter with the held trunk, since its loads
carry no wire resistance, while the router's trunk estimate has met1 and
met2 pieces at their own resistance. Both sides of a path move together.
On the ECO's extraction of run 014's 11_drt, setup at the slow corner was
+0.062 ns against +0.071 ns for run 013 (the ECO test in section 4), so
the loss of run 010 did not recur. Detailed routing of run 014 reached 0 markers in its tenth
iteration (number 9), against the ninth for run 013's flow, starting from
35,841 markers against 32,695.

3 Routed database
=================

11_drt on the held trunk ended with 0 router markers, and 55, 5 and 1 nets
in its three antenna rounds. Two faults were found on it:

- One signal net (``net13013``, a scan enable branch, met3 side ratio 917
  against 400 at ``place13010/A``) stayed over the antenna ratio, because
  repair_antennas judges the global route and put its diodes on other
  pins. Fix: pins still over the ratio get their own diodes
  (``flow/antenna_pins.tcl``). On a copy, two such rounds left 0 nets.
- The trunk report passed on layer and width (0 um off the rule, 2,215
  stacks), and its new spacing part failed: 380 signal shapes on met3
  within 0.6 um of a trunk via pad (74.52 um in the band), always where a
  stack or a met3-to-met4 via leaves a row straight up, so that no
  segment covers the pad and the held form was the bare via. Fix: such
  pads are held as squares of the rule's width grown by the layer's
  spacing. On the copy, routed again, the report gave TRUNK PASS with 0
  shapes in the band.

The same spacing part gives 0 shapes in the band for run 013's flow on
met3 and met4, whose layer part fails as in run 013.

4 ECO round with the held trunk
===============================

The ECO was run once with a round to do, on the copy above in a folder of
its own at 4 threads. A script not kept in the repository took out one
hold buffer (``hold13620``) and joined ``ref_i_code[11]`` straight to
``input13148/A``, and dropped that net's wire. The ECO's log:

.. code-block:: text

   flow:   2.4 min  before: ss_100C_1v60 setup 0.062 tns 0.0 hold -0.151, ff_n40C_1v95 setup 2.292 tns 0.0 hold -0.051 (ns)
   flow:   3.8 min  6 nets to route again
   flow:   3.8 min  incremental global route done, 0 overflowing gcells
   flow:   7.2 min  detailed route: 0 violations
   flow:   8.6 min  round 1, extracted: ss_100C_1v60 setup 0.062 tns 0.0 hold 0.210, ff_n40C_1v95 setup 2.292 tns 0.0 hold 0.079 (ns), 0 slew and 0 capacitance pins over the limit

Two buffers were added and one cell resized. The trunk was held through
the incremental global route and the detailed route, which found no route
guide missing, and released before the save. The trunk report on the
ECO's database gave TRUNK PASS, 0 shapes in the band, and every one of
the 772 trunk nets with the same length by layer as before the round.

5 Gate clones and their taps
============================

The 664 nets from a gate clone to its tap carried most of run 013's
met1/met2 trunk (6,391 um). Two ways were weighed: wiring them by script
like the rest, or letting each clone drive its registers as the last
stage. In the typical Liberty view, sdlclkp_4 gives 164 ps of rising
transition into 52 fF, where clkbuf_16 gives about 73 ps. A tap's load is
about 40 to 50 fF (12 clock pins and up to 80 um of wire), and run 013's
clock report gave 94 ps at the clock pins at typical with the taps (118 ps
in sign-off's ``clocks``, against 150 ps). A clone in the tap's place would
break that bar unless it drove about half as many pins, which would
double the clones and their enable buffers. The short nets are therefore
wired by script with the rest; run 014 placed their stacks and met3 hops
in the band without a marker.

6 Not run
=========

- Run 014's build did not go on past 11_drt: the two fixes above went
  into the flow, and the release run (run 015) starts from an empty build.
- The extraction comparison of the worst paths is in run 015's record.
