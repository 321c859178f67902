--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -82,10 +82,11 @@
 
 ``apb_pslverr`` is high, a write has no effect and a read returns zero in
 each of these cases: an unmapped address, an address with bits [1:0] not
-zero, a write to a read-only register, a write to a parameter or the
-configuration register while the channel is not stopped, a write of a
-configuration field outside its range, a write of the skew outside -2^16
-to 2^16 - 1, and any access while the sample domain is in reset.
+zero, a write to a read-only register other than CLIP_COUNT, a write to a
+parameter or the configuration register while the channel is not stopped,
+a write of a configuration field outside its range, a write of the skew
+outside -2^16 to 2^16 - 1, and any access while the sample domain is in
+reset.
 
 4 Register map
 ==============
@@ -104,32 +105,33 @@
 Channel I is at 0x100 and channel Q at 0x200. The channel registers are
 listed below by offset. Weights above CAL_STAGES are unmapped.
 
-======  =============  ========  ============  ===============================================
-Offset  Name           Access    Reset         Fields
-======  =============  ========  ============  ===============================================
-0x00    CTRL           RW        0x1           [0] enable, [1] run
-0x04    STATUS         RO        0x1           [0] stopped, [1] tau at -2^16 or 2^16 - 1,
-                                               [2] Farrow busy, [3] accumulation busy,
-                                               [4] update busy, [5] adaptation active
-0x08    CONFIG         RW, stop  0x001E_5040   [8:0] ref_delay (8 to 480, reset 64),
-                                               [15:12] step_shift (4 to 15, reset 5),
-                                               [21:16] energy_floor (26 to 63, reset 30)
-0x0C    UPDATE_COUNT   RO        0             [15:0] commits, saturating
-0x10    UPDATE_TIME    RO        0             TIME at the last commit
-0x14    ACCEPT_COUNT   RO        0             [15:0] accepted references, saturating
-0x18    DROP_FILL      RO        0             [15:0] references dropped as FILL, saturating
-0x1C    DROP_BUSY      RO        0             [15:0] references dropped as BUSY, saturating
-0x20    DROP_GAP       RO        0             [15:0] references dropped as GAP, saturating
-0x40    WEIGHT1        RW, stop  0x10_0000     w_1, 24 bits signed, sign-extended on read
-0x44    WEIGHT2        RW, stop  0x08_0000     w_2
-0x48    WEIGHT3        RW, stop  0x04_0000     w_3
-0x4C    WEIGHT4        RW, stop  0x02_0000     w_4 (CAL_STAGES 4 and 5)
-0x50    WEIGHT5        RW, stop  0x01_0000     w_5 (CAL_STAGES 5)
-0x60    GAIN           RW, stop  0x2_0000      g, 20 bits signed
-0x64    OFFSET         RW, stop  0             c0, 20 bits signed
-0x68    CUBIC          RW, stop  0             c3, 20 bits signed
-0x6C    SKEW           RW, stop  0             tau, 18 bits signed, -2^16 to 2^16 - 1
-======  =============  ========  ============  ===============================================
+======  =============  ================  ============  ===============================================
+Offset  Name           Access            Reset         Fields
+======  =============  ================  ============  ===============================================
+0x00    CTRL           RW                0x1           [0] enable, [1] run
+0x04    STATUS         RO                0x1           [0] stopped, [1] tau at -2^16 or 2^16 - 1,
+                                                       [2] Farrow busy, [3] accumulation busy,
+                                                       [4] update busy, [5] adaptation active
+0x08    CONFIG         RW, stop          0x001E_5040   [8:0] ref_delay (8 to 480, reset 64),
+                                                       [15:12] step_shift (4 to 15, reset 5),
+                                                       [21:16] energy_floor (26 to 63, reset 30)
+0x0C    UPDATE_COUNT   RO                0             [15:0] commits, saturating
+0x10    UPDATE_TIME    RO                0             TIME at the last commit
+0x14    ACCEPT_COUNT   RO                0             [15:0] accepted references, saturating
+0x18    DROP_FILL      RO                0             [15:0] references dropped as FILL, saturating
+0x1C    DROP_BUSY      RO                0             [15:0] references dropped as BUSY, saturating
+0x20    DROP_GAP       RO                0             [15:0] references dropped as GAP, saturating
+0x24    CLIP_COUNT     RO, write clears  0             [15:0] clipped samples, saturating
+0x40    WEIGHT1        RW, stop          0x10_0000     w_1, 24 bits signed, sign-extended on read
+0x44    WEIGHT2        RW, stop          0x08_0000     w_2
+0x48    WEIGHT3        RW, stop          0x04_0000     w_3
+0x4C    WEIGHT4        RW, stop          0x02_0000     w_4 (CAL_STAGES 4 and 5)
+0x50    WEIGHT5        RW, stop          0x01_0000     w_5 (CAL_STAGES 5)
+0x60    GAIN           RW, stop          0x2_0000      g, 20 bits signed
+0x64    OFFSET         RW, stop          0             c0, 20 bits signed
+0x68    CUBIC          RW, stop          0             c3, 20 bits signed
+0x6C    SKEW           RW, stop          0             tau, 18 bits signed, -2^16 to 2^16 - 1
+======  =============  ================  ============  ===============================================
 
 "RW, stop" registers accept a write only while the channel is stopped.
 A write of a 24- or 20-bit register takes the low bits of the write data.
