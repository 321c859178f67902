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

![Routed design, run 022b](runs/figures/routed.png)

The picture shows release 1.3.1's routed design (run 022b): the channel Q
macro row in the south, the channel I row in the north, and the logic of
both channels in the centre band between them, with the APB pins on the
north edge and the ADC inputs on the west.

## Targets and results

Run 022 (record in `runs/022_antenna_rule.rst`) rebuilt every stage of
release 1.3.1, from synthesis on, with the flow files of commit 2e24f49,
in which the flow and sign-off read a copy of the cell LEF where the
diode cell's pin has no gate area (`doc/plan.rst` section 7.4). The
`signoff` command (`--record`) and every own check pass on it:

    SIGNOFF PASS katowice_cal: 31 passed; not applicable: frozen, levels, record

and `signoff run signoff/katowice_cal.toml --release` on the same build,
with the recorded figures compared, gave

    SIGNOFF PASS katowice_cal: 32 passed; not applicable: frozen, levels

The own checks: floorplan, clock and trunk reports of both clocks, cell
census, scan shift (10 of 10 chains), reset X (28 of 28), reset pulse,
and the antenna ratios of the drawn layout (`make antenna-gds`, every cell
and SRAM drawn): ANTENNA GDS PASS, the worst net at 0.837 of its limit
(met4). On release 1.3.1 as built from 03c9d28 the same check failed on
16 nets (worst 7,016.9 against 5,225.5 on met4), which the `signoff`
command's antenna check had passed, since the kit's LEF gave the diode a
gate area (review finding 59).

The design is **not signed off**: version 1.4, which `make signoff` also
builds and checks, passes every check of its sign-off but `goals`, whose
`nets_rerouted` figure (2,112 against 700) is a listed miss, so its
sign-off ends SIGNOFF OPEN (run 023b, section "Version 1.4"); and `make
signoff` has not run end to end on this commit.

Timing into and out of the SRAMs is an estimate, because their Liberty
views are typical only and their address and mask tables end at 0.04 ns
of input slew (`doc/plan.rst` section 9). The figures below are release
1.3.1's from run 022b.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Corrected samples per cycle, per channel | at least 1.0 | 1.0 | run 022b, bench `workload` |
| Weight update interval | at most 4,096 cycles | 4,096 | run 022b, bench `workload` |
| Latency, raw code to corrected output | at most 11 cycles | 10 | run 022b, bench `workload` |
| Setup, func and shift, every corner, ss with aging and OCV | slack at least 0 | +0.034 ns func, +1.162 ns shift, at ss | run 022b, sign-off |
| Hold, func and shift, every corner | slack at least 0 | +0.008 ns at ff | run 022b, sign-off |
| Shift mode, recovery and removal | slack at least 0 | met | run 022b, sign-off |
| Clock insertion delay, slow corner | at most 3.5 ns | `clk` 2.890 to 3.272 ns, `pclk` 1.045 to 1.094 ns | run 022b, own clock report |
| Clock skew | at most 0.6 ns | `clk` 0.382 ns (ss), 0.212 ns (tt), 0.143 ns (ff); `pclk` 0.049, 0.032, 0.024 ns | run 022b, own clock report |
| Clock net transition, slow corner | at most 0.5 ns | 0.399 ns (`clk`), 0.416 ns (`pclk`) | run 022b, own clock report |
| Clock-pin slew at typical | at most 150 ps (sign-off) | 82 ps `clk`, 109 ps `pclk` (109 ps in sign-off) | run 022b, own clock report and sign-off `clocks` |
| Transition and capacitance, data | at most 1.0 ns | met | run 022b, sign-off |
| SRAM address and mask slew (plan section 9) | at most 0.25 ns | met, no pin over | run 022b, flow's extraction (ECO report) and sign-off |
| Static IR drop per rail | at most 3% | 0.060% (vccd1), 0.051% (vssd1) | run 022b, sign-off |
| Trunk on met3/met4 at double width and double spacing, every clock | all | `clk` 31,212 um met3 and 27,499 um met4, `pclk` 502 um and 582 um, none off the rule, no other shape within 0.6 um | run 022b, trunk report |
| Shortest `rst_n` low time | 2.0 ns stated | 0.663 ns needed | run 022b, own reset pulse check |
| DRC, LVS, router markers | none | none | run 022b, sign-off |
| Antenna ratio, drawn layout with cells and SRAMs | at most the technology LEF's limit | worst 0.837 of its limit (met4) | run 022b, own `make antenna-gds` |
| Power at the workload | | 85.04 mW | run 022b, sign-off |
| Utilization | 46% at freeze | 48.32% final | run 022b, sign-off |
| RTL coverage, lines / branches | 90% / 90% | 99.7% / 98.1% | run 022b, sign-off |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95.0% | run 022b, sign-off |

The release's figures in `runs/signoff.csv` were written by run 022b's `--record` sign-off.

