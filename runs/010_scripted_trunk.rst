.. ---------------------------------------------------------------------------
.. 010_scripted_trunk.rst  --  trunk wired by script, routed on a branch
.. ---------------------------------------------------------------------------

====================================================
Run 010: trunk wired by script, on a branch
====================================================

Run 010 routed run 009's clock tree (its 9_cts.odb) with the trunk wired
by script on met3 and met4 and held as special nets through global and
detailed routing, as on branch ``work/eco-hold`` at commit 06d9944.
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
start from (``grt::have_routes`` false), since the 772 trunk nets and
215 other nets of the scripted 11_drt have no route guides. The ECO must
keep the trunk held through its incremental global routes as well, and
must close the 0.308 ns of setup. Neither has been tried.
