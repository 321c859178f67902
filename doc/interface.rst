.. ---------------------------------------------------------------------------
.. interface.rst  --  ports, registers and access rules
.. ---------------------------------------------------------------------------

=============================
Katowice-CAL interface
=============================

1 Ports
=======

The ports are grouped by the edge that they face. West and east pins are
on met3, north and south pins on met2. Port delays count from the mean
clock arrival at the registers.

===============  =====  ===  =======  ====================================================
Port             Width  Dir  Edge     Function
===============  =====  ===  =======  ====================================================
clk              1      in   west     sample clock, 75 MHz, southmost west pin
rst_n            1      in   west     sample-domain reset, active low, asynchronous
adc_i_valid      1      in   west     channel I raw code valid
adc_i_code       20     in   west     channel I raw stage code
ref_i_valid      1      in   west     channel I reference valid
ref_i_code       16     in   west     channel I reference code, signed
adc_q_valid      1      in   west     channel Q raw code valid
adc_q_code       20     in   west     channel Q raw stage code
ref_q_valid      1      in   west     channel Q reference valid
ref_q_code       16     in   west     channel Q reference code, signed
out_i_valid      1      out  east     channel I corrected sample valid
out_i_data       14     out  east     channel I corrected sample, signed
out_q_valid      1      out  east     channel Q corrected sample valid
out_q_data       14     out  east     channel Q corrected sample, signed
pclk             1      in   north    APB clock, 40 MHz
presetn          1      in   north    APB reset, active low, asynchronous
apb_psel         1      in   north    APB select
apb_penable      1      in   north    APB enable
apb_pwrite       1      in   north    APB direction, 1 for a write
apb_paddr        12     in   north    APB byte address
apb_pwdata       32     in   north    APB write data
apb_prdata       32     out  north    APB read data
apb_pready       1      out  north    APB ready
apb_pslverr      1      out  north    APB error
test_mode        1      in   south    test mode, bypasses the reset synchronizers
scan_en          1      in   south    scan shift enable, also the clock gates' test enable
scan_in          9      in   south    scan chain inputs, 0 to 7 on clk, 8 on pclk
scan_out         9      out  south    scan chain outputs
===============  =====  ===  =======  ====================================================

Every rule of the APB bridge holds for any ``pclk`` period of 12 ns or more,
asynchronous to ``clk``.

The table below gives the timing at the ports in the functional mode.
In scan shift both clocks run at 40.0 ns and every port has 10.0 ns.

==============================  =======  =====================  ======================
Ports                           Clock    Input delay            Output delay
==============================  =======  =====================  ======================
``adc_*``, ``ref_*``            clk      0.0 ns min, 5.3 max
``out_*``                       clk                             0.0 ns min, 6.0 max
``apb_*``                       pclk     12.5 ns                12.5 ns
==============================  =======  =====================  ======================

2 Sample interface
==================

