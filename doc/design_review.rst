.. ---------------------------------------------------------------------------
.. design_review.rst  --  review findings and their cover
.. ---------------------------------------------------------------------------

=============================
Katowice-CAL design review
=============================

1 Findings
==========

The architecture was reviewed against the requirements before any design
work, by working concrete cases through it and recomputing its budgets.
Each finding below gives the failing case, its severity, the fix that the
specification now carries, and the bench run or flow report that covers
it. Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 22 26 8 24 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - The cubic regressor overflows the bank word and the update sum
     - r^3 taken unscaled gives batch sums of (r^3)^2 near 2^63.8 and
       p terms near 2^49
     - serious
     - Every regressor is scaled to a signed 18-bit value at the
       reference's full scale. Bank words keep 25 bits and the update
       sum 11 bits of headroom (plan 4.4, 4.5). The model asserts.
     - model assertions, ``fullscale``
   * - 2
     - One normalization exponent for all parameters leaves the weights
       and the offset unlearned
     - The skew-derivative energy sets the shift, so w_1 moves by 2^-27
       of its error per batch
     - serious
     - Each parameter is normalized by the leading one of its own energy
       R(i,i) plus the step shift (plan 4.5). Time constants are given in
       plan 6.
     - model long run, ``workload``
   * - 3
     - At five stages a reference does not finish in 64 cycles
     - Window read, Horner chain and 52 read-modify-writes end at cycle 67
       to 71, so every second reference is dropped
     - serious
     - The Farrow unit works on reference k+1 while the accumulation unit
       finishes reference k, with a 64-cycle slot per reference (plan 4.2)
     - model run at five stages with no drop, ``workload`` update interval
   * - 4
     - A commit mixes old and new parameters within one sample
     - A sample 4 cycles before a commit takes g and c3 from the old set
       and w_k from the new
     - minor
     - Every parameter is read in one pipeline stage, and the first sample
       of a new set is specified (plan 3, 4.7)
     - ``workload``, ``commit_edge``
   * - 5
     - Stopping does not wait for an update in progress
     - Run cleared after a batch ends, a weight written and accepted, then
       replaced by the commit
     - serious
     - Stopped means run clear and every unit idle. Clearing run discards
       the pending step, and parameter writes are refused until stopped
       (plan 4.6)
     - ``adaptation``
   * - 6
     - The capture ring records no validity
     - After rst_n a reference reads words written before the reset, or
       random contents after power-up
     - serious
     - Valid is stored in bit 20, the pointer advances every cycle, a fill
       count drops references until D + 8 samples are written, and gaps
       drop the reference (plan 4.1, 4.2)
     - ``references``, gate-level runs from random memory contents
   * - 7
     - Each reset clears crossing data that the other side samples
     - presetn between request detection and capture turns a write into
       one built from reset values
     - serious
     - Held address, data, direction and read data have no reset. Only the
       request and acknowledge levels reset, and the pclk copy of the
       acknowledge resets to busy
     - ``reset_sample``, ``reset_apb``
   * - 8
     - The pclk view of rst_n lags the sample side's release
     - A 2 ns rst_n pulse makes the bridge answer a write with an error
       while the sample side still performs it
     - serious
     - rst_n is seen in the pclk domain through its own asynchronously
       asserted synchronizer, and the sample side takes no request until
       it has seen the request low after its reset
     - ``reset_sample``
   * - 9
     - The asynchronous reset moves the east outputs in mid-cycle
     - rst_n falling 8 ns into a cycle changes out_i_valid about 10 ns
       into it, past the output budget
     - serious
     - The east output registers have no asynchronous reset and clear at a
       clock edge from the synchronized reset
     - ``reset_sample``, netlist structure of the output flops
   * - 10
     - Gated and free-running branches are not balanced
     - The gate alone takes 0.41 to 0.60 ns at the aged slow corner, and
       skew reaches 0.65 to 0.9 ns
     - serious
     - Every register group and macro clock pin sits behind one gate at
       the same tree level, including a free-running group behind a gate
       held enabled (plan 5.2)
     - own clock report after the tree and after routing
   * - 11
     - One centre driver breaks the clock transition limit
     - A spine load of 0.38 to 0.52 pF on one clkbuf_16 gives 0.58 to
       0.79 ns of transition
     - serious
     - Two half-spine drivers, inverter pairs allowed, one cluster level
       per tap, insertion measured from the clk port
     - own clock report after the tree and after routing
   * - 12
     - The two macro heights put shared rows on different track offsets
     - 416.54 um and 397.5 um macros on one bottom line have tops 19.04 um
       apart, off the 6.9 um pattern
     - minor
     - Each macro is snapped on its own, with tap rows beside the shorter
       ones
     - floorplan check, global route overflow
   * - 13
     - The size was steered by the synthesized count
     - Tree, port and repair buffers add 5 to 10% after synthesis
     - minor
     - Cells are counted at synthesis and as placed, and CAL_STAGES is set
       from the placed count
     - cell counts in the run records

