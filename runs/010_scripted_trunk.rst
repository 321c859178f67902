.. ---------------------------------------------------------------------------
.. 010_scripted_trunk.rst  --  trunk wired by script, routed on a branch
.. ---------------------------------------------------------------------------

====================================================
Run 010: trunk wired by script, on a branch
====================================================

Run 010 routed run 009's clock tree (its 9_cts.odb) with the trunk wired
by script on met3 and met4 and held as special nets through global and
detailed routing, as on branch ``work/eco-hold`` at commit 06d9944.
That branch was not kept, so the scripts of this run are not in this
repository.
``make grt`` and ``make route`` ran at 4 threads in a build folder of
their own. The run ends before the ECO, so it has no sign-off, and the
flow on main does not include it.

1 What changed against run 008
==============================

Each trunk pin gets a via stack from its pin to met3. Stack points are
ranked so that a met1 pad keeps the layer's spacing from the cell's
sides and from neighbouring pins, which removes the 6 met1 markers of the
earlier try at gate-clone stacks. The trunk stays held through every
antenna round of 11_drt, so no diode joins a trunk net and no trunk wire
is lost (the earlier try lost 11 nets in its first round). Held trunk
shapes include the rule's spacing, widened by the layer's spacing on
each side of every met3 and met4 segment.

2 Results
=========

The results below are from the stage reports and from the project's
trunk report on 11_drt.odb.

==================================  ====================  ====================
Figure                              Run 008 (routers)     Run 010 (script)
==================================  ====================  ====================
global route time                   312 s at 8 threads    702 s at 4
setup at global route, ss           -0.105 ns             -0.145 ns
detailed route time                 2,234 s at 8          4,887 s at 4
router markers after 11_drt         0                     0
nets failing the antenna rule       0                     0
trunk on met3 / met4 at 0.6 um      43,838 um in all      32,947 / 30,740 um
trunk on met1 / met2                9,885 um              0 um
pin via stacks                      \-                    2,215
trunk report                        TRUNK FAIL            TRUNK PASS
setup at ss, flow's extraction      +0.012 ns             -0.308 ns
==================================  ====================  ====================

The scripted trunk is longer than the routers' (63.7 mm against 53.7
mm), and setup at the slow corner starts the ECO 0.32 ns worse than run
008's 11_drt.

3 Not finished
==============

The ECO stopped at its first round: the global router found no routes to
start from (``grt::have_routes`` false), since the 772 trunk nets of the
scripted 11_drt have no route guides. Three test runs of the ECO on a
copy of this 11_drt, in a scratch folder with the branch's flow (tries 2 and 3 as at 6670013), gave
the results below.

====  ===========================================================
Try   Result
====  ===========================================================
1     stopped at the first round's global route (no route guides)
2     trunk held through the incremental global routes as well: the
      first held route ended at 0 markers with 0 trunk nets changed;
      the antenna round's route stopped on a held tap pin without an
      access point (DRT-1231), since access points were rebuilt
      without the held trunk after each route
3     access points no longer rebuilt: every held route, the antenna
      rounds' included, ended at 0 markers with 0 trunk nets changed;
      the round then stopped at check_placement (DPL-0033, padding
      at a conb_1 tie cell beside a decap cell), before any save
====  ===========================================================

Setup after the first round's repair was +0.067 ns at ss by the estimates;
no extraction of an ECO result was made. The padding fault, the 0.308 ns
of setup at 11_drt against run 008's +0.012 ns, whose cause has not been
looked into, and a sign-off run are open.