A raw code and its valid are captured at every rising edge of ``clk``.
The corrected sample of the code captured at edge n is driven from edge
n + 10, with its valid. ``out_*_data`` is zero while ``out_*_valid`` is
low. A reference is captured with its valid at the same edges, and it
belongs to the raw code captured at the same edge (sample index n in the
specification's capture ring rule).

3 APB access
============

Every access takes a level handshake across the clock domains and ends
with ``apb_pready`` high for one ``pclk`` cycle. An access takes 8 or 9
``pclk`` cycles at the rated clocks, from the edge that starts its setup
phase to the edge that samples ``apb_pready`` high. ``apb_prdata`` is zero
except in the cycle in which ``apb_pready`` is high. A register is read or
written at one ``clk`` edge, when the sample side performs the access.

``apb_pslverr`` is high, a write has no effect and a read returns zero in
each of these cases: an unmapped address, an address with bits [1:0] not
zero, a write to a read-only register, a write to a parameter or the
configuration register while the channel is not stopped, a write of a
configuration field outside its range, a write of the skew outside -2^16
to 2^16 - 1, and any access while the sample domain is in reset.

4 Register map
==============

The global registers are listed below.

=======  ============  ======  ======  =================================================
Address  Name          Access  Reset   Fields
=======  ============  ======  ======  =================================================
0x000    ID            RO      note    32'h4B43_0100 plus CAL_STAGES
0x004    TIME          RO      0       sample clock edges since the last rst_n
0x008    SCRATCH       RW      0       free for software
0x00C    CAPS          RO      note    [3:0] CAL_STAGES, [7:4] regressor count
=======  ============  ======  ======  =================================================

Channel I is at 0x100 and channel Q at 0x200. The channel registers are
listed below by offset. Weights above CAL_STAGES are unmapped.

======  =============  ========  ============  ===============================================
Offset  Name           Access    Reset         Fields
======  =============  ========  ============  ===============================================
0x00    CTRL           RW        0x1           [0] enable, [1] run
0x04    STATUS         RO        0x1           [0] stopped, [1] tau at -2^16 or 2^16 - 1,
                                               [2] Farrow busy, [3] accumulation busy,
                                               [4] update busy, [5] adaptation active
0x08    CONFIG         RW, stop  0x001E_5040   [8:0] ref_delay (8 to 480, reset 64),
                                               [15:12] step_shift (4 to 15, reset 5),
                                               [21:16] energy_floor (26 to 63, reset 30)
0x0C    UPDATE_COUNT   RO        0             [15:0] commits, saturating
0x10    UPDATE_TIME    RO        0             TIME at the last commit
0x14    ACCEPT_COUNT   RO        0             [15:0] accepted references, saturating
0x18    DROP_FILL      RO        0             [15:0] references dropped as FILL, saturating
0x1C    DROP_BUSY      RO        0             [15:0] references dropped as BUSY, saturating
0x20    DROP_GAP       RO        0             [15:0] references dropped as GAP, saturating
0x40    WEIGHT1        RW, stop  0x10_0000     w_1, 24 bits signed, sign-extended on read
0x44    WEIGHT2        RW, stop  0x08_0000     w_2
0x48    WEIGHT3        RW, stop  0x04_0000     w_3
0x4C    WEIGHT4        RW, stop  0x02_0000     w_4 (CAL_STAGES 4 and 5)
0x50    WEIGHT5        RW, stop  0x01_0000     w_5 (CAL_STAGES 5)
0x60    GAIN           RW, stop  0x2_0000      g, 20 bits signed
0x64    OFFSET         RW, stop  0             c0, 20 bits signed
0x68    CUBIC          RW, stop  0             c3, 20 bits signed
0x6C    SKEW           RW, stop  0             tau, 18 bits signed, -2^16 to 2^16 - 1
======  =============  ========  ============  ===============================================

"RW, stop" registers accept a write only while the channel is stopped.
A write of a 24- or 20-bit register takes the low bits of the write data.
A write of SKEW takes the low 18 bits as a signed value, which must lie
within -2^16 and 2^16 - 1. A read of these registers returns the value
sign-extended to 32 bits. Apart from this sign extension, unlisted bits of
every register read as zero, and writes to them are ignored.

A reference captured at clk edge n is counted at edge n + 2 in DROP_FILL or
DROP_BUSY, and in ACCEPT_COUNT or DROP_GAP at edge n + 38, n + 45 or n + 46
at CAL_STAGES 3, 4 or 5. A read includes the references counted at earlier
edges.

The exact cycles in which STATUS bits [2] to [4] are high are not
specified. After a write clears run, the channel reads stopped within 96
clk cycles at CAL_STAGES 4, 80 at CAL_STAGES 3 and 107 at CAL_STAGES 5.

5 Requests that meet
====================

The cases below are where two requests can meet on one register or
resource. Each gives the outcome.

=======================================  ============================================================
Case                                     Outcome
=======================================  ============================================================
APB write against a commit               Never meet. A parameter write is refused with pslverr unless
                                         the channel is stopped, and a stopped channel never commits.
Stopping adaptation during an update     The pending step is discarded and no commit follows. The
                                         channel reads stopped once all three units are idle, and a
                                         weight write is then accepted and reads back. A write that
                                         clears run at the clk edge of a commit leaves that commit in
                                         place.
APB read during a commit                 The read returns either the whole old or the whole new value
                                         of that register, as the register stands at the clk edge of
                                         the access. Two registers read one after the other can come
                                         from different sets.
rst_n during an access                   If the APB side had sampled the sample side's acknowledge
                                         before the reset reached it, the access completes normally
                                         and a read returns the value from before the reset.
                                         Otherwise it completes with pslverr and a read returns zero.
                                         This includes an access that the sample side performed less
                                         than one pclk cycle before rst_n asserted, because the reset
                                         clears the acknowledge. Either way every register holds its
                                         reset value afterwards, because the reset clears it. An
                                         access that starts while rst_n is low, or within the first
                                         pclk cycle of one in progress, always errs.
First access after a reset               After presetn rises, no access is taken before the fifth
                                         pclk edge, and apb_pready stays low until then. An access is
                                         refused with pslverr and has no effect when the pclk edge
                                         that takes it is one of the first four pclk edges after the
                                         second clk edge after rst_n rises. That edge is the first
                                         that samples its access phase (apb_psel and apb_penable
                                         high) after the handshake of the previous access has ended,
                                         and never earlier than the fifth after presetn rises.
                                         Otherwise the access is performed. Each count can be one edge
                                         longer where a release falls in a synchronizer's setup
                                         window.
presetn during an access                 The access is abandoned on the APB side. The sample side can
                                         still take the request up to the second clk edge after
                                         presetn asserts, and a write taken by then stands.
Reference while the Farrow unit is busy  Dropped and counted as BUSY. The reference in progress is
                                         not disturbed.
Reference and commit in one cycle        A reference captured 1,000 cycles or more after the batch's
                                         last reference uses the new skew, an earlier one the old.
Run set again before the channel stops   Adaptation starts only once all units are idle, with a new
                                         batch. No reference of the old batch enters it.
Disable and enable of a channel          Samples captured before the disable are delivered, and the
                                         outputs then flush to invalid. The batch in progress goes on. After enable the ring refills,
                                         and references are dropped as FILL until D + 8 samples are
                                         written.
=======================================  ============================================================
