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

![Routed design, run 003](runs/figures/routed.png)

The picture shows the routed design of run 003: the channel Q macro row
in the south, the channel I row in the north, and the logic of both
channels in the centre band between them, with the APB pins on the north
edge and the ADC inputs on the west.

## Targets and results

The first full sign-off run (run 003, layout built at commit 21f7a2e)
ended in SIGNOFF FAIL: 26 checks passed and antenna, slack, clocks and
electrical failed. The design is **not signed off**. Every miss stands in
`signoff/pending` with its figure and cause.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Corrected samples per cycle, per channel | at least 1.0 | 1.0 | run 003, bench `workload` |
| Weight update interval | at most 4,096 cycles | 4,096 | run 003, bench `workload` |
| Latency, raw code to corrected output | at most 11 cycles | 10 | run 003, bench `workload` |
| Setup, func, ss_100C_1v60 with aging and OCV | slack at least 0 | -3.536 ns (missed) | run 003 |
| Setup, func, tt and ff | slack at least 0 | +1.698 ns, +2.155 ns | run 003 |
| Hold, func, ss and ff | slack at least 0 | -0.509 ns, -0.198 ns (missed) | run 003 |
| Shift mode, ss | slack at least 0 | -9.82 ns recovery from rst_n (missed) | run 003 |
| Clock insertion delay, slow corner | at most 3.5 ns | 3.859 ns mean arrival (missed) | run 003, sign-off figure |
| Clock skew | at most 0.6 ns | 1.669 ns (missed) | run 003, sign-off figure |
| Transition, data | at most 1.0 ns | 5,810 pins over at ss (missed) | run 003 |
| Transition, clock pins at typical | at most 150 ps (sign-off) | 580 ps (missed) | run 003 |
| Static IR drop per rail | at most 3% | 0.074% | run 003 |
| Trunk length on met3/met4 at double width | all | 816 segments on met1/met2 (missed) | run 003, trunk report |
| DRC, LVS, router markers | none | 0, clean, 0 | run 003 |
| Power at the workload | | 92.95 mW | run 003 |
| Utilization | 46% at freeze | 46.20% placed, 47.75% routed | runs 002, 003 |
| RTL coverage, lines / branches | 90% / 90% | 99.7% / 98.1% | run 003 |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95.0% | run 003 |

Figures of run 003 are in `runs/signoff.csv`, written by `signoff run
--record`.

## What is closed and what is open

The RTL is frozen at commit 3810fc6, with a core of 2,415.46 x 1,610.24 um
and a die of 2,439.38 x 1,632.00 um at 46% utilization (`doc/plan.rst`
section 7.1). After the freeze an RTL change needs a reason from a report,
a review or a failing test.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the
review table (`doc/design_review.rst`), the bit-exact model, the full RTL
at CAL_STAGES = 4, the self-checking bench with eleven runs, the
constraints for both modes, and the flow from synthesis to GDS, with scan
stitching, the scripted clock trunk, routing and fill. On run 003 the
bench, gate-level runs, equivalence, crossings, DRC, LVS, routing, power
and IR drop pass.

Open, with their causes in `runs/003_first_full_pass.rst`: setup at the
slow corner, hold at every corner, shift-mode reset timing, slew and
capacitance, clock-pin slew and skew, one antenna net, and the trunk's
layers. Their fix is the ECO stage on extracted parasitics and a layer
range on the trunk nets. The design exceeds the planned size (57,571
placed cells against 37,000, `doc/plan.rst` section 10), and the locked
limit `cells` is twice the specification's plan (`signoff/pending`). The
own clock report counts antenna diodes as clock pins. Two mutants survive
with no port able to show them (`doc/plan.rst` section 11.2).

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with read_slang, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3, GNU make and the sky130A PDK with the
sky130 SRAM macros under `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: every check that CI runs (`scripts/ci.sh`), closing with `N passed, M failed` |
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
