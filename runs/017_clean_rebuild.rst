.. ---------------------------------------------------------------------------
.. 017_clean_rebuild.rst  --  release 1.3 rebuilt from an empty build folder
.. ---------------------------------------------------------------------------

==================================================
Run 017: release 1.3 rebuilt from an empty folder
==================================================

Run 016, from which release 1.3 is taken, was not one run from an empty
build folder: its stages to the clock tree came from run 015's build at
4c78cbc (run 016, section 1). Run 017 builds the release commit b456fc5
once end to end from an empty build folder, to show that the committed
files alone give the released design.

1 What was run
==============

In a fresh clone of b456fc5 on 15 cores, with ``build/`` linked to an
empty folder and the Makefile's thread counts (FLOW_THREADS = 4,
ROUTE_THREADS = 8):

1. ``make signoff SIGNOFF_ARGS=--record``: synthesis to GDS, hand-off,
   sign-off and own checks in 114 min 6 s. Verdict ``SIGNOFF PASS
   katowice_cal: 31 passed; not applicable: frozen, levels, record``; own
   checks 8 passed, 0 failed; ``runs/signoff.csv`` was written equal to
   the committed file, so the clone had nothing to commit.
2. ``make signoff`` again in the same clone: the stamps were unchanged
   and no stage reran. Sign-off and own checks took 29 min 31 s. Verdict
   ``SIGNOFF PASS katowice_cal: 32 passed; not applicable: frozen,
   levels``, with ``record`` passing 18 of 18 items; own checks 8 passed,
   0 failed.
3. ``signoff run signoff/katowice_cal.toml --release`` on the same build,
   with its own output folder (section 3).

Stage times, in seconds:

============  ========  ============  ========
Stage         Seconds   Stage         Seconds
============  ========  ============  ========
1_synth       28        9_cts         224
2_floorplan   5         9_trunk       112
6_gplace      669       10_grt        303
7_dplace      17        11_drt        2,636
8_stitch      43        12_eco        551
13_final      94        handoff       371
sign-off      1,563     second run    1,562
============  ========  ============  ========

The other stages (3_taps, 4_pdn, 5_scan) took 1 to 6 s each.

2 Comparison with run 016
=========================

Every file of the build was compared with run 016's build folder:

- The databases of all thirteen stages, 2_floorplan to final, are equal
  byte for byte, and so are the synthesized netlist, the final DEF and
  netlists, and the trunk router's solution.
- Every stage report (text, antenna and DRC reports, path tables,
  pictures) is equal; only the files that hold a stage's seconds differ.
- The hand-off's abstract, netlists and the three Liberty models are
  equal. The flow's four SPEF files (11_drt and 12_eco, slow and fast)
  and the hand-off's three differ only in their ``*DATE`` line.
- The final GDS and the hand-off's GDS have the same 10,464,773 records
  as run 016's. Each differs in 479 of them: the library's BGNLIB record
  and 478 structures' BGNSTR records, which hold the dates of writing.
  No shape, reference or property differs.
- ``runs/signoff.csv`` written by ``--record`` equals the committed file,
  so the 16 figures of the release (setup +0.047 ns, hold +0.078 ns,
  84.886 mW, 503,390 um2 of cells, 2.35652e6 um of wire and the rest)
  are this run's as well.

At these thread counts on this machine the flow gave the same design
twice, and run 016's figures, pictures and views stand for a clean build
of b456fc5.

3 Release check
===============

``signoff run signoff/katowice_cal.toml --release`` with its own output
folder, in the same clone on the same build:

.. code-block:: text

   SIGNOFF PASS katowice_cal: 32 passed; not applicable: frozen, levels

It took 23 min 25 s, and its figures line equals the ``--record`` run's.

4 Not met or not run
====================

- The CI lanes were not rerun for this record: the record changes no file
  that a CI step reads.
- Timing into and out of the SRAMs remains an estimate (plan section 9),
  and the design stays above the planned size (plan section 10).