## What is closed and what is open

The RTL was frozen at commit 3810fc6 and changed once since, at a2e3176,
for the reset mend (review finding 54, from a failing testbench case).
The core is 2,415.46 x 1,610.24 um and the die 2,439.38 x 1,632.00 um at
46% utilization (`doc/plan.rst` section 7.1).

Closed: the specification, the review table, the bit-exact model, the
full RTL at CAL_STAGES = 4, the self-checking bench, the constraints for
both modes, and the flow from synthesis to GDS with scan stitching, the
clock tree by region with gate clones (`doc/plan.rst` section 8.1), the
scripted reset trees (section 8.3), repair in both modes, wire estimates
calibrated against extraction (`runs/005_calibrated_rc.rst`), the ECO in
the main chain on the flow's own extraction, and the hand-off views
(`make handoff`, `doc/integration.rst`, `views/`). The trunks of both
clocks are wired by script on met3 and met4 (stage 9_trunk, plan section
8.1) and held through every route, the ECO's included. The trunk report
measures the layers, width and double spacing of both and passes, and the
clock report measures both trees. Two mutants survive in sign-off, and
each is proved to change no port of its unit: the hold flag mutant of the
APB bridge (`make proof-bridge`, in CI) and mutant 92 of the Farrow unit
(`make proof-farrow`), `doc/plan.rst` section 11.2.

Antenna rule: the flow and sign-off read run-time copies of the LEF
views, the cells' without the diode's gate area and the SRAMs' with a
gate area on every input pin (`doc/plan.rst` section 7.4). The `signoff`
command's antenna check judges the routed database by those views; the
own check `make antenna-gds` judges the drawn layout, cells and SRAMs
included, layer by layer in the order the wafer is made, against the
technology LEF's limits, and runs in `make signoff` for both
configurations (about 50 minutes each). `make antenna-cases` (in CI)
runs it on three generated layouts whose results are known.

Reset mend: `rst_n` is synchronized once, into `clk`, and the `pclk` side
of the bridge takes its view from that synchronizer's output, so a short
pulse resets both sides or neither (plan section 5.3). The bridge
testbench puts 2 ns pulses that only the `clk` synchronizer sees into
writes in flight: none hangs the bus, where 47 of 100 did on release 1.3's
bridge. `rst_n` must stay low for at least 2.0 ns (`doc/integration.rst`
section 5), which the own reset pulse check (`make reset-pulse`) holds
against the synchronizer's reset pins: they need 0.663 ns (run 022b).

`pclk` trunk: `pclk` enters on met3 at the north edge, its root buffer
stands at the pin, and its nets to the leaf buffers are wired, held and
released with the `clk` trunk: 502.4 um of met3 and 582.1 um of met4 at
0.6 um, inside the trunk report's pass (run 022b).

Open:

- Version 1.4 is not signed off (section below): its goal of at most 700
  nets routed again is missed (2,112), so the design is not signed off.
- `make signoff` has not run end to end on this commit: run 022b built
  the release with `make gds` and run 023b the version 1.4 ECO with `make
  eco-build` on 022b's build folder, and each ran the hand-off, the
  `signoff` command and the own checks by hand, in the order that
  `scripts/signoff_all.sh` runs them.
- The design exceeds the planned size (66,649 final cells against 37,000,
  `doc/plan.rst` section 10), which stays in the pending list.
- Hold at ff is +0.008 ns. It passes sign-off but lies under the flow's
  own repair margin of 0.05 ns, since the release's ECO round repaired
  only an SRAM input.
- The SRAMs' data outputs carry up to 110 um2 of their own met3 or met4
  side area, which the `signoff` command's antenna check does not see;
  only `make antenna-gds` judges it.

## Version 1.4

Version 1.4 adds CLIP_COUNT (offset 0x24 of each channel), a count of the
valid corrected samples that stage 7 clipped, as a functional ECO on
the release's final database (`doc/plan.rst` section 12, review findings
40 to 46). The released design lacks the register. `make eco-build`
starts from release 1.3.1's final database, and the patches apply to its
RTL.

The RTL, model, case generator, bench and document changes are patches in
`eco/`. `make eco-copy` applies them to a copy in `build/v1_4`, and `make
eco-bench` (in CI) runs the patched bench: 12 of 12 runs pass. `make
eco-build` maps the RTL difference at the release's registers (212 cells),
writes it into the release's final database without moving a cell of
the release (stage 14_clip), extracts and repairs new cells only
(15_clip_eco), and writes the final database and GDS (16_clip_final) in
`build/katowice_cal_1_4`. `make eco-handoff` writes its hand-off views.
The ECO's sign-off configuration is `signoff/katowice_cal_1_4.toml`, and
`make signoff` builds and checks the ECO after the release.