@@ -147,6 +149,26 @@
 specified. After a write clears run, the channel reads stopped within 96
 clk cycles at CAL_STAGES 4, 80 at CAL_STAGES 3 and 107 at CAL_STAGES 5.
 
+CLIP_COUNT counts the valid corrected samples that stage 7 of the
+correction pipeline clipped, whose value before saturation lay outside
+-8,192 to 8,191. A sample that equals a rail value without lying outside
+that range is not clipped. Only a sample whose valid reaches
+``out_*_valid`` is counted, so a sample with its input valid low, one that
+arrives while the channel is disabled, one flushed by a disable and one
+cleared by ``rst_n`` are not. The count saturates at 0xFFFF, and bits
+[31:16] read as zero. A write of any value clears it in every state of the
+channel, running or stopped, and is refused only while the sample domain is
+in reset (section 3). ``rst_n`` clears it too.
+
+A clipped sample is counted at the ``clk`` edge two edges before the edge
+that drives it on ``out_*``, so a sample that appears at edge E + 2 is in
+the count from edge E. A read returns the count as it stands at the edge of
+the access, which includes the samples counted at earlier edges.
+
+CLIP_COUNT is new in version 1.4. Release 1.3 lacks it, and there an access
+to offset 0x24 of a channel ends with ``apb_pslverr`` as an unmapped
+address.
+
 5 Requests that meet
 ====================
 
@@ -188,6 +210,8 @@
 presetn during an access                 The access is abandoned on the APB side. The sample side can
                                          still take the request up to the second clk edge after
                                          presetn asserts, and a write taken by then stands.
+Count and CLIP_COUNT write in one cycle  The write wins. CLIP_COUNT holds zero after that clk edge,
+                                         and the sample counted at it is lost.
 Reference while the Farrow unit is busy  Dropped and counted as BUSY. The reference in progress is
                                          not disturbed.
 Reference and commit in one cycle        A reference captured 1,000 cycles or more after the batch's
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -772,7 +772,9 @@
 5. The self-checking bench (``tb/katowice_cal_tb.sv``) compares every
 corrected sample with its own implementation of section 2.3, under the
 parameter set that section 4.7 selects, and every committed parameter set
-with the model. Its runs are listed below.
+with the model. From version 1.4 it also counts the clipped samples that it
+sees on ``out_*`` and checks every CLIP_COUNT read against that count and
+against the model's bounds. Its runs are listed below.
 
 ==================  ==================================================================
 Run                 Checks
@@ -781,28 +783,39 @@
                     three commits; the throughput, update interval and latency figures
 ``reset_sample``    rst_n alone across an access at many phases, short pulses, the
                     outputs changing only at clock edges, the first access after the
-                    release, the FILL boundary after reset and after enable
+                    release, the FILL boundary after reset and after enable,
+                    CLIP_COUNT cleared by rst_n in clipping traffic and read in the
+                    first pclk cycle after each release and later
 ``reset_apb``       presetn alone across an access, a write taken before it standing,
-                    the first access after it
+                    the first access after it, CLIP_COUNT kept across presetn
 ``references``      FILL, BUSY and GAP drops with their counters, gaps at every window
                     position on both channels
 ``adaptation``      stop during an update, a weight written and read back, writes
                     refused while running, restart and a new batch
-``apb_errors``      unmapped, unaligned, read-only and out-of-range writes
+``apb_errors``      unmapped, unaligned, read-only and out-of-range writes, with 0x128
+                    and 0x228 unmapped in place of 0x124 and 0x224, CLIP_COUNT
+                    cleared by a write of any value while stopped and running
 ``skew_limits``     the skew at both limits and its status flag
-``fullscale``       full-scale input against the model
+``fullscale``       full-scale input against the model, CLIP_COUNT at full scale
 ``quiet_strong``    the energy floor through a quiet period
 ``disable_enable``  flush on disable, refill and FILL drops after enable at D = 480
 ``commit_edge``     references 999 and 1,000 cycles after a batch's last reference
+``clip_count``      clipping at both rails in traffic, samples at and just beyond each
+                    rail, clears while running, stopped and disabled, a clear and a
+                    read at known edges next to a burst of clipped samples (a write
+                    and a count in one cycle among them), saturation at 0xFFFF, no
+                    count for samples flushed by a disable, rst_n while every sample
+                    clips
 ==================  ==================================================================
 
 11.2 Coverage and mutants
 -------------------------
 
-The eleven runs cover 99.7% of the RTL's lines and 98.1% of its branches.
-Of the mutants that sign-off draws, 29 of 30 over all modules and 19 of 20
-in control logic are caught. The two survivors change no port value, for
-the reasons below.
+In version 1.4 the twelve runs cover 99.7% of the RTL's lines and 98.2%
+of its branches, against 98.1% for the eleven runs of release 1.3. Of the
+mutants that sign-off draws, 29 of 30 over all modules and 19 of 20 in
+control logic are caught in both. The two survivors change no port value,
+for the reasons below.
 
 ========  ========================================  ============================================
 Mutant    Change                                    Why no port shows it
