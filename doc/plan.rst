.. ---------------------------------------------------------------------------
.. plan.rst  --  Katowice-CAL specification
.. ---------------------------------------------------------------------------

=========================================
Katowice-CAL background calibrator
=========================================

1 Design
========

Katowice-CAL calibrates the two channels (I and Q) of a pipelined ADC in
the background of an automotive broadcast receiver. Each channel takes a
20-bit raw stage code in every cycle of the 75 MHz sample clock ``clk``
and delivers a 14-bit corrected sample exactly 10 cycles later. A 16-bit
reference converter samples the same input once every 64 cycles. Each
reference is compared with the raw codes around its instant, which a cubic
Farrow filter interpolates to that instant, and the products of the
regressors are accumulated into normal equations held in SRAM. After 64
accepted references the update engine takes one normalized gradient step
on the stage weights, the back-end gain, the offset, the cubic coefficient
and the timing skew, and commits all of them in one cycle. Configuration
and status use a 32-bit APB slave on its own 40 MHz clock ``pclk``.

The block is one flat level, ``katowice_cal``, on sky130hd, with six SRAM
macros. The two channels are instances (``u_chan_i``, ``u_chan_q``) of one
module. The number of calibrated stages per channel is the parameter
``CAL_STAGES`` (S below), 3 to 5, with 4 as the default.

The table below lists the main figures.

=====================================  ==================================
Item                                   Value
=====================================  ==================================
Sample clock ``clk``                   13.333 ns (75 MHz)
APB clock ``pclk``                     25.0 ns (40 MHz), asynchronous
Corrected samples                      1 per cycle per channel
Latency, raw code to corrected output  10 cycles, both channels
Weight update interval                 4,096 cycles (64 references)
Regressors per channel (N)             S + 4 (8 at S = 4)
Accumulated words per reference        N(N+1)/2 + N (44 at N = 8)
Macros per channel                     one 512x32, two 256x32
=====================================  ==================================

The ``pclk`` periods at which the APB bridge works are given in the
interface description (Katowice-CAL interface, section 1).

2 Data formats
==============

2.1 Raw code
------------

The raw code holds eight 1.5-bit stage decisions and a 4-bit flash code.
Stage k (k = 1 to 8) occupies bits [21-2k:20-2k] and the flash occupies
bits [3:0]. The decision d_k is +1 when the upper bit of its field is 1,
0 for the field value 01 and -1 for 00. The flash value is f = flash - 8.

The following quantities are formed from one raw code. All are integers.

==========  ===========================================  ==================
Symbol      Definition                                   Range
==========  ===========================================  ==================
X           sum over k = 1..8 of d_k 2^(12-k), plus f    -4,088 to 4,087
B           sum over k = S+1..8 of d_k 2^(12-k), plus f  -248 to 247 (S=4)
r           X - d_1 2^11 (first-stage residue)           -2,048 to 2,047
==========  ===========================================  ==================

2.2 Parameters
--------------

The corrected sample is formed in an internal format with 8 fractional
bits of the output LSB. The output LSB is half the nominal raw LSB, so an
ideal converter gives y = 2X. The table below gives every parameter and
its reset value.

=========  ======  =================  ==========================  ================
Parameter  Width   Format             Meaning                     Reset value
=========  ======  =================  ==========================  ================
w_k        24      signed, Q.8        weight of stage k           2^(21-k)
g          20      signed, Q.16       back-end gain               2^17 (2.0)
c0         20      signed, Q.8        offset                      0
c3         20      signed             cubic coefficient           0
tau        18      signed, Q.15       skew in samples             0
=========  ======  =================  ==========================  ================

The skew is held within -2.0 and +2.0 samples, that is -2^16 to 2^16 - 1.

2.3 Corrected sample
--------------------

Every product below is exact and every shift ``>>>`` is arithmetic, so it
rounds toward minus infinity.

::

   lin  = c0 + sum over k = 1..S of (d_k = +1 ? w_k : d_k = -1 ? -w_k : 0)
   gb   = (g * B) >>> 8
   r2   = r * r
   c3r  = (c3 * r) >>> 11
   cub  = (c3r * r2) >>> 23
   y    = saturate((lin + gb + cub + 128) >>> 8, -8192, 8191)

The cubic term is close to c3 r^3 2^-34 in the internal format, so c3 =
2^19 gives 1,024 output LSB at full residue. When the raw code's valid is
low, ``out_*_valid`` is low and ``out_*_data`` is zero.

3 Correction pipeline
=====================

The raw code captured by the input register at rising edge n is driven on
``out_*_data`` from rising edge n + 10. The pipeline reads every parameter
in one stage, the cycle after the input register captures the sample, so
each corrected sample uses exactly one parameter set. The stages are given
in the table below.

=====  ==============================================================
Stage  Work
=====  ==============================================================
0      input register (west edge)
1      decode into d_k, B, r, X
2      parameter read, w_k selection, g B and r^2 (first half)
3      g B, r^2 and c3 r (second half), linear sum
4      cubic product (first half)
5      cubic product (second half)
6      final sum
7      rounding and saturation
8, 9   delay registers
10     output register (east edge)
=====  ==============================================================

4 Calibration
=============

4.1 Capture ring
----------------

Port 0 of the 512x32 capture macro writes one word in every cycle in
which the channel is enabled, at a write pointer that advances in every
such cycle. The word holds the raw code in bits 19 to 0 and its valid in
bit 20. A gap in valid therefore never shifts a window against its
reference.

A reference captured at the same edge as the raw code of sample index n
selects the window of the 8 samples n - D to n - D + 7, where D is the
programmed reference delay (8 to 480). Each window is read through port 1
within a few cycles and is never overwritten before it is read.

4.2 Reference acceptance
------------------------