2 Second review
===============

A second reading of the plan raised the cases below. Each was checked
against the specification as it now stands.

.. list-table::
   :header-rows: 1
   :widths: 4 22 26 8 24 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 14
     - Quiet input makes the cubic term and the skew take large steps
     - R(i,i) = 4 and noise of 16 give c3 a step of 0.25 per batch, about
       256 output LSB when a strong signal returns
     - serious
     - A parameter whose energy R(i,i) is below 2^energy_floor is left
       unchanged for that batch (plan 4.5)
     - ``quiet_strong``, model long run
   * - 15
     - The asynchronously asserted rst_n flag reaches the bridge state
       directly
     - The flag changes inside the setup window, the state flop takes it
       and the request flop misses it, and APB hangs
     - serious
     - The flag passes two more pclk flops before any bridge logic uses it
     - ``reset_sample``, crossing check
   * - 16
     - Gating the output registers by the channel enable leaves
       out_valid stuck high
     - Enable cleared while streaming, so the last sample repeats, and
       reset closes the gate before the synchronous clear
     - serious
     - The pipeline clock runs during reset and for 12 cycles after
       enable falls, with valid forced low (plan 5.2)
     - ``disable_enable``, ``reset_sample``
   * - 17
     - After re-enable, references are matched with samples from before the
       pause
     - The ring stops during a pause, and the fill count restarts only at
       rst_n, so stale windows are accepted
     - serious
     - The fill count restarts whenever the channel is enabled (plan 4.2)
     - ``disable_enable``
   * - 18
     - Adaptation reports stopped, and can restart, while a reference is
       still in progress
     - Run cleared and set again within 15 cycles mixes two batches in one
       bank
     - serious
     - Stopped needs every unit idle, and a restart waits until then and
       begins a new batch (plan 4.6)
     - ``adaptation``
   * - 19
     - A commit can change the skew in the middle of a Farrow calculation
     - The skew crosses an integer while the taps are already selected,
       an error of about one sample
     - serious
     - The Farrow unit copies the skew when it takes a reference, and the
       commit rule for references is exact (plan 4.3, 4.7)
     - ``commit_edge``

3 Review of the routed runs
===========================

Runs 003 and 004 were read against the specification's targets after
routing. The findings below concern the flow and the physical design, not
the function.

