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

![Routed design, run 021](runs/figures/routed.png)

The picture shows release 1.3.1's routed design (run 021): the channel Q
macro row in the south, the channel I row in the north, and the logic of
both channels in the centre band between them, with the APB pins on the
north edge and the ADC inputs on the west.

## Targets and results

`make signoff` ran once on a clean checkout of 8262e90 with an empty build
folder (run 021, record in `runs/021_make_signoff.rst`). It rebuilt
release 1.3.1 to GDS, built the version 1.4 ECO on release 1.3.1's final
database, and checked both:

    SIGNOFF PASS katowice_cal: 31 passed; not applicable: lock, frozen, levels
    SIGNOFF FAIL katowice_cal_1_4 (not signed off): 26 passed; failed: routing, drc, electrical, rebuilt, faults, record; open: goals; not applicable: levels

The design is **not signed off**, because version 1.4, which `make
signoff` builds and checks, fails (section "Version 1.4"). Release 1.3.1
passes every check of the `signoff` command and every own check: the
floorplan, clock and trunk reports of both clocks, the cell census, scan
shift, reset X and reset pulse checks. The clone of run 021 could not
reach the locked limits, so `lock` compared nothing there.
`signoff run signoff/katowice_cal.toml --release` on the same build, with
the locked limits in reach, gave

    SIGNOFF PASS katowice_cal: 32 passed; not applicable: frozen, levels

Timing into and out of the SRAMs is an estimate, because their Liberty
views are typical only and their address and mask tables end at 0.04 ns
of input slew (`doc/plan.rst` section 9). The figures below are release
1.3.1's from run 021.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Corrected samples per cycle, per channel | at least 1.0 | 1.0 | run 021, bench `workload` |
| Weight update interval | at most 4,096 cycles | 4,096 | run 021, bench `workload` |
| Latency, raw code to corrected output | at most 11 cycles | 10 | run 021, bench `workload` |
| Setup, func and shift, every corner, ss with aging and OCV | slack at least 0 | +0.013 ns func, +1.229 ns shift, at ss | run 021, sign-off |
| Hold, func and shift, every corner | slack at least 0 | +0.017 ns at ff | run 021, sign-off |
| Shift mode, recovery and removal | slack at least 0 | met | run 021, sign-off |
| Clock insertion delay, slow corner | at most 3.5 ns | `clk` 2.896 to 3.286 ns, `pclk` 1.042 to 1.091 ns | run 021, own clock report |
| Clock skew | at most 0.6 ns | `clk` 0.390 ns (ss), 0.219 ns (tt), 0.148 ns (ff); `pclk` 0.049, 0.033, 0.024 ns | run 021, own clock report |
| Clock net transition, slow corner | at most 0.5 ns | 0.401 ns (`clk`), 0.415 ns (`pclk`) | run 021, own clock report |
| Clock-pin slew at typical | at most 150 ps (sign-off) | 82 ps `clk`, 108 ps `pclk` (108 ps in sign-off) | run 021, own clock report and sign-off `clocks` |
| Transition and capacitance, data | at most 1.0 ns | met | run 021, sign-off |
| SRAM address and mask slew (plan section 9) | at most 0.25 ns | met, no pin over | run 021, flow's extraction (ECO report) and sign-off |
| Static IR drop per rail | at most 3% | 0.060% (vccd1), 0.051% (vssd1) | run 021, sign-off |
| Trunk on met3/met4 at double width and double spacing, every clock | all | `clk` 31,212 um met3 and 27,499 um met4, `pclk` 502 um and 582 um, none off the rule, no other shape within 0.6 um | run 021, trunk report |
| Shortest `rst_n` low time | 2.0 ns stated | 0.668 ns needed | run 021, own reset pulse check |
| DRC, LVS, router markers | none | none | run 021, sign-off |
| Power at the workload | | 85.03 mW | run 021, sign-off |
| Utilization | 46% at freeze | 48.25% final | run 021, sign-off |
| RTL coverage, lines / branches | 90% / 90% | 99.7% / 98.1% | run 021, sign-off |
| Mutants caught, all / control | 85% / 70% | 96.7% / 95.0% | run 021, sign-off |

