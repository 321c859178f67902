.. ---------------------------------------------------------------------------
.. 005_calibrated_rc.rst  --  wire estimates fitted to extraction
.. ---------------------------------------------------------------------------

==============================================
Run 005: calibrated wire estimates, old tree
==============================================

Run 005 rebuilt the design from synthesis to GDS with the wire RC of every
stage fitted to the extraction of run 004 (commits d0c6544 and 78cc7a0),
and with the clock tree of run 004. It decided two things: the calibrated
estimates follow the extraction on the worst paths, and global routing
must not carry the trunk's rule. The sign-off command was not run on it,
and it has no ECO.

1 Wire estimates
================

``scripts/calibrate_rc.py`` fitted resistance and capacitance per um of
each layer, and per via, to run 004's routed DEF and its max-calibre
SPEF (40,187 nets). The technology LEF's values give about half of the
extracted capacitance. The fitted values below are now set in every
stage by ``set_estimate_rc``, per layer for global-route estimates and as
the mean over all routed wire for placement estimates.

=======  ==========  ===========  ===============
Layer    fF per um   ohm per um   share of wire
=======  ==========  ===========  ===============
met1     0.1442      1.667        36%
met2     0.1594      1.629        33%
met3     0.1935      0.182        25%
met4     0.1643      0.193        6%
mean     0.1887      2.281        (vias included)
=======  ==========  ===========  ===============

``make rc-check`` took the 20 worst register endpoints at global route
(10_grt.odb), timed them with the LEF's RC and with the calibrated RC,
and then on the routed database with the max-calibre extraction
(11_drt.odb). Its summary is given below.

==========================  ========  =========  ======================
Error against extraction    Mean      Worst      Paths beyond 10%
==========================  ========  =========  ======================
path delay, LEF RC          -7.2%     -18.9%     3
path delay, calibrated RC   +5.9%     +10.0%     1
path load, LEF RC           -20.6%    -43.7%     16
path load, calibrated RC    +6.8%     +29.7%     8
==========================  ========  =========  ======================

The calibrated estimate is within about 10% of the extracted path delay
and is pessimistic: the same paths had -0.093 to +0.131 ns at global
route and +0.336 to +1.145 ns extracted. The LEF's RC was optimistic by
about a fifth of the load. Loads of a few short paths are still off by
up to 30%, because global-route guides follow gcells rather than tracks.
The placement estimate uses one mean for all layers, so it overstates
the resistance of long nets, which are routed on met3 and met4.

2 Global route
==============

The first global route after the tree did not end: with any overflow
left, the router drops the rule of one trunk net and starts its extra
iterations again (GRT-0273), and after 40 minutes it had passed 350
iterations. The overflow that remained was in the gcell rows of the south
SRAMs' read-side pins, where the macro's obstruction leaves no vertical
track in the gcell:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:u_chan_q.u_acc_lo.port1_dout\[3\] net:u_chan_q.u_acc_lo.port1_dout\[4\]
       comment: capacity:1 usage:2 overflow:1
       bbox = (1242.0000, 538.2000) - (1248.9000, 545.1000) on Layer -

The trunk is now routed globally without its rule, which is set again for
the detailed router, and the router may end with overflow only in gcells
beside a macro on nets that have a macro pin, matched against its total.
With that, the first global route ended with no overflow in 50 iterations
(35 s), and so did the route after repair.

3 Figures
=========

The stage figures at ss_100C_1v60 in ``func`` are given below.

=====================  ==========  ==========  ==========  ========  ==========
Stage                  WNS (ns)    TNS (ns)    Hold (ns)   Cells     Time (s)
=====================  ==========  ==========  ==========  ========  ==========
global placement       -0.153      -0.153      \-          60,271    525
scan stitching         -0.395      -0.635      \-          60,376    30
clock tree             +0.023      0           +0.127      62,321    131
global route, repair   -0.189      -1.179      +0.043      62,465    203
detailed route         \-          \-          \-          \-        4,063
final (placement RC)   +0.296      0           0           65,426    \-
=====================  ==========  ==========  ==========  ========  ==========

Detailed routing ended with no router marker and no antenna net after two
antenna rounds. The final database holds 504,803 um2 of standard cells at 48.30%
utilization. Not run on it: the sign-off command, the ECO, and the own
clock and trunk reports, because run 006 replaced its clock tree.