.. list-table::
   :header-rows: 1
   :widths: 4 22 26 8 24 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 20
     - The ECO repaired against placement estimates and was outside the
       chain that makes the GDS
     - A clean build has no sign-off parasitics, so run 003's repair saw
       estimates and sign-off measured -3.536 ns; the ECO's database was
       never signed off
     - serious
     - The flow extracts its own parasitics (max RC at ss, min RC at ff,
       the sign-off rule files), the ECO repairs against them, and it
       sits between detailed routing and fill
     - ``make signoff`` log of the release run
   * - 21
     - Stage wire estimates were about half of the extracted capacitance
     - Run 004: extracted wire capacitance about twice the technology
       LEF's met2 value, so placement, tree and global-route repair all
       sized for the wrong loads
     - serious
     - Per-layer RC fitted to an extracted routed run
       (``scripts/calibrate_rc.py``) in every stage's estimate
     - ``make rc-check`` in the run record
   * - 22
     - The reset bypass in shift mode was not timed or buffered as a tree
     - Run 003: rst_n through the test-mode bypass onto 1,044
       asynchronous pins, recovery -9.82 ns in ``shift``
     - serious
     - One buffered reset tree behind the bypass, placed by script, and
       repair in both modes
     - sign-off ``slack`` in ``shift``
   * - 23
     - Clock gates far from their loads force long leaf branches
     - Run 004: 3.927 ns insertion, 0.611 ns skew and 0.708 ns transition
       on branches from the central gates to the west edge
     - serious
     - Gates placed at their loads, split by region where the loads are
       spread, fed by a balanced trunk (plan 8.1)
     - own clock report, sign-off ``clocks``
   * - 24
     - Trunk wire on met1 and met2
     - Run 004: 6.25 mm of trunk wire in 1,116 short pieces on met1 and
       met2, and the trunk report exempted 4 um around every pin
     - serious
     - The trunk is wired by script on met3 and met4 after the tree
       (9_trunk, plan 8.1), with a via stack on every pin, and held
       through every route; the report exempts only the via stack at a
       pin. Closed in run 016: TRUNK PASS and SIGNOFF PASS, where the
       routers (runs 003 to 013) had left 9.9 mm on met1 and met2
     - own trunk report, its planted met2 fault
   * - 25
     - Every arc into an SRAM is extrapolated beyond its table
     - The run-time views dropped the 0.04 ns address and mask slew limit,
       so any slew was accepted
     - minor
     - A 0.25 ns limit in the run-time views, derived in plan 9; macro
       timing is stated as an estimate
     - sign-off ``electrical``
   * - 26
     - A surviving mutant rests on an undecided proof
     - Mutant 92 (``u_chan_i.u_farrow.lane1_value``), proof undecided
       after 360 s
     - minor
     - A test that shows it, or a completed proof; until then it is
       listed as surviving with no completed proof (plan 11.2)
     - sign-off ``mutants``
   * - 27
     - The pending list held a row with no miss
     - ``locked_cells`` recorded the specification's 74,000-cell ceiling
       as a miss
     - minor
     - Row removed; the ceiling is stated in plan 10
     - ``signoff/pending``
   * - 28
     - A clean build skipped scan stitching
     - The clock tree's starting checkpoint was chosen when make read the
       Makefile, so an empty build folder took 7_dplace into the tree
     - serious
     - The tree always starts from 8_stitch
     - run 007's build from an empty folder, floorplan and scan-shift
       checks
   * - 29
     - Abutted cells break npc.2
     - Run 006: one npc.2 marker at a buf_1 left of an and2_0; eighteen
       master pairs do it (plan 7.3)
     - minor
     - and2_0 keeps one site clear on its left in every legalization,
       as conb_1 does on both sides
     - sign-off ``drc``
   * - 30
     - The ECO's detailed route drops parts of the trunk's wires
     - Run 006: the clk port net lost its met3 run; run 007: 75 trunk
       nets open with met3 and met4 stubs after the ECO
     - serious
     - The ECO puts back every trunk net's 11_drt wire after each
       detailed route that changed it
     - sign-off ``routing``, ``lvs``, ``parasitics``
   * - 31
     - Trunk wire put back over moved signal wire
     - Run 008: at five places the ECO's router had moved a trunk wire and
       routed a signal net over its old path, so the put-back wire
       shorted to it
     - serious
     - Closed at the cause: every repair now happens before detailed
       routing (runs 011 to 013), so the ECO has nothing to route. Run
       012 still ran two rounds for one SRAM pin and left one short; run
       013 ran none and sign-off found no short or marker. Since run
       014 the trunk is held as special wiring through the ECO's routes
       and rebuilt from its scripted wiring after them, so nothing is
       put back (row 35)
     - sign-off ``routing``, ``lvs``, ``drc`` (run 013)
   * - 32
     - Repair sizes mended SRAM drivers down again
     - Run 008: 20 SRAM address pins at 0.250 to 0.412 ns after three
       rounds, each behind a buffer that repair_design had sized down
     - minor
     - Closed. 10_grt and, since run 013, the repair in 11_drt make each
       buffer of drive 1 or 2 at an SRAM address or mask pin a
       do-not-touch ``buf_4`` ahead of timing repair (73 buffers in
       10_grt, 1 in 11_drt). Run 013's extraction of the routed design
       has no pin over its limit
     - ECO report, slew at the SRAM pins (run 013)
   * - 33
     - Signal wire inside the trunk's rule spacing
     - Held with the rule's spacing, the trunk marks signal wire within
       0.6 um of its met3 and met4 (a test on run 008's 11_drt with 300
       nets unrouted: 1,613 markers after the first iteration, 342
       without the spacing)
     - minor
     - Closed in run 015's trunk report. The held trunk is grown by the
       layer's spacing, via pads that no segment covers included (run
       014: 380 signal shapes within 0.6 um of bare pads before this).
       The trunk report
       counts every other net's met3 and met4 within twice the layer's
       spacing and fails on any
     - own trunk report, its planted fault ``trunk_near_signal``
   * - 34
     - Setup lost with a scripted trunk
     - Run 010: setup -0.308 ns at 11_drt against +0.012 ns with the
       routers' trunk, cause not traced
     - serious
     - Closed. While held, the trunk had no parasitics in the repair of
       10_grt and 11_drt, which then saw tap means 0.308 ns apart where
       the wire gives 0.229 ns. Each held trunk net now carries its
       wire's capacitance as a load. Run 014: +0.062 ns on the ECO's
       extraction against +0.071 ns for run 013's flow
     - path comparison in run 014, sign-off ``slack``
   * - 35
     - The ECO must route around a held trunk
     - Run 010: the ECO found no route guides for the scripted trunk
     - serious
     - Closed. The trunk stays held through the round's incremental
       global route and detailed route, and is released before the save.
       Run 014, on a copy with one hold buffer taken out: one round, 6
       nets routed again, 0 markers, every trunk net unchanged, TRUNK PASS
     - ECO test in run 014
   * - 36
     - The nets from gate clones to taps hold most of the stray trunk
     - Run 013: 664 such nets, 6,391 um on met1 and met2
     - minor
     - Closed. They are wired by script like the rest. A clone driving
       its registers directly would give about twice the tap's
       transition (164 ps against 73 ps into 52 fF at typical), over the
       150 ps bar at the clock pins (run 014, section 5)
     - own clock report, sign-off ``clocks``
   * - 37
     - No document says what the cells added after placement are
     - Run 013: 65,744 final cells against 57,571 placed
     - minor
     - Closed. ``make cell-census`` gives the final cells by function,
       with a check that every cell has exactly one class
     - run 015 record
   * - 38
     - A gate stays over the antenna ratio after the repair rounds
     - Run 014: one scan enable net at met3 side ratio 917 after three
       rounds, whose diodes went to other pins
     - serious
     - Closed. Every pin still over the ratio gets a diode of its own
       beside its cell, then the net is routed again
     - sign-off ``antenna``
   * - 39
     - The scripted trunk's own geometry breaks the layout rules
     - Run 015: 93 met1 shorts where a clkinv_16's output stack met its
       input pin's met1, 634 met3 pads under the minimum area, 5 via3
       pairs of one net 0.23 um apart, 1 met4 gap of one net; no router
       checks the held trunk
     - serious
     - Closed in run 016 (sign-off routing, DRC and LVS pass). Stacks
       clear the cell's other met1, stack tops and via3s get met3 squares
       of the rule's width, and a net's met4 keeps three columns from its
       own
     - sign-off ``routing``, ``drc``, ``lvs``

