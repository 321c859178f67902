# Katowice-CAL

Katowice-CAL is the background calibrator of the dual-channel (I/Q)
pipelined ADC of an automotive broadcast receiver. Each channel turns a
20-bit raw stage code into a 14-bit corrected sample in every cycle of the
75 MHz sample clock, with a fixed latency of 10 cycles. A 16-bit reference
converter samples the same input once every 64 cycles; a cubic Farrow
filter interpolates the raw codes to each reference instant, the
regressors' normal equations are accumulated in SRAM, and every 4,096
cycles an update engine takes one normalized gradient step on the stage
weights, back-end gain, offset, cubic term and timing skew. Configuration
and status use a 32-bit APB slave on its own 40 MHz clock. The block is
one flat level on sky130hd with six SRAM macros.

![Routed design, run 013](runs/figures/routed.png)

The picture shows the routed design of run 013, from which release 1.2
is taken: the channel Q macro row in the south, the channel I row in the
north, and the logic of both channels in the centre band between them,
with the APB pins on the north edge and the ADC inputs on the west.

## Targets and results

Release 1.2 is run 013 (record in `runs/013_release_1_2.rst`). `make
signoff` built it at commit 4afb685 in a fresh clone whose build folder
started empty; with its views, figures and pending list committed at
259e0ec, `make signoff` ran again on the same build and gave the verdict

    SIGNOFF OPEN katowice_cal (not signed off): 31 passed; open: faults; not applicable: frozen, levels

The design is **not signed off**. The one open item is the trunk: the
project's trunk report fails (9,943 um of trunk wire on met1 and met2),
and with it the sign-off `faults` check, whose trunk fault needs a
passing report on the clean database. Routing, LVS, DRC, timing,
electrical, clocks, IR drop and the rest pass. Both misses stand in
`signoff/pending`. Timing into and out of the SRAMs is an estimate,
because their Liberty views are typical only and their address and mask
tables end at 0.04 ns of input slew (`doc/plan.rst` section 9).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Corrected samples per cycle, per channel | at least 1.0 | 1.0 | run 013, bench `workload` |
| Weight update interval | at most 4,096 cycles | 4,096 | run 013, bench `workload` |
| Latency, raw code to corrected output | at most 11 cycles | 10 | run 013, bench `workload` |
| Setup, func and shift, every corner, ss with aging and OCV | slack at least 0 | +0.071 ns at ss | run 013, sign-off |
| Hold, func and shift, every corner | slack at least 0 | +0.051 ns | run 013, sign-off |
| Shift mode, recovery and removal | slack at least 0 | met | run 013, sign-off |
| Clock insertion delay, slow corner | at most 3.5 ns | 2.734 to 3.046 ns | run 013, own clock report |
| Clock skew | at most 0.6 ns | 0.312 ns | run 013, own clock report |
| Clock net transition, slow corner | at most 0.5 ns | 0.361 ns | run 013, own clock report |
| Clock-pin slew at typical | at most 150 ps (sign-off) | 94 ps (118 ps in sign-off) | run 013, own clock report and sign-off `clocks` |
| Transition and capacitance, data | at most 1.0 ns | met | run 013, sign-off |
| SRAM address and mask slew (plan section 9) | at most 0.25 ns | met, no pin over | run 013, flow's extraction (ECO report) |
| Static IR drop per rail | at most 3% | 0.060% (vccd1), 0.051% (vssd1) | run 013, sign-off |
| Trunk length on met3/met4 at double width | all | 9,943 um on met1/met2 (missed) | run 013, trunk report |
| DRC, LVS, router markers | none | none | run 013, sign-off |
| Power at the workload | | 84.52 mW | run 013, sign-off |
| Utilization | 46% at freeze | 48.27% final | run 013 |
| RTL coverage, lines / branches | 90% / 90% | 99.7% / 98.1% | run 013, sign-off |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95.0% | run 013, sign-off |

The figures in `runs/signoff.csv` are run 013's (`--record` in the first
run; the second run's `record` check found them equal).

## What is closed and what is open

The RTL is frozen at commit 3810fc6, with a core of 2,415.46 x 1,610.24 um
and a die of 2,439.38 x 1,632.00 um at 46% utilization (`doc/plan.rst`
section 7.1). After the freeze an RTL change needs a reason from a report,
a review or a failing test.