Version 1.4 is **not signed off**. Run 023b (record in
`runs/023_eco_misses.rst`) built the ECO again on run 022b's release
(`make eco-build` at 6520c6f, stage 15_clip_eco and what follows it),
wrote its hand-off views (`views/v1_4`) and ran its sign-off with
`--record`:

    SIGNOFF OPEN katowice_cal_1_4 (not signed off): 31 passed; open: goals; not applicable: levels, record

Every other check passes, `electrical`, `slack`, `equiv`, `rtl`,
`frozen`, DRC, LVS, routing, antenna and IR among them. The two misses of
run 022b are mended: stage 15_clip_eco buffers each net that its
extraction still puts over a limit after the resizer's repair, and on a
release path that still misses setup moves the other loads of one
release net behind a new buffer (`eco/clip_misses.tcl`, `doc/plan.rst`
section 12.3, review findings 61 and 62); it now runs up to four
rounds, the last of which found nothing to mend. Open:

- `goals:nets_rerouted`: 2,112 nets routed again against the goal of
  700 (plan section 12.4), listed in the pending list. By a comparison
  of the databases of run 022b, the first detailed route of 14_clip
  changes 1,023 release nets whose pins stay as they were, half of them
  within 4.9 um of a new cell, and the antenna rounds and repair routes
  about 650 more (record section 4). Holding every other net as special
  wiring during the route did not converge (review finding 53).

The drawn layout's antenna check on the ECO's GDS (`make antenna-gds`):
ANTENNA GDS PASS, the worst net at 0.977 of its limit (met4). The own floorplan, clock, trunk, trunk length, scan shift
(10 of 10) and reset X (28 of 28) checks pass (record section 3).

| Figure | Version 1.4 (run 023b) | Release 1.3.1 (run 022b) |
|---|---|---|
| Setup slack at ss, func | +0.128 ns | +0.034 ns |
| Hold slack at ff | +0.009 ns | +0.008 ns |
| Cells, final | 66,983 | 66,649 |
| Nets routed again | 2,112 (goal 700) | |
| Slew / capacitance pins over at ss | 0 / 0 | 0 / 0 |
| Power at the workload | 85.17 mW | 85.04 mW |
| Standard cell area | 508,961 um2 | 505,700 um2 |

## Tools

The project needs the `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), Yosys with read_slang, SymbiYosys with its
abc and yices engines, OpenROAD, Verilator,
Icarus Verilog, KLayout, Python 3, GNU make and the sky130A PDK with the
sky130 SRAM macros under `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: every check that CI runs (`scripts/ci.sh`), closing with `N passed, M failed`; the flow to scan stitching, the clock tree and the trunk's wiring (8 threads) and the checks that need no layout run side by side, about 21 minutes on 15 cores |
| `make` | the flow to the final GDS |
| `make signoff` | rebuild to GDS, then the signoff command and the own checks (hours, outside CI) |
| `make synth`, `floorplan`, `taps`, `pdn`, `scan`, `gplace`, `dplace`, `stitch`, `cts`, `trunk`, `grt`, `route`, `eco`, `final`, `gds` | one stage with what it needs |
| `make scan-shift`, `reset-xcheck`, `reset-pulse`, `clock-report`, `trunk-report` | the own checks on a database |
| `make cell-census` | the final cells by function, with count and area |
| `make antenna-gds` | antenna ratios of the final GDS, cells and SRAMs drawn, layer by layer in process order, the pins named from the final database (about 50 minutes; `ANTENNA_GDS`, `ANTENNA_DB`, `ANTENNA_JOBS`) |
| `make antenna-cases` | that check on three generated layouts of known result |
| `make handoff` | the views for the top level (GDS, abstract, timing models, netlists, parasitics, constraints, grade set-up), each read back |
| `make handoff-views` | `make handoff`, then the abstract and timing models copied to `views/` for committing |
| `make check-floorplan` | the floorplan, pin, macro and scan targets on a placed database |
| `make bench` | the top-level bench through signoff |
| `make unit` | the unit benches of the shared blocks |
| `make cases` | regenerate the bench's cases from the model |
| `make model-long` | the model's convergence runs (minutes) |
| `make model-bounds` | the skew and tone frequencies at which calibration leaves the output worse than at reset (minutes) |
| `make paths` | worst setup slack by path class |
| `make eco-copy`, `eco-bench` | the sources patched for version 1.4 in `build/v1_4`, and their bench through signoff |
| `make eco-build`, `eco-handoff` | the version 1.4 ECO on the release's final database, and its hand-off views |
| `make trunk-compare` | every trunk net of the ECO against its release length on each layer |
| `make proof-bridge`, `proof-farrow` | the proofs that the two surviving mutants change no port, each with a planted fault that must fail |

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
| `eco/` | the version 1.4 patches, the RTL difference at the release's registers and the ECO's stage scripts |
| `views/` | the committed abstract and timing models for the top level, written by `make handoff-views` |
| `runs/` | the table of runs and a record of each |