4 Review of version 1.4
=======================

Version 1.4 adds the clipped-sample counter CLIP_COUNT to each channel as
a functional ECO on release 1.3's routed database (plan section 12). Its
plan was reviewed in the same way before any design work. The findings
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 22 26 8 24 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 40
     - A clip flag on the registers' free-running clock is not the
       patched RTL's flag, which runs on the pipeline's gated clock
     - After a disable the pipeline gate closes once the flush ends. The
       RTL flag holds, while a flag on the free clock reloads from the
       held stage-6 sum, so the next states differ
     - serious
     - The flag flop takes a tap of its channel's pipeline gate. Only the
       counter flops use the free-running gate of the registers
     - sign-off ``equiv`` on the ECO database, bench ``clip_count``
       (disable while clipping)
   * - 41
     - A channel's new flops spliced into its nearest chain break the
       chain balance
     - 742 or 743 flops a chain. 17 more in one chain give a spread of 17
       against the floorplan check's 7
     - serious
     - The 34 flops are spread over the eight clk chains, the shortest
       chain taking the next flop
     - floorplan check and scan shift on the ECO database
   * - 42
     - Hanging the new flops on one tap breaks the clock-pin slew bar and
       makes that tap's flops late
     - 17 clock pins and about 40 fF of wire more on one clkbuf_16 give
       about 149 ps at the driver at typical against 150 ps, and about
       0.1 ns later arrival at ss against 0.047 ns of setup slack
     - serious
     - Each new flop goes on a tap of its own gate that still has room
       under the rule of 12 clock pins within 80 um
     - own clock report at every corner, sign-off ``clocks``
   * - 43
     - A counter that only rst_n clears can be cleared only by losing the
       calibration
     - 0.87 ms of continuous clipping saturates it, and rst_n also resets
       every weight, the gain, offset, cubic term and skew
     - serious
     - A write of any value clears it in any state. A write and a count
       in one cycle give zero
     - bench ``clip_count`` (clears in traffic, at known edges, and
       saturation), ``apb_errors``
   * - 44
     - The APB error case uses offset 0x24 as unmapped
     - The apb_errors run expects pslverr on 0x124 and 0x224, which
       succeed after the ECO
     - minor
     - The patched case generator probes 0x128 and 0x228, which stay
       unmapped
     - bench ``apb_errors`` on the patched copy. The unpatched bench on
       the patched RTL fails it at a read of 0x124
   * - 45
     - The count runs ahead of the output
     - The flag leaves stage 7 two edges before the sample is driven at
       out_*, so a read can count a clipped sample not yet seen
     - minor
     - The interface specification names the counting edge, two edges
       before the output edge
     - bench ``clip_count`` (reads and clears at known edges around
       clipped bursts)
   * - 46
     - A netlist difference cannot give the ECO's cells
     - Synthesis maps each channel as one module and renames its cells,
       so a difference touches most of the channel
     - minor
     - The RTL difference is written at the release's registers, whose
       names synthesis keeps, and mapped on its own
     - sign-off ``equiv`` against the resynthesized patched RTL