A reference is taken only while adaptation is active (section 4.6) and
the channel is enabled. Otherwise it is ignored and not counted. A taken
reference is checked in the order below, and the first rule that applies
drops it and increments that cause's counter.

=====  ======================================================================
Cause  Rule
=====  ======================================================================
FILL   fewer than D + 8 samples have been written since the last rst_n or the
       last time the channel was enabled
BUSY   a reference that started a slot was taken less than 64 cycles
       earlier
GAP    any of the 8 window words has valid low
=====  ======================================================================

A reference that passes all three is accepted and joins the current batch.
Only a reference that passes FILL and BUSY starts a 64-cycle slot, and a
GAP drop still uses its slot. The fill count includes the sample captured
with the reference. A reference counts only if the channel was enabled and
adaptation active in the cycle before its capture edge, as for a sample's
valid. Disabling a channel does not end its
batch, and references are simply not taken while it is disabled.

4.3 Regressors
--------------

Every regressor is a signed 18-bit value. The window quantities are first
scaled by a fixed power of two to the full scale of the reference code
(2^15), as listed below.

======  ================  ===================================
Index   Regressor         Window quantity q
======  ================  ===================================
0..S-1  stage decision    d_(i+1) << 15
S       back end          B << (S + 3)
S+1     constant          none, the regressor is 2^15
S+2     cubic             (r * r * r) >>> 18
S+3     skew derivative   X << 2, differentiated
======  ================  ===================================

The Farrow filter is a cubic Lagrange interpolator on 4 taps, evaluated in
Horner form. The interpolation point is p = 3 + tau within the window,
with integer part m = 3 + (tau >>> 15) (1 to 4) and fraction mu = tau[14:0].
The taps are window samples m - 1 to m + 2, named x_(-1), x_0, x_1 and
x_2, of the quantity q.

::

   A3   = -x_(-1) + 3 x_0 - 3 x_1 + x_2
   A2   = 3 x_(-1) - 6 x_0 + 3 x_1
   A1   = -2 x_(-1) - 3 x_0 + 6 x_1 - x_2

   interpolated regressor (indices 0..S and S+2)
   u    = ((A3 * mu) >>> 15) + A2
   u    = ((u * mu) >>> 15) + A1
   u    = (u * mu) >>> 15
   phi  = x_0 + ((u * 21845) >>> 17)

   skew derivative (index S+3, q = X << 2)
   v    = ((3 A3 * mu) >>> 15) + 2 A2
   v    = ((v * mu) >>> 15) + A1
   phi  = (v * 21845) >>> 17