Closed: the specification, the review table, the bit-exact model, the
full RTL at CAL_STAGES = 4, the self-checking bench, the constraints for
both modes, and the flow from synthesis to GDS with scan stitching, the
clock tree by region with gate clones (`doc/plan.rst` section 8.1), the
scripted reset trees (section 8.3), repair in both modes, wire estimates
calibrated against extraction (`runs/005_calibrated_rc.rst`), the ECO in
the main chain on the flow's own extraction, and the hand-off views
(`make handoff`, `doc/integration.rst`, `views/`). Every repair now runs
before detailed routing (`runs/011_preroute_repair.rst` to
`runs/013_release_1_2.rst`): in run 013 the flow's extraction of the
routed design had no setup, hold, slew or capacitance miss, so the ECO
ran no round and the trunk shorts of releases 1.0 and 1.1 are gone. On
run 013 every sign-off check but `faults` passes, and the own clock
report, floorplan check, scan shift and reset X check pass. Mutant 92
survives in sign-off but is proved harmless at every port of the Farrow
unit (`make proof-farrow`, `doc/plan.rst` section 11.2).

Since run 014 the flow on main wires the clk trunk by script on met3 and
met4 (stage 9_trunk, `doc/plan.rst` section 8.1) and holds it through
every route, the ECO's included (`runs/014_scripted_trunk_flow.rst`).
The trunk report now also measures the rule's double spacing. Run 015
took this flow through sign-off (`runs/015_scripted_trunk_signoff.rst`):
the trunk report passed (all 60.2 mm on met3 and met4 at 0.6 um, no
other shape within 0.6 um), and so did timing (setup +0.045 ns, hold
+0.078 ns), electrical, clocks, antennas, IR drop and the own clock,
floorplan, scan and reset checks. Its verdict was SIGNOFF FAIL, because
the trunk's own geometry broke routing, DRC and LVS: 93 met1 shorts at
the clock inverters' output stacks, 634 met3 pads under the minimum
area, 5 via3 pairs and one met4 gap within one net.

Open, with causes in `runs/015_scripted_trunk_signoff.rst` and
`signoff/pending`: the fixes for those four faults are in 9_trunk at
commit 7f868e7, and no routed database has them yet; a full run with
them had not ended when this was written. Release 1.2 (run 013) remains
the released design, and its views, figures and pending list stay
committed. The design exceeds the planned size (65,744 final cells and
57,571 placed against 37,000, `doc/plan.rst` section 10).

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3, GNU make and the sky130A PDK with the
sky130 SRAM macros under `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: every check that CI runs (`scripts/ci.sh`), closing with `N passed, M failed`; the flow to scan stitching, the clock tree and the trunk's wiring (8 threads) and the checks that need no layout run side by side, about 21 minutes on 15 cores |
| `make` | the flow to the final GDS |
| `make signoff` | rebuild to GDS, then the signoff command and the own checks (hours, outside CI) |
| `make synth`, `floorplan`, `taps`, `pdn`, `scan`, `gplace`, `dplace`, `stitch`, `cts`, `trunk`, `grt`, `route`, `eco`, `final`, `gds` | one stage with what it needs |
| `make scan-shift`, `reset-xcheck`, `clock-report`, `trunk-report` | the own checks on a database |
| `make cell-census` | the final cells by function, with count and area |
| `make handoff` | the views for the top level (GDS, abstract, timing models, netlists, parasitics, constraints, grade set-up), each read back |
| `make handoff-views` | `make handoff`, then the abstract and timing models copied to `views/` for committing |
| `make check-floorplan` | the floorplan, pin, macro and scan targets on a placed database |
| `make bench` | the top-level bench through signoff |
| `make unit` | the unit benches of the shared blocks |
| `make cases` | regenerate the bench's cases from the model |
| `make model-long` | the model's convergence runs (minutes) |
| `make paths` | worst setup slack by path class |

Checkpoints and reports go to `build/katowice_cal/`. A stage reruns only
when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `tb/` | the top-level bench and the unit benches |
| `model/` | the bit-exact model, the synthetic converter and the case generator |
| `tests/cases/` | bench cases generated by the model |
| `flow/` | constraints by mode, the grade set-up and one script per flow stage |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, review table and integration datasheet |
| `views/` | the committed abstract and timing models for the top level, written by `make handoff-views` |
| `runs/` | the table of runs and a record of each |