Findings of the ECO's build
---------------------------

These were found while building the ECO in runs 018 and 019
(``runs/018_release_1_4.rst``, ``runs/019_release_1_4.rst``), from the
tools' messages, the extracted timing and the placement.

.. list-table::
   :header-rows: 1
   :widths: 4 22 26 8 24 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 47
     - Filler placement after fill is put back by script fills over it
     - The detailed placer keeps the cells that it read first in the
       session: 791,866 fill cells went over the restored fill and decap,
       and the placement check failed on 794,696 overlaps (tries 4 to 6)
     - serious
     - The gaps left by dropped fill are filled by the script, from the
       cells that stand in each row
     - placement check before the route and before the save, sign-off
       ``placement``
   * - 48
     - Gates kept out of the rows beside the macros cannot stand by the
       bridge's held registers, which stand in the macro gap
     - Gates up to 263 um from their register, 0.5 pF nets on
       minimum-size drivers, -53.7 ns on the held data at ss (try 7)
     - serious
     - The 34 gates at the held registers aim at their register and may
       use those rows; the counters aim at their register block
     - extracted slack in ``15_clip_eco``, sign-off ``slack``
   * - 49
     - A release net with a new load far from its driver, or a diode put
       beside that load, breaks the slew and capacitance limits, and the
       ECO may not resize the release's driver
     - ``reg_addr[3]`` had 133 fF against the release's 19 fF after its
       decode load, 556 um away, went behind a buffer, since the three
       diodes put beside that load stayed on it; 49 slew and 5
       capacitance pins over at ss after one repair round (try 8)
     - serious
     - Such loads and diodes go behind a new ``buf_4`` beside the
       driver, at placement for loads over 50 um away (finding 52), and
       the repair runs a second round on its own extraction
     - sign-off ``electrical``
   * - 50
     - Chains filled shortest first can take a new flop far from every
       flop of the chain
     - Scan nets to new flops up to 820 um long (try 8)
     - minor
     - Each new flop goes in where the detour from its predecessor is
       shortest, among the chains that stay within the balance
     - sign-off ``electrical``, floorplan check and scan shift on the ECO
       database
   * - 51
     - The detailed router's ECO rips up release nets beside the new
       ones, and each antenna round routes again
     - 1,394 nets routed again after ``14_clip`` against the target of
       700 (plan section 12.4)
     - serious
     - Not fixed. With every other net held as special wiring (run 019),
       the route did not converge, since held wires stand over the new
       cells' pins (finding 53); the miss stands in the pending list
     - sign-off ``goals``
   * - 52
     - A release net whose pins change is routed anew on another path,
       and the ECO may not resize its driver
     - ``u_chan_i._6599_`` (inv_1) went from 48 to 78 fF of wire and 0.74
       to 1.12 ns of slew at ss, ``u_bridge.held_write`` from 27 to 71 fF
       and 0.41 to 1.06 ns (run 018)
     - serious
     - A net that only gained pins keeps its wire. An input net whose new
       loads lie over 50 um from its driver gets a buffer at placement,
       so the release net gains one short branch
     - sign-off ``electrical``
   * - 53
     - Held wires over a new cell's pins leave the router no access, and
       every marker against them stays
     - With every other net held, 818 violations after six iterations,
       190 held nets named by them; with those free, 862 after 31 more
       iterations (run 019)
     - serious
     - The route keeps the router's own ECO, which rips up neighbours
       (finding 51)
     - sign-off ``goals``
   * - 54
     - ``rst_n`` was synchronized twice, into ``clk`` at the top level and
       into ``pclk`` in the bridge, and the two copies meet in the
       handshake
     - A 2 ns pulse that only the ``clk`` synchronizer sees leaves a write
       in flight unanswered for good (bridge testbench: 47 of 100 pulses
       on the earlier bridge hung the bus)
     - serious
     - The ``pclk`` side takes its view from the ``clk`` synchronizer's
       output, so both sides see every pulse or neither does. ``rst_n``
       must stay low for at least 2.0 ns (integration notes, section 5)
     - bridge testbench, clk-side pulses during a write; reset pulse
       check on the final database
   * - 55
     - The ``pclk`` tree was built without the trunk rule, and the trunk
       and clock reports measured only ``clk``
     - ``pclk`` on a single-width met2 pin, its nets routed at the
       default width and spacing
     - serious
     - ``pclk`` on met3 with its root buffer at the pin; its nets to the
       last buffer level are wired with the ``clk`` trunk under the rule,
       and both reports measure every clock
     - trunk report and clock report
   * - 56
     - An access performed just before ``rst_n`` can still end with
       pslverr, which interface section 5 did not allow
     - The reset clears the acknowledge before the APB side samples it
       (bridge testbench, 6 of 100 clk-side pulses)
     - minor
     - Interface section 5 states the window
     - bridge testbench
   * - 57
     - The scripted trunk could run along a macro edge and leave the
       macro's pins no clean exit
     - ``clk`` feed 0.9 um from the Q capture SRAM, 3 router markers at
       its ``csb1`` pin after 11_drt, 10 to 11 after the ECO's reroute
       (run 020)
     - serious
     - The trunk router keeps 3 um from every macro edge
     - sign-off ``routing``
   * - 58
     - A full ECO round for one SRAM input slew miss puts buffers where
       the router cannot clear them
     - 9 to 12 shorts near the I row's north-west corner after a full
       round or a stronger driver in place (run 020)
     - serious
     - Where SRAM inputs are the only misses, the round only buffers each
       beside its pin
     - sign-off ``routing`` and ``electrical``