The constant 21845 / 2^17 stands for 1/6 to within 1.5e-5. The regressors
stay below 1.25 times 2^15 in magnitude (the interpolator's largest gain)
and the derivative below 2.34 times 2^14, so 18 bits are never exceeded.
The Farrow unit copies the skew when it takes a reference and holds the
copy until the reference is finished (section 4.7).

4.4 Accumulation
----------------

For the references of one batch the accumulation unit sums, in 64-bit
two's complement words,

::

   R(i,j) = sum of phi_i * phi_j          for 0 <= i <= j < N
   p(i)   = sum of phi_i * ref            for 0 <= i < N

where ref is the reference code as a signed 16-bit value. R(i,j) is held
at word i N - i (i - 1) / 2 + (j - i) and p(i) at word N (N + 1) / 2 + i of
the bank. Bank 0 starts at word 0 and bank 1 at word 128 of the two
256x32 macros, which hold the low (``u_acc_lo``) and high (``u_acc_hi``)
32 bits of each word. The first accepted reference of a batch writes its
products instead of adding them, so a bank needs no clearing pass. Each
word is updated by read-modify-write through both ports.

Every regressor is below 2^16 in magnitude, so a product is below 2^32
and a batch sum below 2^38. The 64-bit word has 25 bits of headroom. The
model asserts that no sum leaves 62 bits.

4.5 Update
----------

After the 64th accepted reference the banks swap and the update engine
reads the finished bank. Parameter i (in the order w_1..w_S, g, c0, c3,
tau) has the register value P_i and the scale F_i below, which relates it
to the regression coefficient theta_i = P_i 2^-F_i.

=========  ======
Parameter  F_i
=========  ======
w_k        21
g          17 + S
c0         21
c3         22
tau        14
=========  ======

For each i the engine forms, with R(i,j) read as R(min, max),

::

   acc_i = ((p(i) >>> 16) << 8)
           - sum over j = 0..N-2 of (((R(i,j) >>> 16) * P_j) >>> (F_j - 8))

in a 48-bit accumulator with one-cycle feedback. The skew coefficient does
not take part in the sum, because the window is already interpolated at
the current skew. Every term is below 2^36 in magnitude, which leaves 11
bits of headroom in 48.

The step is normalized by the leading-one position lo_i of R(i,i) and
the programmed step shift (``step_shift``, 4 to 15).

::

   if R(i,i) < 2^energy_floor    P_i is left unchanged
   else                          P_i = clamp(P_i + (acc_i >>> (lo_i + step_shift - F_i - 8)))

``energy_floor`` (26 to 63, default 30) keeps a parameter whose regressor
was nearly silent in the batch from taking a large step on noise. With a
floor of at least 26 and a step shift of at least 4, the shift is never
negative. Clamping is to the parameter's own range, and the skew is
clamped to -2^16 and 2^16 - 1, which STATUS[1] then shows.

4.6 Run, stop and restart
-------------------------

Adaptation is active while the ``run`` bit is set. It becomes active when
``run`` is set and the Farrow, accumulation and update units are all idle,
and a new batch then starts with the first reference taken after that.
Clearing ``run`` ends adaptation at once. References are no longer taken,
a reference in progress finishes into a bank that the next batch
overwrites, and a step not yet committed is discarded. The channel is
stopped when ``run`` is clear and all three units are idle, which the
``stopped`` status bit shows. Parameters and the configuration register
are written from APB only while the channel is stopped.

4.7 Commit
----------

The update engine commits all parameters at one clock edge. The new set
is used by every corrected sample, and by every reference, captured at the
input registers 1,000 cycles or more after the reference that completed
the batch. Earlier ones use the old set. The engine finishes its
computation within about 600 cycles in the worst case, so the fixed commit
time leaves a margin and makes the commit cycle independent of traffic on
the SRAM ports. Because references arrive every 64 cycles, a commit at
1,000 cycles falls 40 cycles after one reference and 24 cycles before the
next. The commit increments ``UPDATE_COUNT`` and loads ``UPDATE_TIME``
with the value that ``TIME`` holds after the commit edge.

5 Clocks and resets
===================

5.1 Resets
----------

Both resets assert asynchronously and deassert through a two-flop reset
synchronizer in their own domain. The table below gives what a reset of
one domain alone does.

==========  =========================================================================
Reset       Effect
==========  =========================================================================
rst_n       Clears the sample domain: pipelines, counters, parameters to their reset
            values, ``run`` clear, ``enable`` set, ``TIME`` zero. The ``adc_*`` and
            ``ref_*`` inputs are ignored and ``out_*_valid`` is low. An APB access
            pending or started during it completes with ``apb_pslverr`` high, a write
            is discarded and a read returns zero. The sample domain acts first at the
            third ``clk`` edge after ``rst_n`` rises, or the fourth where the release
            falls in the synchronizer's setup window. That edge captures the first
            raw code and reference, and a ``TIME`` read performed at it returns 0.
presetn     Clears the APB side of the bridge. ``apb_pready`` is low and no access is
            taken. A request that the sample side had taken before completes there
            and its write stands. The sample domain and the channels run on.
==========  =========================================================================

The east output registers have no asynchronous reset. They clear at a
clock edge from the synchronized reset, so the outputs change only at
clock edges.

5.2 Clock gating
----------------

Every register group and every macro clock pin sits behind one clock gate
at the same level of the tree. The free-running group (global registers,
the bridge's sample side and the channel registers) sits behind a gate
whose enable is held high, so that its insertion delay matches the gated
groups. The gates of each channel are listed below.

=================  ====================================================  ============================================
Gate               Registers and macro pins                              Enable
=================  ====================================================  ============================================
``u_gate_pipe``    correction pipeline, port registers, capture port 0   enabled, flushing, or in reset
``u_gate_farrow``  Farrow unit, capture port 1                           reference in progress, or in reset
``u_gate_accum``   accumulation unit, both ports of both acc macros      accumulation or update reading, or in reset
``u_gate_update``  update engine                                         update in progress, or in reset
=================  ====================================================  ============================================

When ``enable`` is cleared, the pipeline clock runs on for 12 cycles with
valid forced low, so ``out_*_valid`` falls and the pipeline holds no stale
sample before its gate closes. When ``enable`` is set again, the fill count
restarts, so references are dropped as FILL until the ring holds D + 8 new
samples. The test enable of every gate is ``scan_en``.

5.3 Crossings
-------------

``clk`` and ``pclk`` are asynchronous, and the register file lives in the
sample domain, so the calibration units see no crossing. The APB bridge
holds the address, write data and direction in ``pclk`` registers and
raises a request level. The sample side synchronizes it in two flops,
performs the access at one ``clk`` edge, holds the read data and the
error, and raises an acknowledge level, which the ``pclk`` side
synchronizes before it ends the access with ``apb_pready`` and drops the
request. The held registers are stable for at least two cycles of the
receiving clock before the synchronized level that qualifies them.

Only the request and acknowledge levels are reset. The held registers have
no reset, so a reset on one side never changes a word that the other side
is sampling. The ``pclk`` copy of the acknowledge resets to 1, so after
``presetn`` no request starts until a low acknowledge has been
synchronized. ``rst_n`` is synchronized once, into ``clk``. The ``pclk``
side takes its view of the sample-domain reset from that synchronizer's
output (``rst_sync_n``) through a reset synchronizer of its own, which
asserts asynchronously, and then through two more ``pclk`` flops, so that
the asynchronous assertion never reaches the bridge state within its setup
window. Both sides therefore see every ``rst_n`` pulse or neither does. A
pulse that resets the ``clk`` synchronizer holds ``rst_sync_n`` low for at
least one ``clk`` period, far above the pulse width of the ``pclk``
synchronizer's reset pins. After its own reset the sample side takes no
request until it has seen the request level low. Every crossing path, both
asynchronous reset inputs and ``rst_sync_n`` into the ``pclk`` domain carry
a ``set_max_delay`` of 13.333 ns.

``presetn`` is synchronized once, into ``pclk``, and has no copy in the
sample domain. No other asynchronous reset is synchronized twice.

6 Calibration performance
=========================

The figures in this section come from the model's long run on a synthetic
converter (``make model-long``). They are listed in the table below.

The converter has stage-weight, back-end gain, offset, cubic and skew
errors (a skew of 0.3 samples), and the input is a sum of sines with
noise. The run covers 1,500 batches at CAL_STAGES = 4, with a step shift
of 5 and an energy floor of 30. The time constants are given below in
batches of 4,096 cycles.

=========  =======================  ==========================================
Parameter  Time constant (batches)  Note
=========  =======================  ==========================================
tau        27
c0         34
w_1        47
w_2        283
w_3        1,215                    one slow coupled mode with w_4, g and c3
w_4        1,042
g          1,182
c3         1,176
=========  =======================  ==========================================

The slow mode sets the settling time, about 1,200 batches or 65 ms. A step
shift of 4 halves it, and a shift of 6 does not settle within the run.
The output error falls from 25.8 LSB rms (45.2 dB SNDR) at the reset
values to 4.88 LSB rms (59.6 dB) after the run, which is the loop's fixed
point. The ideal parameters give 0.74 LSB rms. The gap is the Farrow
filter's own interpolation error at the run's signal frequencies, which
biases the fit. With no skew the loop reaches 0.75 LSB rms (75.9 dB).

At CAL_STAGES = 5 no reference is dropped at the reference rate of one in
64 cycles, and the update interval stays at 4,096 cycles. In a quiet
period of 150 batches at about 1% of full scale, followed by full scale,
c3 and tau do not move under the default floor, and c0 moves by 822 (3.2
output LSB). With a floor of 26 the gain wanders by 7,870 (12%), so the
default stays at 30. The skew adapts only while its regressor energy
R(i,i) reaches 2^30, that is for a strong input with enough high-frequency
content. This is a limit of the design.

The calibration improves the output only while the skew adapts and the
input's strong content lies below about 0.14 fs. While the skew regressor
stays under 2^energy_floor, tau holds and the other parameters fit the
reference at the wrong instant. Above about 0.14 fs, the interpolator's
loss at a fractional skew biases the weights. Either can leave the output
worse than with the reset values. These bounds come from the model's runs
of 300 batches at a step shift of 4 and a floor of 26 (``make
model-bounds``), on a converter whose output error at the reset values is
13.7 LSB rms (stage-1 DAC error 0.5%, stage-1 gain error -0.3%, stage-2
errors 0.1%, offset 3 output LSB) and whose skew is 0.2 to 0.5 samples,
with tones at 0.013 fs and at 0.75 and 1.0 times the top frequency. The
worst skew fraction is one half. At a skew of 0.2 samples the bound rises
to about 0.155 fs. With the skew held by the default floor of 30, the
output is worse than at the reset values from 0.08 fs up.

7 Floorplan
===========

7.1 Outline
-----------

The core is a 3:2 rectangle sized at 46% utilization, counting standard
cells after scan insertion, taps and macros. The six macros cover
2 x (683.1 x 416.54 + 2 x 479.78 x 397.5) um2, which is 1.332 mm2. The
outline is fixed at RTL freeze from the measured cell area.

The RTL is frozen at commit 3810fc6. Its synthesized cells take 374,707
um2, scan replacement adds an estimated 37,762 um2 and taps 41,838 um2,
so 46% utilization with the macros gives the outline below. After the
freeze an RTL change needs a reason from a report, a review or a failing
test.

==============  ====================
Outline         Size (um)
==============  ====================
core            2,415.46 x 1,610.24
die             2,439.38 x 1,632.00
==============  ====================

7.2 Regions
-----------

The regions follow the data flow from west to east. Each macro row holds
the capture macro and the two accumulator macros of one channel, the
channel Q row in the south in orientation R0 and the channel I row in the
north in orientation MX, so that the read side of every macro faces the
centre band. The centre band carries both correction pipelines from west
to east, the Farrow, accumulation and update logic, and the clock spine.
The strips between each row and the core edge carry the macros' write
side, the APB bridge under the APB pins (north) and the scan logic
(south). Macros stand at least 60 um apart, and the gaps carry the write
data and the address bits that the macros have on their write side. Each
macro is snapped on its own so that its top edge lies about 0.8 um above a
multiple of the 6.9 um routing pattern. Soft placement blockages cover the
mouths of the gaps.

7.3 Routing and power
---------------------

Signals route on met1 to met4. The power grid uses met1 rails along the
rows, met4 vertical straps and met5 horizontal straps. Met5 carries only
these straps, on at most 10% of its area, because the rest of met5 belongs
to the chip. The macro supply pins are joined from met5. The static drop
budget is 3% per rail at the workload's power, with each SRAM counted at
3 mW.

Some masters break npc.2 (0.27 um) when abutted, although each is clean
alone. scripts/npc_pairs.py finds eighteen such pairs in the kit's
layouts, and each has conb_1 on one side or and2_0 on the right. Every
legalization therefore keeps one site clear on both sides of conb_1 and on
the left of and2_0. Run 006 had one such marker, a buf_1 left of an and2_0.

7.4 Antenna rule
----------------

Every net meets the technology LEF's antenna rules: on li1 and met1 to
met5 the metal's side area, and on mcon to via4 the cut area, over the
gate area that the metal joins, at most the PWL limit of the diffusion
area that it joins. Each layer counts only what the layers up to it
join, in the order the wafer is made, so a driver or a diode that a
higher metal alone reaches does not protect a gate on a lower one.

The flow and sign-off read run-time copies of the LEF views (stage
0_views, ``flow/grade.tcl``). The kit's cell LEF gives the diode's pin a
gate area equal to its diffusion area, though the cell holds no gate;
OpenROAD's check and repair take any pin with a gate area as a gate, so
each diode would raise its net's gate area and hide the net's true
ratio. The copy drops that gate area and keeps every other line. The
SRAM copies give every input pin a gate area of 0.06 um2, since the
kit's SRAM LEFs hold no antenna figures.

Repair runs at global route (jumpers, then diodes, five rounds with a
30% margin), after detailed routing (up to three rounds, then up to two
rounds that give each pin still over a diode of its own) and in the
ECO's route (up to three rounds). The own
check ``make antenna-gds`` measures the final GDS, with every cell and
SRAM drawn, in the same layer order and against the same limits.

8 Clock tree and scan
=====================

8.1 Clock tree
--------------

``clk`` enters at the southwest corner. One inverter at the pin drives a
trunk of double-width, double-spacing wire on met3 and met4 along the
south strip and through the macro gap nearest the centre to the root, in
the middle of the band between the macro rows. The band holds nearly 90%
of the clock pins. From the root an H-tree of equal arms runs along the
band in two levels to four nodes, 604 um apart. Each node drives the
leaves of its quarter of the core through drivers of its own for the band,
the north strip and the south strip. The trunk is placed by script, and
the tree builder is used only for ``pclk``.

Every clock pin belongs to the nearest of 32 leaf sites, two rows of eight
in the band and one site in each strip above and below every node. Each
clock gate is cloned into every leaf that holds its pins, once for each
tap, so that every gate stands beside its own registers and drives a
single tap. Every path from the port passes the same eight stages. The
limits that keep the loads of each stage alike are listed below.

=====================  ===============================================
Stage                  Load
=====================  ===============================================
node driver            at most 4 leaf inverters
leaf inverter          at most 14 gate clones within 400 um
gate clone             one tap
tap (clkbuf_16)        at most 12 clock pins within 80 um
enable buffer (buf_4)  enable or test enable of at most 8 clones
                       within 300 um
=====================  ===============================================

Insertion delay is measured from the ``clk`` port to every register and
macro clock pin. The stage delays at the slow corner with the aging
derate, with placement and with global-route parasitics, and the budget
derived from them are given below, with the delays measured on the
extracted release database of run 016 (``scripts/clock_stages.tcl``),
whose trunk is wired by script.

=====================  ======  ============  ============  ============  ========
Part                   Stages  Placed (ns)   Global route  Routed (ns)   Budget
=====================  ======  ============  ============  ============  ========
port to root           2       0.97          1.09          1.04          1.10 ns
H-tree                 2       0.59 to 0.68  0.68 to 0.77  0.64 to 0.73  0.75 ns
node and leaf          2       0.44 to 0.71  0.49 to 0.77  0.47 to 0.74  0.70 ns
clock gate             1       0.34 to 0.41  0.35 to 0.44  0.35 to 0.42  0.45 ns
tap                    1       0.22 to 0.32  0.23 to 0.32  0.23 to 0.33  0.30 ns
every clock pin        8       2.77 to 2.98  3.02 to 3.30  2.87 to 3.24  3.30 ns
=====================  ======  ============  ============  ============  ========

Two routed stages exceed their share slightly: the slowest node and leaf
pair by 0.04 ns and the slowest tap by 0.03 ns. The whole path stays
inside its 3.30 ns budget.

The 0.2 ns left against the 3.5 ns limit covers detailed routing. The
skew comes from the different loads of the lower stages, which spread the
tap means by 0.33 ns. Taps that are early by one step or more take pads
of clkbuf_16, 0.22 ns each, so that less than one step remains between
tap means. The skew budget is given below.

=========================  ========
Part                       Budget
=========================  ========
tap means after padding    0.25 ns
within a tap               0.05 ns
routing                    0.15 ns
skew, against 0.6 ns       0.45 ns
=========================  ========

On the extracted release 1.3.1 database (run 020) the stages measure
0.99 ns from the port to the root, 0.66 to 0.73 ns for the H-tree, 0.48
to 0.83 ns for the node and leaf pair, 0.35 to 0.43 ns for the gate and
0.23 to 0.33 ns for the tap (``scripts/clock_stages.tcl``). The clock pins
lie between 2.896 and 3.286 ns at the slow corner, inside the 3.30 ns
budget, with a skew of 0.390 ns against the 0.45 ns budget. The worst
clock net transition is 0.401 ns, against 0.5 ns. The table above is
release 1.3's (run 016), on whose stages the budget was set.

The trunk is every net from the ``clk`` port to the taps' inputs: the
port net, the nets that the trunk's inverters drive and the gate clones'
outputs, 739 nets in run 020. It is wired by script after the tree, not
by the routers (stage 9_trunk). Every pin gets a via stack straight from its
li1 or met1 shape to met3. The nets run on one met3 track along the
middle of each cell row and on met4 up and down a column, both 0.6 um
wide, 0.9 um from any other trunk net and 0.6 um from any other shape.
The row middle lies 1.36 um from each rail, so a met3 wire passes under a
met4 strap clear of the grid's via pads on the rails. A load's met3 that
meets its driver only through met4 is at most 25 um long, which keeps
every gate under the antenna ratio. The trunk keeps 3 um from every macro
edge, so that the macros' pins can escape on met3 and met4. Through global routing, detailed
routing and the ECO the trunk is held as special wiring grown by the
layer's spacing, so that the routers keep the rule's spacing from it;
every saved routed database holds it as ordinary wire. Repair ahead of
detailed routing sees each trunk net's wire capacitance as a load on the
net.

``pclk`` enters on met3 at the north edge, above the channel I macro row.
The tree builder builds its tree of one root and eight leaf buffers
(clkbuf_16) for the bridge's 91 registers, and the root is then moved to
the pin, as ``clk``'s feed inverter stands at its own, because a port has
no diffusion to drain the charge of a long run. The ``pclk`` trunk is the
port net and the root's net to the leaf buffers' inputs. It is wired, held
and released with the ``clk`` trunk under the same rule, and its buffers
are fixed and kept from repair like the ``clk`` trunk's. The trunk report
and the clock report measure both clocks.

8.2 Scan
--------

Every flop is a scan flop, stitched by placement into eight chains on
``clk`` (``scan_in[7:0]``) and one on ``pclk`` (``scan_in[8]``), so no
chain crosses a clock domain. ``scan_en`` drives the test enable of every
clock gate, and ``test_mode`` bypasses both reset synchronizers. No chain
ends on the first stage of a synchronizer.

8.3 Reset distribution
----------------------

Each synchronized reset (``rst_n`` into the clk domain, ``presetn`` into
the pclk domain) leaves its synchronizer through the test-mode bypass gate
and reaches its asynchronous pins through one buffered tree. The tree is
built by script after placement. The bypass gate is moved to the centre
of its loads, a ``buf_16`` root stands beside it, and the loads are cut by
bisection into at most four groups a level, with a buffer at each group's
centre. Leaves are ``buf_8`` with at most 16 loads within 150 um, and
``buf_16`` repeaters stand at most 900 um apart. The net from each reset
pin to its synchronizer starts with a ``buf_16`` at the pin.

In scan shift the tester drives both resets against the shift clocks, so
they are timed by recovery at 40 ns with the shift budget of 10 ns at the
pin. The flow repairs the shift mode after the functional mode at the
tree and global-route stages and checks that the functional slack is not
made worse.

9 Timing budgets
================

The slow corner is timed with a late derate of 1.113 on cell delays (5%
OCV times the 6% aging derate), 5% early and late on nets, 10% more on the
typical-only SRAM views, a setup uncertainty of 0.4 ns and a hold
uncertainty of 0.05 ns. One grade set-up script applies these settings in
the flow, in the constraints and in the hand-off.

The SRAMs have only typical Liberty views, and their address and mask
tables stop at 0.04 ns of input slew, which is also the views' own limit
and which no sky130hd driver meets. Every arc into a macro is therefore
extrapolated, and timing into and out of the macros is an estimate. To
keep the extrapolation bounded, the grade replaces that limit with 0.25 ns
in the flow's run-time copy of each view, because the timer takes no
pin-level limit from an SDC. At the slow corner a ``buf_4`` drives an
address pin through 200 um of met2 and met3 at about 0.2 ns, so 0.25 ns
is met with at most one buffer a pin. The macros' setup and hold tables do
not vary with slew within their range, so the model adds nothing for the
extra 0.21 ns. An input flop's setup time grows by roughly half of its
input slew, about 0.1 ns here, and that error is left in the estimate.
Sign-off reads the kit's views
and holds the same pins to the constraints' 1.0 ns data limit.

The paths below are designed for at placement.

=====================================  ===================================================
Path                                   Budget
=====================================  ===================================================
SRAM ``dout`` to its flop              half a cycle, 6.667 ns, against about 0.65 ns of
                                       derated macro delay, so over 5 ns of slack
48-bit update accumulate               prefix adder with only the clear multiplexer in the
                                       loop, at most 70% of the period
64-bit read-modify-write               prefix adder, one cycle from the registered read data
multipliers                            Booth recoding and a carry-save tree, split into two
                                       stages where one cycle does not close
APB to the sample domain               held data stable for two receiving cycles before the
                                       synchronized level
west inputs                            5.3 ns of input delay leaves 7.6 ns to the input
                                       register less uncertainty
east outputs                           6.0 ns of output delay leaves 6.9 ns from the output
                                       register less uncertainty
=====================================  ===================================================

10 Size
=======

The requirements plan about 37,000 cells as placed. The cell counts at the
first synthesis with the delay-driven mapping, and as placed in run 002,
are given below. None of the three stage counts comes near the plan, so
CAL_STAGES stays at 4 and the planned size is corrected to the counts of
release 1.3. The design is neither padded nor cut.

==========  =================  ============
CAL_STAGES  Synthesized cells  Placed cells
==========  =================  ============
3           54,881
4           56,653             57,571
5           58,250
==========  =================  ============

The specification's size limit is a ceiling of 74,000 cells, twice the
first estimate of 37,000, because synthesis settings alone move the count
by about half. The corrected plan lies under it.

Cells are counted as in the flow's stage reports. Tie cells, clock gates
and every buffer that the flow inserts are counted, and well taps, SRAM
macros, fill and decap are not. The synthesized counts include the six
macros, so synthesis at CAL_STAGES = 4 gives 56,647 standard cells.
Release 1.3.1 holds 60,164 cells after detailed placement and 66,649 in
the final database (run 022b), with its antenna repair judged on the
drawn ratios (section 7.4). Release 1.3 (run 016, rebuilt identically by
run 017) held 60,271 and 65,748, and the breakdown below is run 016's.

The placed counts of run 002 and run 016 are compared below by the parts
of the stage report.

======================  =======  =======  ==========
Part                    Run 002  Run 016  Difference
======================  =======  =======  ==========
u_chan_i and u_chan_q   53,366   53,366   0
top level               943      938      -5
added by the flow       3,262    5,967    +2,705
placed cells            57,571   60,271   +2,700
======================  =======  =======  ==========

Synthesis, floorplan, taps and scan replacement are the same in both runs
and change no count, so the whole difference arises in global placement
(6_gplace). In run 016 that stage removes 2,342 synthesized buffers (1,826
``clkbuf_1``, 503 ``buf_1`` and 13 ``buf_2``) and inserts 5,966 buffers:
5,660 from the repair within timing-driven placement, 188 at the ports and
118 from ``repair_design``. The part added by the flow also holds the
synthesized clock gate ``u_gate_free.u_gate`` in both runs. Run 002 kept
five more synthesized cells at the top level and 2,705 fewer cells added
by the flow. Between the two runs the scripts and settings of these stages
changed in two respects that can move the count. The placement wire
estimates were fitted to extraction, which gives about twice the
capacitance of the technology LEF's met2 that run 002 used, and the SRAM
address and mask pins were given their 0.25 ns slew limit (section 9). Run
005, the first placement with both, also counted 60,271 cells. Run 002
recorded only the totals above, no database of it is kept and its tool
version was not recorded. Its 3,262 cells added by the flow therefore
cannot be split by function, and the share of each change in the 2,705 is
not traced.

From detailed placement to the final database, run 016 adds and removes
the cells below.

=======================  ==================  ======
Function                 Stage               Cells
=======================  ==================  ======
scan port buffers        8_stitch            9
clk trunk                9_cts               809
clk gate clones          9_cts               664
clk gate enable buffers  9_cts               252
pclk tree                9_cts               9
reset tree buffers       9_cts               172
hold buffers             9_cts, 10_grt       79
setup repair             9_cts to 11_drt     8
design repair            8_stitch to 12_eco  393
ECO buffer               12_eco              1
antenna diodes           10_grt, 11_drt      3,172
placed cells removed     8_stitch, 9_cts     -91
total                                        +5,477
=======================  ==================  ======

The removed cells are the nine tie cells at the scan outputs and 82
buffers of the placement repair on the reset nets, which the reset trees
replace.

Each channel holds about 26,700 cells as placed. The largest units are the
correction pipeline and the update engine, each with its multipliers and
prefix adders. Delay-driven mapping keeps the prefix adders' depth and
raises the count by a quarter over area-driven mapping, which missed the
period by 4.2 ns.

11 Verification
===============

11.1 Model and bench
--------------------

The bit-exact model (``model/cal_model.py``) implements sections 2 to 4
and asserts the headroom of every regressor, bank word and update sum,
also at full-scale input. ``model/gen_cases.py`` drives it from a
synthetic converter and writes the bench's cases for CAL_STAGES 3, 4 and
5. The self-checking bench (``tb/katowice_cal_tb.sv``) compares every
corrected sample with its own implementation of section 2.3, under the
parameter set that section 4.7 selects, and every committed parameter set
with the model. Its runs are listed below.

==================  ==================================================================
Run                 Checks
==================  ==================================================================
``workload``        both channels valid every cycle, references every 64 cycles,
                    three commits; the throughput, update interval and latency figures
``reset_sample``    rst_n alone across an access at many phases, short pulses, the
                    outputs changing only at clock edges, the first access after the
                    release, the FILL boundary after reset and after enable
``reset_apb``       presetn alone across an access, a write taken before it standing,
                    the first access after it
``references``      FILL, BUSY and GAP drops with their counters, gaps at every window
                    position on both channels
``adaptation``      stop during an update, a weight written and read back, writes
                    refused while running, restart and a new batch
``apb_errors``      unmapped, unaligned, read-only and out-of-range writes
``skew_limits``     the skew at both limits and its status flag
``fullscale``       full-scale input against the model
``quiet_strong``    the energy floor through a quiet period
``disable_enable``  flush on disable, refill and FILL drops after enable at D = 480
``commit_edge``     references 999 and 1,000 cycles after a batch's last reference
==================  ==================================================================

11.2 Coverage and mutants
-------------------------

The eleven runs cover 99.7% of the RTL's lines and 98.1% of its branches.
Of the mutants that sign-off draws, 29 of 30 over all modules and 19 of 20
in control logic are caught. The two survivors change no port value, for
the reasons below.

========  ========================================  ============================================
Mutant    Change                                    Why no port shows it
========  ========================================  ============================================
14        ``u_bridge.u_sample_reset_hold.           The first stage feeds only the second. Without
          sync_first`` loses its reset              its reset the hold flag can rise one pclk edge
                                                    early after presetn, while the acknowledge
                                                    copy still holds its reset value of 1, so no
                                                    access can start in that cycle. A proof of
                                                    the bridge alone against the mutant, from a
                                                    common start in a pclk-side reset with pclk,
                                                    clk and every reset free after it, shows
                                                    every port equal, by PDR in 9 s
                                                    (``tests/proof/bridge_hold.sby``, ``make
                                                    proof-bridge``, run in CI). A hold flag of
                                                    one stage, planted in the same proof, fails
                                                    it in 6 steps.
92        ``u_chan_i.u_farrow.lane1_value`` takes   The multiplier keeps a product made from
          the finish value in every cycle without   this register only for the cubes of taps 0
          a lane1 coefficient load                  and 2 and the chain issues in odd cycles. In
                                                    the even cycle before each of these the
                                                    original loads the register as the mutant
                                                    does, so the mutant's other loads are
                                                    overwritten before any kept read. A proof of
                                                    the Farrow unit against the mutant shows
                                                    every port equal from any reset state, by
                                                    k-induction in 10 s and, with asynchronous
                                                    reset and a free clock, by PDR in 370 s
                                                    (``tests/proof/farrow_lane.sby``). Its
                                                    product is left free, equal in both copies
                                                    when their operands of the cycle before are,
                                                    because with the Booth multiplier in place
                                                    both engines were undecided after 600 s.
                                                    Sign-off still lists it as a survivor, since
                                                    its own proof of the whole block is
                                                    undecided.
========  ========================================  ============================================

12 Version 1.4
==============

12.1 Change
-----------

Version 1.4 adds one status register to each channel, CLIP_COUNT at offset
0x24, which counts the valid corrected samples that stage 7 clipped.
Release 1.3.1 lacks it and answers an access to 0x24 with ``apb_pslverr``.
The register, its counting edge and its clear are specified in the
interface specification of version 1.4. The port list, the clocks, the
modes, the 10-cycle latency and every other register are unchanged.

The change is made as a functional ECO on release 1.3.1's routed database,
so that the released layout, its clock tree and its trunk stay as they
are. Release 1.3.1's RTL and flow scripts are not changed, and ``make``
still builds it. The RTL, model, case generator, bench and document
changes are patches in ``eco/``, which ``make eco-copy`` applies to a copy
in ``build/v1_4``, where the patched model writes the bench's cases.

12.2 Gates
----------

Synthesis maps each channel as one module and renames its cells, so the
change is not taken from a netlist difference. The RTL difference is
written instead at the release's registers, whose names synthesis keeps
(``eco/clip_gates.v``), and mapped on its own to sky130hd cells with the
release's cell restrictions. Its connections to the release are listed
below.

=============================================  ==========================================
Release register pin                           Use
=============================================  ==========================================
``stage6_total[26:21]`` Q of each channel      range test for the stage 7 clip flag
``stage7_valid`` Q of each channel             counts a flagged sample
``u_req_sync.sync_second`` and ``req_seen`` Q  the sample side's access strobe
``held_write`` and ``held_addr[11:0]`` Q       decode of 0x124 and 0x224
``held_rdata[15:0]`` D                         count ORed into the read data
``held_error`` D                               error masked at 0x124 and 0x224
=============================================  ==========================================

In release 1.3.1 an access to 0x124 or 0x224 loads an error and zero data,
so ORing the count into the held data and masking the error there gives
the patched RTL's next state in every case. The flag flop sits beside the
stage 7 data on its channel's pipeline clock (review finding 40), and the
16 counter flops of each channel sit on the registers' free-running clock.
ABC's default area mapping is used, because no path of the difference
comes near the period, and it gives 212 cells: 2 flag flops, 32 counter
flops and 178 gates. The release's delay-driven script gave 263.

12.3 Placement, clock, reset and scan
-------------------------------------

The ECO (``eco/14_clip.tcl``) opens release 1.3.1's final database. The new
cells go into free sites, and no cell of the release is moved or
resized. Fill and decap come out while the new cells are legalized and
then go back in place, except where a new cell stands. Decap placed anew
would stand under the release's wires. The part of a dropped fill or
decap cell that no new cell covers takes plain fill, placed by the
script: the detailed placer keeps the cells that it read first in a
session, and its filler placement put fill over the restored fill (run
018, tries 4 to 6).

Each new flop goes to the free site nearest to its aim at which its
clock pin keeps a tap of its own gate within the tree's rule of 12 clock
pins within 80 um (section 8.1), and at which a counter flop's reset pin
keeps a leaf of the sample domain's reset tree within the leaf rule of
16 loads within 150 um (section 8.3). A clip flag aims at the mean of its
connections, a counter flop at the centre of its channel's register
block, where the RTL holds it. No trunk net, clock gate or tap input
changes. The 34 gates that drive or read the data and error inputs of
the bridge's held registers aim at their register and may stand in the
rows beside the macros, since those registers stand in the gap between
the I row's capture and accumulator macros and the slowest release path
into them leaves little time. The other gates settle around the flops
and those gates, keep out of the rows beside the macros (whose gaps carry
the macros' data and addresses), and keep up to four free sites on
either side. Every gate is legalized with every other cell locked.

The 34 flops are spread over the eight clk chains (review findings 41
and 50). Each new flop goes in ahead of the chain flop where it adds the
least scan wire, that is where the detour from that flop's predecessor
through the new flop is shortest. A chain may take a flop only while it
stays within the floorplan check's balance (1% of the mean length, 7
flops) of the shortest chain, so the spread holds at the end. A flop that
follows a synchronizer's first stage keeps its place.

An input net of the difference whose new loads lie over 50 um from its
release driver gets a new ``buf_4`` beside the driver, which takes those
loads (review finding 49). The release net then gains one short branch,
and the long wire hangs on a new cell that the repair stage may size.

Only the nets whose pins changed are routed again, with the trunk held as
special wiring as in the release's ECO. A release net that only gained
pins (a tap, a reset leaf, a test enable, a split input) keeps its wire,
and the router adds the branches. Pins left over the antenna ratio get a
diode of their own beside their cell, and their nets are routed again,
for up to five rounds.

Stage ``15_clip_eco`` runs four times: round 1 on the extraction of
``14_clip``, rounds 2 to 4 each on the previous round's result, since a
round sizes its buffers for nets whose parasitics are estimated and its
route changes wires; a round that finds no miss on its extraction
changes nothing. Each round first
gives a release net whose new loads (cells and diodes) still lie over
100 um from its driver a new ``buf_4`` beside the driver for those loads. The
resizer then sees only the nets that new cells drive: every other net is
kept, and so is every cell of the release but the loads of those nets,
since it cannot buffer in front of a kept load. It repairs slew and
capacitance without margin, then setup and hold, on the extraction; a
net that this repair makes has no parasitics there and counts as pin
load alone, so slew and capacitance are repaired once more on placement
estimates, which the resizer renews for each net that it changes.
Between the two passes, two misses that the resizer leaves on the
extraction are mended by script (``eco/clip_misses.tcl``). A net still
over the slew or capacitance limit gets a ``buf_4`` beside its driver for
all its loads, since the resizer buffers a net by its own wire estimate,
which can lie under the limit where the extraction lies over it, and
may not touch a net that a release cell drives, which a new load can put
over a limit; a release net is treated so only if every load has 0.5 ns
of setup slack, since the buffer delays them all. A path that still misses setup loses
the other loads of one release net on it: of the release nets along the
path whose other loads all have 0.5 ns of setup slack or more, the one
of the most load keeps only the path's load, and the others move behind
a new ``buf_4`` beside the driver. No cell of the release changes by
that; the release net loses pins and is routed again. Release cells are
locked through legalization, and the stage fails if one of them moved or
changed its master. Stage ``16_clip_final`` writes the final database,
netlists and GDS.

12.4 Targets
------------

The ECO is held to every locked limit on its own database and has its
own sign-off configuration, whose ``[frozen]`` table keeps release 1.3.1's
pins, pin order, outline and placement. Its own targets are about twice
the estimates derived below.

=====================  ============================================  ========  ======
Figure                 Estimate                                      Estimate  Target
=====================  ============================================  ========  ======
cells added            212 mapped cells and a few repair buffers     about     500
                       or diodes                                     250
cells removed          none, fill and decap aside                    0         0
cells moved            none                                          0         0
nets routed again      212 new nets, and the release's nets whose    about     700
                       pins change: 29 register outputs, 17 data     350
                       nets, 13 to 17 taps, 16 reset leaves, up to
                       34 test enable nets and 34 chain links
=====================  ============================================  ========  ======

Every trunk net keeps its release 1.3.1 length on each layer and width,
which ``make trunk-compare`` checks from the two trunk reports. The
clock report, the scan shift, the reset X check and the floorplan check
run on the ECO's database as on the release's.
