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

![Routed design, run 008](runs/figures/routed.png)

The picture shows the routed design of run 008, from which release 1.1
is taken: the channel Q macro row in the south, the channel I row in the
north, and the logic of both channels in the centre band between them,
with the APB pins on the north edge and the ADC inputs on the west.

## Targets and results

Release 1.1 is run 008 (flow at commit e5a5053, record in
`runs/008_release_1_1.rst`), built by `make signoff` in a build folder
that started empty. Its ECO stage ran as the stage's own command next to
that folder and was taken in (the record says how). The sign-off command
gave SIGNOFF FAIL: 24 checks passed, and routing, LVS and DRC fail at five
places where a trunk wire that the ECO put back shorts to a signal wire
(see below). The design is **not signed off**. Every miss stands in
`signoff/pending` with its figure and cause. Timing into and out of the
SRAMs is an estimate, because their Liberty views are typical only and
their address and mask tables end at 0.04 ns of input slew
(`doc/plan.rst` section 9).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Corrected samples per cycle, per channel | at least 1.0 | 1.0 | run 008, bench `workload` |
| Weight update interval | at most 4,096 cycles | 4,096 | run 008, bench `workload` |
| Latency, raw code to corrected output | at most 11 cycles | 10 | run 008, bench `workload` |
| Setup, func and shift, every corner, ss with aging and OCV | slack at least 0 | +0.022 ns at ss | run 008, sign-off |
| Hold, func and shift, every corner | slack at least 0 | +0.060 ns | run 008, sign-off |
| Shift mode, recovery and removal | slack at least 0 | met | run 008, sign-off |
| Clock insertion delay, slow corner | at most 3.5 ns | 2.733 to 3.060 ns | run 008, own clock report |
| Clock skew | at most 0.6 ns | 0.326 ns | run 008, own clock report |
| Clock net transition, slow corner | at most 0.5 ns | 0.362 ns | run 008, own clock report |
| Clock-pin slew at typical | at most 150 ps (sign-off) | 92 ps (114 ps in sign-off) | run 008, own clock report and sign-off `clocks` |
| Transition and capacitance, data | at most 1.0 ns | met | run 008, sign-off |
| SRAM address slew (plan section 9) | at most 0.25 ns | 20 pins at 0.250 to 0.412 ns (missed) | run 008, ECO report |
| Static IR drop per rail | at most 3% | 0.060% (vccd1), 0.051% (vssd1) | run 008, sign-off |
| Trunk length on met3/met4 at double width | all | 9,885 um on met1/met2 (missed) | run 008, trunk report |
| DRC, LVS, router markers | none | 25 spacing markers, 5 shorts, 41 markers (missed) | run 008, sign-off |
| Power at the workload | | 84.47 mW | run 008, sign-off |
| Utilization | 46% at freeze | 46.78% placed, 48.24% final | run 008 |
| RTL coverage, lines / branches | 90% / 90% | 99.7% / 98.1% | run 008, sign-off |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95.0% | run 008, sign-off |

The figures in `runs/signoff.csv` are run 008's (`--record`). Slack,
electrical, rebuilt and record failed in that run only for bookkeeping
(pending rows with nothing left under them, the views of run 006, the
figures being written), and passed in a partial sign-off run once the
pending list and views were committed; no full run was made since.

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
the main chain on the flow's own extraction, in up to three rounds
(`runs/007_eco_rounds.rst`), and the hand-off views (`make handoff`,
`doc/integration.rst`, `views/`). On run 008 setup, hold and the shift
mode's recovery and removal at every corner, electrical, clocks,
antennas, IR drop, power, equivalence, gate-level runs, crossings,
coverage and mutants pass, and the own clock report, floorplan check,
scan shift and reset X check pass. Mutant 92 survives in sign-off but is
proved harmless at every port of the Farrow unit (`make proof-farrow`,
`doc/plan.rst` section 11.2).

Open, with causes in `runs/008_release_1_1.rst` and `signoff/pending`:
the ECO's detailed router damages the trunk's wide-rule wires when it
writes them back (85 nets each time); the ECO puts them back, but at five
places the router had moved a trunk wire and routed a signal net over its
old path, which gives 5 LVS shorts and the routing and DRC markers. The
trunk also keeps 9,885 um of met1 and met2 from the routers' pin access.
Twenty SRAM address pins of release 1.1 exceed the plan's 0.25 ns bound,
which sign-off does not judge. The design exceeds the planned size
(57,571 placed cells against 37,000, `doc/plan.rst` section 10).

Work since release 1.1 goes at the cause, so that no detailed route runs
after 11_drt. Run 011 (`runs/011_preroute_repair.rst`, flow at commit
82efeb8) repairs before detailed routing: the weak buffers at SRAM
address and mask pins become `buf_4` in 10_grt, and 11_drt repairs on
10_grt's antenna routes before it routes. The routed design's own
extraction went from 216 slew misses to 38 (none at an SRAM pin) and
setup from +0.012 to +0.081 ns, but those 38 pins, 1.00 to 1.12 ns,
still made the ECO run two rounds, whose routes rewrote 86 trunk nets,
and sign-off's routing check found 2 shorts between trunk and signal
nets on the result. The repair in
11_drt now keeps a 30% slew margin; that change has not yet been routed,
and no run since release 1.1 has reached sign-off. The ECO takes 11_drt
unchanged when its extraction shows no miss.

Two earlier approaches are recorded but their scripts are not in this
repository: the trunk held as special nets through the ECO's routes (run
009, stuck at 479 met3 spacing markers in an antenna round) and the trunk
wired by script on met3 and met4 (run 010, TRUNK PASS and no router
marker at 11_drt, but -0.308 ns of setup and no finished ECO). Both were
on a branch that was not kept. Detailed routing leaves signal wire within
the trunk's 0.6 um rule spacing in places (run 009), which no check of
the project measures.

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3, GNU make and the sky130A PDK with the
sky130 SRAM macros under `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: every check that CI runs (`scripts/ci.sh`), closing with `N passed, M failed`; the flow to scan stitching (8 threads) and the checks that need no layout run side by side, about 18 minutes on 15 cores |
| `make` | the flow to the final GDS |
| `make signoff` | rebuild to GDS, then the signoff command and the own checks (hours, outside CI) |
| `make synth`, `floorplan`, `taps`, `pdn`, `scan`, `gplace`, `dplace`, `stitch`, `cts`, `route`, `final`, `gds`, `eco` | one stage with what it needs |
| `make scan-shift`, `reset-xcheck`, `clock-report`, `trunk-report` | the own checks on a database |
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
