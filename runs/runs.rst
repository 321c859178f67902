.. ---------------------------------------------------------------------------
.. runs.rst  --  table of flow runs
.. ---------------------------------------------------------------------------

=============
Flow runs
=============

Every run of the flow that decided something is listed below, with its
record. Slack is at ss_100C_1v60 in the functional mode with the grade's
derates, against ideal clocks for runs that end before the clock tree,
and from sign-off's extracted timing for routed runs. Cells exclude taps
and macros, and cell area is the standard cells' area in the last stage
report of the run. A dash marks a figure that the run did not record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Utilization
     - Record
   * - 001
     - 827bf49 (default ABC script)
     - detailed placement
     - -4.160
     - -1559
     - \-
     - \-
     - \-
     - 46,846
     - \-
     - 46.49%
     - 001_default_abc.rst
   * - 002
     - 827bf49
     - detailed placement
     - +0.199
     - 0
     - \-
     - \-
     - \-
     - 57,571
     - \-
     - 46.20%
     - 002_delay_abc.rst
   * - 003
     - 21f7a2e
     - routed, GDS, full sign-off
     - -3.536
     - see record
     - -0.509
     - 0
     - 0
     - 62,318
     - 483,522
     - 47.75%
     - 003_first_full_pass.rst
   * - 004
     - b5bbbf9
     - routed, GDS (own checks only, no sign-off run)
     - -0.078 at global route
     - -0.286
     - +0.054
     - 0
     - 0
     - 62,027
     - \-
     - 47.59%
     - 004_second_tree.rst
   * - 005
     - 78cc7a0
     - routed, GDS (no ECO, no sign-off run)
     - -0.189 at global route
     - -1.179
     - +0.043
     - 0
     - 0
     - 65,426
     - 504,803
     - 48.30%
     - 005_calibrated_rc.rst
   * - 006
     - 41a73e1 (release 1.0, database before the ECO)
     - routed, GDS, full sign-off
     - +0.024
     - 0
     - -0.409 (shift removal)
     - 0
     - 1
     - 62,568 at global route
     - 501,520
     - 48.01% at global route
     - 006_release_1_0.rst
   * - 007
     - 91cf028 (ECO in rounds)
     - routed, GDS, full sign-off
     - +0.031
     - 0
     - +0.060
     - 0
     - 204 (trunk stubs)
     - 65,785
     - 502,401
     - 48.24%
     - 007_eco_rounds.rst
   * - 008
     - e5a5053 (release 1.1)
     - routed, GDS, full sign-off
     - +0.022
     - 0
     - +0.060
     - 0
     - 25 (trunk put back over signal wire)
     - 65,822
     - 502,377
     - 48.24%
     - 008_release_1_1.rst
   * - 009
     - 9d55ab0 to 40687ac (trunk held in the ECO)
     - routed; ECO not finished, no sign-off run
     - +0.012 (flow's extraction of 11_drt)
     - 0
     - +0.059
     - 0
     - \- (3 held-route markers in the ECO's first route)
     - 62,587 at global route
     - 493,835 at global route
     - 48.02% at global route
     - 009_eco_hold.rst
   * - 010
     - 06d9944 on work/eco-hold, not kept (scripted trunk)
     - routed at 4 threads from run 009's tree; ECO stopped, no sign-off run
     - -0.308 (flow's extraction of 11_drt)
     - -1.6
     - +0.080
     - 0
     - 0 router markers; trunk report TRUNK PASS
     - \-
     - \-
     - \-
     - 010_scripted_trunk.rst
   * - 011
     - 82efeb8 (repair before detailed routing)
     - ECO in 2 rounds and final; sign-off's routing check only
     - +0.081 (flow's extraction of 11_drt)
     - 0
     - +0.050
     - 0
     - 2 shorts, 6 met3 spacing markers (sign-off routing)
     - \-
     - \-
     - \-
     - 011_preroute_repair.rst
   * - 012
     - 69b11c0 (30% pre-route slew margin)
     - sign-off (SIGNOFF FAIL) and own checks
     - +0.046
     - 0
     - +0.058
     - 0
     - 1 short, 7 spacing markers (m1.2 1, m2.2 2, m3.2 4)
     - 65,758
     - 503,902
     - 48.28%
     - 012_preroute_margin.rst
   * - 013
     - 4afb685 (release 1.2)
     - routed, GDS, full sign-off (SIGNOFF OPEN), no ECO round
     - +0.071
     - 0
     - +0.051
     - 0
     - 0
     - 65,744
     - 503,841
     - 48.27%
     - 013_release_1_2.rst
   * - 014
     - d6691b9 (trunk wired by script, 9_trunk)
     - detailed route and the ECO's extraction (ECO test on a copy)
     - +0.062
     - 0
     - \-
     - 0
     - 0 router markers; 380 signal shapes inside the trunk's spacing
     - \-
     - \-
     - \-
     - 014_scripted_trunk_flow.rst
   * - 015
     - 4c78cbc and d5a9805 (scripted trunk, first sign-off)
     - sign-off (SIGNOFF FAIL on the trunk's geometry) and own checks
     - +0.045
     - 0
     - +0.078
     - 0
     - 93 met1 shorts, 634 met3 min-area, 5 via3 and 1 met4 spacing (trunk)
     - 65,762
     - 503,430
     - \-
     - 015_scripted_trunk_signoff.rst
   * - 016
     - 7f868e7 (release 1.3)
     - routed, GDS, full sign-off (SIGNOFF PASS), one ECO round
     - +0.047
     - 0
     - +0.078
     - 0
     - 0
     - 65,748
     - 503,390
     - 48.26%
     - 016_release_1_3.rst
   * - 017
     - b456fc5 (release 1.3, empty build folder)
     - full rebuild to GDS, sign-off (SIGNOFF PASS), ``--release``; equal to run 016
     - +0.047
     - 0
     - +0.078
     - 0
     - 0
     - 65,748
     - 503,390
     - 48.26%
     - 017_clean_rebuild.rst
   * - 018
     - dbd2d12 (version 1.4 ECO on run 016's database, two repair rounds; one round at cbc03e8)
     - sign-off of the ECO: SIGNOFF OPEN (electrical: 26 slew and 3 capacitance pins over at ss, 49 and 5 with one round; goals: 2,140 nets routed again against 700); not signed off
     - +0.033
     - 0
     - +0.078
     - 0
     - 0
     - 66,116
     - 506,796
     - 48.35%
     - 018_release_1_4.rst
   * - 019
     - 26e30c9 (version 1.4 ECO on run 016's database: chains by least detour, far inputs split at placement, kept wires; held route tried at e12359c)
     - sign-off of the ECO: SIGNOFF OPEN (goals: 2,025 nets routed again against 700; electrical passes); not signed off
     - +0.031
     - 0
     - +0.078
     - 0
     - 0
     - 66,096
     - 506,676
     - 48.35%
     - 019_release_1_4.rst
   * - 020
     - a2e3176 to a53faee (release 1.3.1: reset mend, pclk trunk under the trunk rule, trunk 3 um from macros, SRAM-input ECO round, trunk notches filled, decap cells beside and2_0 removed)
     - sign-off and --release: SIGNOFF PASS; signed off (9853d48's final database: SIGNOFF FAIL on 3 npc.2 markers)
     - +0.013
     - 0
     - +0.017
     - 0
     - 0
     - 65,528
     - 502,770
     - 48.25%
     - 020_release_1_3_1.rst
   * - 021
     - 8262e90 (make signoff from a clean checkout, release 1.3.1 and the version 1.4 ECO); 686a87b for the ECO's second sign-off
     - make signoff: release SIGNOFF PASS, version 1.4 SIGNOFF FAIL (rebuilt, routing, drc, electrical, faults, record; goals open); at 686a87b version 1.4 SIGNOFF FAIL (electrical; goals open); not signed off
     - +0.013
     - 0
     - +0.017
     - 0
     - 0
     - 65,528
     - 502,770
     - 48.25%
     - 021_make_signoff.rst
   * - 022
     - 03c9d28 (022a: release 1.3.1 rebuilt, antenna check of its GDS, ECO to 15_clip_eco round 1); 2e24f49 (022b: release with the cell LEF copy, the ECO's second repair)
     - 022a: make antenna-gds FAIL (16 nets); 022b: release SIGNOFF PASS (--record and --release), make antenna-gds PASS; version 1.4 SIGNOFF FAIL (slack -0.0017 ns, electrical 6 slew pins; goals open), make antenna-gds PASS; not signed off
     - +0.034
     - 0
     - +0.008
     - 0
     - 0
     - 66,649
     - 505,700
     - 48.32%
     - 022_antenna_rule.rst
   * - 023
     - 6520c6f (version 1.4's ECO again on run 022b's release: the repair's leftover slew and setup misses mended, four rounds)
     - version 1.4 SIGNOFF OPEN (goals: nets_rerouted 2,112 against 700); release not run again; not signed off
     - +0.128
     - 0
     - +0.009
     - 0
     - 0
     - 66,983
     - 508,961
     - 48.41%
     - 023_eco_misses.rst