5 Review of the antenna rule and the ECO's repair
==================================================

Findings 59 and 60 were found on release 1.3.1 and version 1.4 as built
from commit 03c9d28, from the drawn layout's antenna ratios, the antenna
checker's verbose report and the ECO's repair log; 61 and 62 on version
1.4 as built in run 022b (commit 2e24f49), from its sign-off reports, the
repair log and the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 4 22 26 8 24 16

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 59
     - The kit's cell LEF gives the diode cell's pin a gate area, so the
       antenna checker and repair count each diode as a gate
     - 16 nets over the ratio in the drawn layout while check_antennas
       passed; net13716 with eleven diodes: met4 ratio 7,017 against
       5,225 drawn, 225.8 by the checker
     - serious
     - The flow and sign-off read a copy of the cell LEF without that
       gate area (plan section 7.4)
     - ``make antenna-gds`` on the final GDS; sign-off ``antenna``
   * - 60
     - The ECO's repair, timed on the extraction, gives the nets that it
       makes no parasitics, so a buffer it adds can drive a long wire
       unseen
     - ``wire14164``, a ``clkbuf_1``, drives 675 um to the read mux
       beside the bridge: 150 fF and 2.7 ns at ss after round 1
       (EST-0027 in the repair log)
     - serious
     - After the repair on the extraction, a second repair of the free
       nets runs on placement estimates (plan section 12.3)
     - sign-off ``electrical`` of version 1.4
   * - 61
     - The ECO's repair buffers a net by its own wire estimate, so a net
       that the estimate puts under the slew limit and the extraction
       over it keeps its driver alone, only resized
     - ``clip_eco_117`` (``nor3_4``) drives 153 um to
       ``u_chan_i.u_regs.clip_count[0]/D``: 71 fF and 1.173 ns at ss on
       the extraction after round 2, where repair_design found 6 slew
       pins, resized 3 gates and inserted no buffer (run 022b)
     - A net that the extraction still puts over a limit after the
       repair gets a ``buf_4`` beside its driver, a release net only if
       every load has 0.5 ns of setup slack (plan section 12.3)
     - sign-off ``electrical`` of version 1.4
   * - 62
     - The ECO's routes add wire beside release nets that they do not
       route again, and a path of release cells, which the resizer may
       not change, can lose its slack
     - ``u_chan_q.u_update.current[0]`` to ``offset_next[0]`` at ss:
       +0.034 ns in the release, -0.0017 ns in version 1.4; ``net8060``
       and ``net7949`` on it took 1.5 and 0.9 fF more and neither was
       routed again (run 022b)
     - On a release path that misses setup after the repair, the other
       loads of one release net move behind a new ``buf_4`` (plan
       section 12.3)
     - sign-off ``slack`` of version 1.4