The release's figures in `runs/signoff.csv` were found again by run 021's `record` check (18 of 18).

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

Reset mend: `rst_n` is synchronized once, into `clk`, and the `pclk` side
of the bridge takes its view from that synchronizer's output, so a short
pulse resets both sides or neither (plan section 5.3). The bridge
testbench puts 2 ns pulses that only the `clk` synchronizer sees into
writes in flight: none hangs the bus, where 47 of 100 did on release 1.3's
bridge. `rst_n` must stay low for at least 2.0 ns (`doc/integration.rst`
section 5), which the own reset pulse check (`make reset-pulse`) holds
against the synchronizer's reset pins: they need 0.668 ns (run 021).

`pclk` trunk: `pclk` enters on met3 at the north edge, its root buffer
stands at the pin, and its nets to the leaf buffers are wired, held and
released with the `clk` trunk: 502.4 um of met3 and 582.1 um of met4 at
0.6 um, inside the trunk report's pass (run 021).

Open:

- Version 1.4 fails sign-off (section below), so the design is not signed
  off.
- The design exceeds the planned size (65,528 final cells against 37,000,
  `doc/plan.rst` section 10), which stays in the pending list.
- Hold at ff is +0.017 ns. It passes sign-off but lies under the flow's
  own repair margin of 0.05 ns, since the release's ECO round repaired
  only an SRAM input.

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

Version 1.4 is **not signed off**. In run 021, `make signoff` on 8262e90
gave

    SIGNOFF FAIL katowice_cal_1_4 (not signed off): 26 passed; failed: routing, drc, electrical, rebuilt, faults, record; open: goals; not applicable: levels

Commit 686a87b fixes the failures that lay in the tree and not in the
ECO's layout: `rebuilt` (the views in `views/v1_4` are renewed), `routing`
and `drc` (16_clip_final fills the trunk's notches again, since the ECO
releases the held trunk without them) and `faults` (the ECO's trunk
report is written before its sign-off). The figures of version 1.4 in
`runs/signoff.csv`, which `record` compares, are renewed from the sign-off
below (`--record`).
16_clip_final, the hand-off and the ECO's sign-off at 686a87b, on
databases of 14_clip and 15_clip_eco equal byte for byte to run 021's,
give (record section 3)

    SIGNOFF FAIL katowice_cal_1_4 (not signed off): 30 passed; failed: electrical; open: goals; not applicable: levels, record

`make signoff` has not been run on 686a87b or later. Two items stay open:

- `electrical`: 5 slew pins and 1 capacitance pin over at ss (3 slew pins
  at tt), all on one net. A `clkbuf_1` that the first repair round put at
  (1002.8, 1020.0) um drives 120.2 fF and 2.2 ns at ss through 640 um to
  `clip_eco_171`, a gate of the read data near the bridge's held
  registers. The second repair round ended with these pins over its own
  estimate, and stage 15_clip_eco does not fail on them. Why the resizer
  left this net is not found yet.
- `goals:nets_rerouted`: 2,401 nets routed again against the goal of 700,
  in the pending list (plan section 12.4). The router's ECO rips up
  neighbouring release nets (review finding 51), and holding every other
  net as special wiring during the route did not converge (finding 53).

| Figure | Version 1.4 (686a87b, on run 021's ECO) | Release 1.3.1 (run 021) |
|---|---|---|
| Setup slack at ss, func | +0.004 ns | +0.013 ns |
| Hold slack at ff | +0.018 ns | +0.017 ns |
| Cells added / removed / resized / moved | 286 / 0 / 0 / 0 | |
| Nets routed again | 2,401 (goal 700) | |
| Slew / capacitance pins over at ss | 5 / 1 | 0 / 0 |
| Power at the workload | 85.16 mW | 85.03 mW |
| Standard cell area | 506,040 um2 | 502,770 um2 |

Every other check of the `signoff` command passes on that database,
`equiv`, `rtl`, `frozen`, timing, DRC, LVS, routing, antenna and IR among
them. The own floorplan, clock, trunk, trunk length, scan shift and reset X
checks passed on run 021's ECO database (`clk` 2.901 to 3.298 ns at ss,
skew 0.396 ns).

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
