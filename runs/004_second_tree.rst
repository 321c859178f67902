.. ---------------------------------------------------------------------------
.. 004_second_tree.rst  --  second clock tree, routed without sign-off
.. ---------------------------------------------------------------------------

=============================================
Run 004: second clock tree, routed to GDS
=============================================

The second tree (commit b5bbbf9) puts the nine gates in a bank around the
root at the core centre, with their own half spines and branches, at most
30 registers a tap and two leaf levels under every tap. Long trunk route
guides on met1 and met2 are moved to met3 and met4 before detailed
routing. The run reached GDS with no overflow, no router marker, and
antenna violations cut from 54 nets to 0 in two repair rounds. The
sign-off command was not run on it.

The own clock report on the extracted final database is given below.

=========  ========  ========  =========  ===================  ==================
Corner     Min (ns)  Max (ns)  Skew (ns)  Worst net slew (ns)  Clock-pin slew (ns)
=========  ========  ========  =========  ===================  ==================
slow       3.316     3.927     0.611      0.708                0.397
typical    1.767     2.100     0.333      0.469                0.257
fast       1.181     1.408     0.227      0.351                0.183
=========  ========  ========  =========  ===================  ==================

CLOCK FAIL at the slow corner: insertion 3.927 ns against 3.5 ns, skew
0.611 ns against 0.6 ns, transition 0.708 ns against 0.5 ns, on the long
branches of the pipeline gates to the west edge. Against run 003 the skew
fell from 4.39 to 0.61 ns in the same report. The trunk report gave TRUNK
FAIL: 38.2 mm on met3 and 23.9 mm on met4 at 0.60 um, but 6.25 mm in 1,116
short pieces on met1 and met2, because the global router ignores the
clock layer range and the detailed router makes short hookups there.

An ECO round on extracted parasitics measured setup -2.322 ns on 572
endpoints at the slow corner, resized 1,561 cells and brought the
resizer's figure to -0.099 ns, but its incremental global route had not
finished after 25 minutes and was stopped, so no ECO database exists.
The main cause of the gap is the wire model of the earlier stages: the
extracted wire capacitance is about twice what the technology LEF gives,
so the wire estimates of every stage need calibrating. Meeting the clock
limits likely needs the wide gates (pipeline, accumulation) split or
cloned so that their loads are local.
