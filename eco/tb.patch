--- a/tb/katowice_cal_tb.sv
+++ b/tb/katowice_cal_tb.sv
@@ -8,16 +8,19 @@
   // -------------------------------------------------------------------------
   // Constants
   // -------------------------------------------------------------------------
-  localparam integer STREAM_MAX = 16384;
+  localparam integer STREAM_MAX = 81920;
   localparam integer REF_MAX    = 1024;
   localparam integer GAP_MAX    = 256;
   localparam integer EVENT_MAX  = 512;
   localparam integer SET_MAX    = 64;
-  localparam integer OUT_MAX    = 1024;
+  localparam integer OUT_MAX    = 4096;
   localparam integer HISTORY    = 32;
   localparam integer LATENCY    = 10;
   localparam integer SLOT       = 32;
   localparam integer ERROR_STOP = 20;
+  localparam integer CLIP_MAX   = 65535;
+  localparam integer CLIP_RING  = 256;
+  localparam integer CLIP_BASES = 64;
 
   localparam [31:0] END_MARK    = 32'hFFFF_FFFF;
   localparam [31:0] ID_BASE     = 32'h4B43_0100;
@@ -27,6 +30,7 @@
   localparam [11:0] ADDR_TIME    = 12'h004;
   localparam [11:0] ADDR_SCRATCH = 12'h008;
   localparam [11:0] ADDR_CAPS    = 12'h00C;
+  localparam [11:0] CLIP_OFFSET  = 12'h024;
 
   localparam [7:0] OP_WRITE       = 8'd1;
   localparam [7:0] OP_READ        = 8'd2;
@@ -38,6 +42,7 @@
   localparam [7:0] OP_TIME        = 8'd8;
   localparam [7:0] OP_END         = 8'd9;
   localparam [7:0] OP_WATCH       = 8'd10;
+  localparam [7:0] OP_CLIP        = 8'd11;
 
   localparam integer CHECK_NORMAL  = 0;
   localparam integer CHECK_LOOSE   = 1;
@@ -48,6 +53,7 @@
   // -------------------------------------------------------------------------
   string  test_name;
   string  stream_name;
+  string  case_dir;
   integer seed;
   real    clk_period;
   real    pclk_period;
@@ -64,6 +70,8 @@
       seed = 1;
     if (!$value$plusargs("period_ns=%f", clk_period))
       clk_period = 13.333;
+    if (!$value$plusargs("cases=%s", case_dir))
+      case_dir = "tests/cases";
     pclk_period = 25.0;
     pclk_phase = 3.7 + 0.61 * (seed % 29);
     stages = 0;
@@ -71,6 +79,8 @@
       stream_name = "fullscale";
     else if (test_name == "quiet_strong")
       stream_name = "quiet";
+    else if (test_name == "clip_count")
+      stream_name = "clip";
     else
       stream_name = "normal";
     settings_done = 1'b1;
@@ -82,14 +92,19 @@
   reg      clk;
   reg      pclk;
   realtime clk_rise_time;
+  real     clk_measured;
+  integer  pclk_count;
 
   initial begin
     clk = 1'b0;
     clk_rise_time = 0.0;
+    clk_measured = 0.0;
     wait (settings_done);
     #(2.0);
     forever begin
       clk = 1'b1;
+      if (clk_rise_time > 0.0)
+        clk_measured = $realtime - clk_rise_time;
       clk_rise_time = $realtime;
       #(clk_period / 2.0);
       clk = 1'b0;
@@ -97,11 +112,14 @@
     end
   end
 
+  // The count moves ahead of the edge, so every process that the edge wakes sees it
   initial begin
     pclk = 1'b0;
+    pclk_count = 0;
     wait (settings_done);
     #(pclk_phase);
     forever begin
+      pclk_count = pclk_count + 1;
       pclk = 1'b1;
       #(pclk_period / 2.0);
       pclk = 1'b0;
@@ -234,9 +252,9 @@
         ref_bit[ch][n] = 1'b0;
         ref_value[ch][n] = 16'd0;
       end
-    $readmemh($sformatf("tests/cases/stream_%s.hex", stream_name), stream_mem);
-    $readmemh($sformatf("tests/cases/%s.refs.hex", test_name), ref_mem);
-    $readmemh($sformatf("tests/cases/%s.gaps.hex", test_name), gap_mem);
+    $readmemh($sformatf("%s/stream_%s.hex", case_dir, stream_name), stream_mem);
+    $readmemh($sformatf("%s/%s.refs.hex", case_dir, test_name), ref_mem);
+    $readmemh($sformatf("%s/%s.gaps.hex", case_dir, test_name), gap_mem);
 
     stream_length = 0;
     for (n = 0; n < STREAM_MAX; n = n + 1)
@@ -270,7 +288,7 @@
   task automatic load_staged();
     integer k;
     string folder;
-    folder = $sformatf("tests/cases/s%0d", stages);
+    folder = $sformatf("%s/s%0d", case_dir, stages);
     for (k = 0; k < 5*EVENT_MAX; k = k + 1)
       event_mem[k] = END_MARK;
     for (k = 0; k < 12*SET_MAX; k = k + 1)
@@ -304,14 +322,15 @@
     return longint'($signed(value));
   endfunction
 
-  function automatic integer correct_sample(input [19:0] code, input longint w [1:5],
-                                            input longint g, input longint c0, input longint c3);
+  // Corrected sample before stage 7 saturates it
+  function automatic longint correct_unsaturated(input [19:0] code, input longint w [1:5],
+                                                 input longint g, input longint c0,
+                                                 input longint c3);
     longint linear;
     longint back_end;
     longint x;
     longint residue;
     longint cubic;
-    longint y;
     integer k;
     integer decision [1:8];
     for (k = 1; k <= 8; k = k + 1) begin
@@ -336,14 +355,26 @@
     end
     residue = x - decision[1] * 2048;
     cubic = (((c3 * residue) >>> 11) * (residue * residue)) >>> 23;
-    y = (linear + ((g * back_end) >>> 8) + cubic + 128) >>> 8;
+    return (linear + ((g * back_end) >>> 8) + cubic + 128) >>> 8;
+  endfunction
+
+  function automatic bit clipped(input longint y);
+    return y > 8191 || y < -8192;
+  endfunction
+
+  function automatic integer saturate(input longint y);
     if (y > 8191)
-      y = 8191;
+      return 8191;
     if (y < -8192)
-      y = -8192;
+      return -8192;
     return integer'(y);
   endfunction
 
+  function automatic integer correct_sample(input [19:0] code, input longint w [1:5],
+                                            input longint g, input longint c0, input longint c3);
+    return saturate(correct_unsaturated(code, w, g, c0, c3));
+  endfunction
+
   task automatic load_reset_parameters(input integer ch);
     integer k;
     for (k = 1; k <= 5; k = k + 1)
@@ -453,6 +484,13 @@
   integer count_valid [0:1];
   integer checked_samples [0:1];
 
+  // Clipped samples seen valid on out_*, by the edge that counts them
+  integer clip_total   [0:1];
+  integer clip_through [0:1][0:CLIP_RING-1];
+  integer clip_known;
+  integer clip_base       [0:1][0:CLIP_BASES-1];
+  integer clip_base_count [0:1];
+
   always @(negedge rst_n)
     rst_fell = 1;
 
@@ -474,12 +512,15 @@
     integer mode;
     bit     expect_valid;
     integer expected;
+    longint raw;
+    bit     clip;
     capture_edge = edge_count - LATENCY;
     slot = capture_edge % HISTORY;
     n = hist_index[ch][slot];
     mode = classify(capture_edge);
     expect_valid = 0;
     expected = 0;
+    clip = 0;
 
     if (n >= 0) begin
       if (enable_pending[ch] && n > enable_high[ch]) begin
@@ -491,8 +532,10 @@
       if (hist_valid[ch][slot] && (enable_state[ch] || enable_pending[ch])) begin
         advance_set(ch, n);
         expect_valid = 1;
-        expected = correct_sample(hist_code[ch][slot], par_w[ch], par_g[ch], par_c0[ch],
+        raw = correct_unsaturated(hist_code[ch][slot], par_w[ch], par_g[ch], par_c0[ch],
                                   par_c3[ch]);
+        expected = saturate(raw);
+        clip = clipped(raw);
       end
       if (!enable_state[ch] && !enable_pending[ch])
         mode = CHECK_INVALID;
@@ -533,6 +576,8 @@
     end
     if (counting && valid)
       count_valid[ch] = count_valid[ch] + 1;
+    if (valid === 1'b1 && expect_valid && clip)
+      clip_total[ch] = clip_total[ch] + 1;
   endtask
 
   task automatic drive_channel(input integer ch, input integer slot);
@@ -576,6 +621,7 @@
     integer slot;
     integer ch;
     edge_count = 0;
+    clip_known = -1;
     sidx = -1;
     next_index = 0;
     streaming = 0;
@@ -592,6 +638,9 @@
       first_counted[ch] = -1;
       checked_samples[ch] = 0;
       count_valid[ch] = 0;
+      clip_total[ch] = 0;
+      clip_base[ch][0] = 0;
+      clip_base_count[ch] = 1;
       for (slot = 0; slot < HISTORY; slot = slot + 1) begin
         hist_index[ch][slot] = -1;
         hist_valid[ch][slot] = 0;
@@ -609,6 +658,18 @@
         check_channel(0, out_i_valid, out_i_data);
         check_channel(1, out_q_valid, out_q_data);
       end
+      // The sample on out_* now was counted two edges ago, and rst_n clears
+      // the count of every sample delivered before it.
+      if (edge_count >= 2) begin
+        for (ch = 0; ch < 2; ch = ch + 1) begin
+          clip_through[ch][(edge_count - 2) % CLIP_RING] = clip_total[ch];
+          if (last_reset_edge == edge_count) begin
+            clip_base[ch][0] = clip_total[ch];
+            clip_base_count[ch] = 1;
+          end
+        end
+        clip_known = edge_count - 2;
+      end
       if (counting)
         count_edges = count_edges + 1;
       slot = (edge_count + 1) % HISTORY;
@@ -631,6 +692,9 @@
   // -------------------------------------------------------------------------
   bit      apb_monitor = 1'b0;
   realtime apb_done_time;
+  integer  apb_start_edge;
+  integer  apb_done_edge;
+  bit      apb_last_error;
 
   // prdata is zero outside pready, and pready is low while presetn is low
   always @(negedge pclk)
@@ -658,9 +722,11 @@
     rdata = 0;
     error = 0;
     aborted = 0;
+    apb_last_error = 1;
     if (!aligned)
       @(posedge pclk);
     #(1.0);
+    apb_start_edge = edge_count;
     apb_psel = 1;
     apb_penable = 0;
     apb_pwrite = write;
@@ -680,6 +746,8 @@
       if (apb_pready === 1'b1) begin
         rdata = apb_prdata;
         error = apb_pslverr;
+        apb_done_edge = edge_count;
+        apb_last_error = error;
         @(posedge pclk);
         apb_done_time = $realtime;
         #(1.0);
@@ -734,6 +802,86 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // Clipped-sample count
+  // -------------------------------------------------------------------------
+  function automatic [11:0] clip_address(input integer ch);
+    return (ch == 0 ? 12'h100 : 12'h200) + CLIP_OFFSET;
+  endfunction
+
+  function automatic integer clip_channel(input [11:0] addr);
+    if (addr == clip_address(0))
+      return 0;
+    if (addr == clip_address(1))
+      return 1;
+    return -1;
+  endfunction
+
+  // A read performed at edge a returns the samples counted from the edge
+  // after the last clear up to edge a - 1. The read's edge lies between first
+  // and last, and each base is the own count at an edge where the last clear
+  // may have been performed.
+  task automatic clip_compare(input integer ch, input [31:0] value, input integer first,
+                              input integer last, input integer low, input integer high);
+    integer a;
+    integer b;
+    integer candidate;
+    integer lowest;
+    integer highest;
+    bit     found;
+    wait (clip_known >= last - 1);
+    found = 0;
+    lowest = CLIP_MAX + 1;
+    highest = -1;
+    for (a = first; a <= last; a = a + 1)
+      for (b = 0; b < clip_base_count[ch]; b = b + 1) begin
+        candidate = clip_through[ch][(a - 1) % CLIP_RING] - clip_base[ch][b];
+        if (candidate > CLIP_MAX)
+          candidate = CLIP_MAX;
+        if (value == candidate)
+          found = 1;
+        if (candidate < lowest)
+          lowest = candidate;
+        if (candidate > highest)
+          highest = candidate;
+      end
+    if (!found)
+      fail($sformatf("CLIP_COUNT of channel %0d reads %0d, the outputs give %0d to %0d", ch,
+                     value, lowest, highest));
+    if (value < low || value > high)
+      fail($sformatf("CLIP_COUNT of channel %0d reads %0d, the model gives %0d to %0d", ch,
+                     value, low, high));
+  endtask
+
+  task automatic clip_check(input integer ch, input integer low, input integer high,
+                            input bit expect_error);
+    reg [31:0] data;
+    bit        error;
+    apb_read(clip_address(ch), data, error);
+    if (error !== expect_error)
+      fail($sformatf("read of %h: pslverr %b, expected %b", clip_address(ch), error,
+                     expect_error));
+    else if (expect_error && data !== 32'd0)
+      fail($sformatf("read of %h with pslverr returned %h", clip_address(ch), data));
+    else if (!expect_error)
+      clip_compare(ch, data, apb_start_edge + 1, apb_done_edge, low, high);
+  endtask
+
+  // A clear performed somewhere from edge first to edge last
+  task automatic clip_note_clear(input integer ch, input integer first, input integer last);
+    integer w;
+    wait (clip_known >= last);
+    if (last - first >= CLIP_BASES || first > last) begin
+      fail($sformatf("CLIP_COUNT clear spread over edges %0d to %0d", first, last));
+      return;
+    end
+    clip_base_count[ch] = 0;
+    for (w = first; w <= last; w = w + 1) begin
+      clip_base[ch][clip_base_count[ch]] = clip_through[ch][w % CLIP_RING];
+      clip_base_count[ch] = clip_base_count[ch] + 1;
+    end
+  endtask
+
+  // -------------------------------------------------------------------------
   // Event list
   // -------------------------------------------------------------------------
   bit     update_time_seen [0:1];
@@ -775,6 +923,8 @@
     apb_write(addr, data, expect_error);
     if (!expect_error)
       tighten_enable_window(addr, sidx);
+    if (!apb_last_error && clip_channel(addr) >= 0)
+      clip_note_clear(clip_channel(addr), apb_start_edge + 1, apb_done_edge);
   endtask
 
   task automatic run_events();
@@ -857,9 +1007,20 @@
             reset_apb_sweep();
           else if (data == 3)
             fill_edges();
+          else if (data == 4)
+            clip_edges();
+          else if (data == 5)
+            clip_reset();
           else
             fail("unknown task in the event list");
         end
+        OP_CLIP: begin
+          ch = clip_channel(addr);
+          if (ch < 0)
+            fail($sformatf("clip read of %h", addr));
+          else
+            clip_check(ch, data, aux, 0);
+        end
         OP_COUNT_START: begin
           count_edges = 0;
           count_valid[0] = 0;
@@ -953,6 +1114,7 @@
       apb_check(base + 12'h08, CONFIG_INIT, 32'hFFFF_FFFF, 0);
       for (k = 0; k < 6; k = k + 1)
         apb_check(base + 12'h0C + 4 * k, 0, 32'hFFFF_FFFF, 0);
+      clip_check(ch, 0, 0, 0);
       for (k = 1; k <= 5; k = k + 1)
         apb_check(base + 12'h3C + 4 * k, 32'h1 << (21 - k), 32'hFFFF_FFFF, k > stages);
       apb_check(base + 12'h60, 32'h2_0000, 32'hFFFF_FFFF, 0);
@@ -1026,23 +1188,29 @@
         if (error !== 1'b1 && !write && rdata !== CONFIG_INIT)
           fail($sformatf("access %0d: read completed around rst_n returned %h", k, rdata));
       end
-      // past the APB side's view of the reset
+      // past the APB side's view of the reset, where reset parameters
+      // clip no sample
       repeat (5) @(posedge pclk);
       apb_check(12'h108, CONFIG_INIT, 32'hFFFF_FFFF, 0);
       apb_check(ADDR_SCRATCH, 0, 32'hFFFF_FFFF, 0);
+      clip_check(k % 2, 0, 0, 0);
     end
 
     // rst_n at several phases of the clock cycle
-    for (k = 0; k < 5 && !finished; k = k + 1) begin
+    for (k = 0; k < 10 && !finished; k = k + 1) begin
       repeat (40) @(posedge clk);
-      #((0.1 + 0.2 * k) * clk_period);
-      rst_pulse((3.7 + k) * clk_period);
+      #((0.1 + 0.2 * (k % 5)) * clk_period);
+      rst_pulse((3.7 + k % 5) * clk_period);
       // first pclk cycle after the release: the APB side still sees the
       // reset, so the access is refused and has no effect
-      apb_write(ADDR_SCRATCH, 32'h0000_0F0F, 1);
+      if (k < 5)
+        apb_write(ADDR_SCRATCH, 32'h0000_0F0F, 1);
+      else
+        clip_check(k % 2, 0, 0, 1);
       repeat (5) @(posedge pclk);
       apb_check(ADDR_SCRATCH, 0, 32'hFFFF_FFFF, 0);
       apb_check(ADDR_ID, ID_BASE + stages, 32'hFFFF_FFFF, 0);
+      clip_check(k % 2, 0, 0, 0);
     end
 
     // registers back at their reset values
@@ -1121,6 +1289,7 @@
     release_edge = edge_count + 2;
 
     repeat (5) @(posedge pclk);
+    clip_check(0, 0, 0, 0);
     for (ch = 0; ch < 2; ch = ch + 1) begin
       if (ch == 1)
         apb_write(12'h208, (CONFIG_INIT & ~32'h1FF) | ref_delay[1], 0);
@@ -1166,6 +1335,176 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // Clip count at exact edges
+  // -------------------------------------------------------------------------
+  // Eight pclk cycles last 15 clk cycles to within 10 ps. A transfer that
+  // starts 16 pclk edges after another therefore meets clk at the same phases
+  // and is performed exactly 30 clk edges after it, as long as no pclk edge
+  // comes near a clk edge. A TIME read gives the access edge of the first,
+  // so the second clears or reads CLIP_COUNT at a known edge, next to the end
+  // or the start of a burst of clipped samples that the task cuts with valid.
+  localparam real    CLIP_PHASE_MARGIN = 0.08;
+  localparam integer CLIP_HOLD         = 1200;
+  localparam integer CLIP_TRIALS       = 8;
+
+  integer clip_release_edge = -1;
+
+  // rst_n released well inside a cycle leaves reset at the second edge after it
+  always @(posedge rst_n)
+    if ($realtime - clk_rise_time > 0.2 && $realtime - clk_rise_time < clk_measured - 0.2)
+      clip_release_edge = edge_count + 2;
+    else
+      clip_release_edge = -1;
+
+  // Distance from the next eight pclk edges to the nearest clk edge
+  function automatic real clip_phase_margin();
+    integer j;
+    real    phase;
+    real    fall;
+    real    margin;
+    margin = clk_measured;
+    for (j = 0; j < 8; j = j + 1) begin
+      phase = $realtime + j * pclk_period - clk_rise_time;
+      phase = phase - clk_measured * $floor(phase / clk_measured);
+      fall = phase - clk_measured / 2.0;
+      if (fall < 0.0)
+        fall = -fall;
+      if (phase < margin)
+        margin = phase;
+      if (clk_measured - phase < margin)
+        margin = clk_measured - phase;
+      if (fall < margin)
+        margin = fall;
+    end
+    return margin;
+  endfunction
+
+  // Access edge of the transfer that will start at pclk edge start_pclk
+  task automatic clip_calibrate(output integer target, output integer start_pclk,
+                                output integer start_edge);
+    integer    tries;
+    integer    first_edge;
+    reg [31:0] value;
+    bit        error;
+    bit        aborted;
+    repeat (4) @(posedge pclk);
+    tries = 0;
+    while (clip_phase_margin() < CLIP_PHASE_MARGIN && tries < 2000) begin
+      @(posedge pclk);
+      tries = tries + 1;
+    end
+    if (tries == 2000)
+      fail("no pclk edge clear of the clk edges");
+    if (clip_release_edge < 0)
+      fail("rst_n released too close to a clk edge to time the accesses");
+    first_edge = edge_count;
+    start_pclk = pclk_count + 16;
+    start_edge = first_edge + 30;
+    apb_transfer(0, ADDR_TIME, 0, value, error, aborted, 1);
+    if (error || aborted)
+      fail("TIME read for the timing failed");
+    target = start_edge + (clip_release_edge + integer'(value) + 1 - first_edge);
+  endtask
+
+  task automatic clip_timed(input integer start_pclk, input integer start_edge, input bit write,
+                            input [11:0] addr, input [31:0] wdata, output [31:0] rdata);
+    bit error;
+    bit aborted;
+    while (pclk_count < start_pclk)
+      @(posedge pclk);
+    if (pclk_count != start_pclk || edge_count != start_edge)
+      fail($sformatf("timed access at pclk edge %0d and clk edge %0d, planned %0d and %0d",
+                     pclk_count, edge_count, start_pclk, start_edge));
+    apb_transfer(write, addr, wdata, rdata, error, aborted, 1);
+    if (error || aborted)
+      fail($sformatf("timed access to %h failed", addr));
+  endtask
+
+  // Valid low for the samples counted at edges first to last
+  task automatic clip_hold(input integer ch, input integer first, input integer last,
+                           input bit value);
+    integer count_edge;
+    if (first - LATENCY + 2 < edge_count + 2) begin
+      fail($sformatf("channel %0d burst edge %0d already passed", ch, first));
+      return;
+    end
+    for (count_edge = first; count_edge <= last; count_edge = count_edge + 1)
+      gap_bit[ch][sidx + count_edge - LATENCY + 2 - (edge_count + 1)] = value;
+  endtask
+
+  task automatic clip_edges();
+    integer    trial;
+    integer    ch;
+    integer    burst_end;
+    integer    burst_start;
+    integer    target;
+    integer    start_pclk;
+    integer    start_edge;
+    integer    held;
+    integer    expected;
+    reg [31:0] value;
+    integer    clear_delta [0:CLIP_TRIALS-1];
+    integer    read_delta  [0:CLIP_TRIALS-1];
+    clear_delta = '{0, 0, -1, -1, 1, 1, 2, 2};
+    read_delta  = '{-1, 0, 1, -2, 0, -1, -2, 1};
+    for (trial = 0; trial < CLIP_TRIALS && !finished; trial = trial + 1) begin
+      ch = trial % 2;
+
+      // clear at edge target, the burst ending clear_delta edges after it
+      clip_calibrate(target, start_pclk, start_edge);
+      burst_end = target + clear_delta[trial];
+      held = burst_end + CLIP_HOLD;
+      @(posedge clk);
+      #(1.0);
+      clip_hold(ch, burst_end + 1, held, 1);
+      clip_timed(start_pclk, start_edge, 1, clip_address(ch), noise_word(), value);
+      wait (clip_known >= target);
+      clip_base[ch][0] = clip_through[ch][target % CLIP_RING];
+      clip_base_count[ch] = 1;
+      expected = clear_delta[trial] > 0 ? clear_delta[trial] : 0;
+      clip_check(ch, expected, expected, 0);
+
+      // read at edge target, the burst starting read_delta edges after it
+      clip_calibrate(target, start_pclk, start_edge);
+      burst_start = target + read_delta[trial];
+      if (burst_start > held)
+        fail($sformatf("channel %0d held too short for the read at edge %0d", ch, target));
+      @(posedge clk);
+      #(1.0);
+      clip_hold(ch, burst_start, held, 0);
+      clip_timed(start_pclk, start_edge, 0, clip_address(ch), 0, value);
+      expected = expected + (read_delta[trial] < 0 ? -read_delta[trial] : 0);
+      if (value !== expected)
+        fail($sformatf("CLIP_COUNT of channel %0d reads %0d at edge %0d, expected %0d (%0d, %0d)",
+                       ch, value, target, expected, clear_delta[trial], read_delta[trial]));
+      clip_compare(ch, value, target, target, 0, CLIP_MAX);
+      clip_check(1 - ch, 0, CLIP_MAX, 0);
+    end
+  endtask
+
+  // rst_n while every sample clips
+  task automatic clip_reset();
+    integer ch;
+    integer k;
+    for (k = 0; k < 2 && !finished; k = k + 1) begin
+      @(posedge clk);
+      #((0.3 + 0.4 * k) * clk_period);
+      if (reset_parameters_from[0] > sidx + 1) begin
+        reset_parameters_from[0] = sidx + 1;
+        reset_parameters_from[1] = sidx + 1;
+      end
+      rst_pulse(k == 0 ? 2.0 : 2.5 * clk_period);
+      clip_check(k, 0, 0, 1);
+      repeat (5) @(posedge pclk);
+      for (ch = 0; ch < 2; ch = ch + 1)
+        clip_check(ch, 0, 0, 0);
+      repeat (LATENCY + 8) @(posedge clk);
+      for (ch = 0; ch < 2; ch = ch + 1)
+        clip_check(ch, 0, 0, 0);
+    end
+  endtask
+
+  // -------------------------------------------------------------------------
   // APB-domain reset sweep
   // -------------------------------------------------------------------------
   task automatic reset_apb_sweep();
@@ -1236,6 +1575,7 @@
         fail("write taken although presetn came previous its first pclk edge");
       if (taken)
         taken_count = taken_count + 1;
+      clip_check(k % 2, 0, CLIP_MAX, 0);
       repeat (3) @(posedge pclk);
     end
     if (taken_count == 0 || taken_count == 20)
--- a/tests/cases/README.md
+++ b/tests/cases/README.md
@@ -2,7 +2,8 @@
 
 Every file in this folder is generated by `python3 model/gen_cases.py` from
 the project root and must not be edited by hand. The generator is
-deterministic, so a second run gives the same files.
+deterministic, so a second run gives the same files. The testbench reads the
+folder named by `+cases=DIR`, and `tests/cases` without it.
 
 The channel model in `model/cal_model.py` produces every expected value, and
 `model/converter.py` produces the raw codes and the reference codes.
@@ -42,6 +43,15 @@
 read that shows every masked bit at once, which is how the busy flags of
 STATUS are checked around the end of a batch.
 
+A CLIP_COUNT read (op 11) carries the lowest count that the model allows in
+data and the highest in aux. The bounds cover every edge at which the read,
+the last clear and any enable change of the channel may land, and they are
+equal where the generator forces valid low around the accesses. The
+testbench also counts the clipped samples that it sees valid on `out_*` and
+fails a read that matches its own count at no edge of the access. A CLIP_COUNT
+read after a task that resets the sample domain or changes valid needs a
+clear first.
+
 ## 3 Testbench tasks
 
 Some events call a task of the testbench, which drives the pins itself. The
@@ -52,8 +62,15 @@
 | 1 | `rst_n` pulses across the phases of an APB access and of the clock cycle |
 | 2 | `presetn` pulses across an APB write |
 | 3 | FILL boundary on both channels after `rst_n` and after an enable |
+| 4 | CLIP_COUNT cleared and read at known edges, next to the end and the start of a burst of clipped samples |
+| 5 | `rst_n` while every sample clips, and CLIP_COUNT read in the first `pclk` cycle after the release and later |
 
 Task 3 releases `rst_n` in mid-cycle, so the sample domain leaves reset at
 the second clock edge after it, and takes the first sample after an enable
 from the outputs. It places its own references at the (D + 7)-th and the
 (D + 8)-th counted sample, which are not listed in `RUN.refs.hex`.
+
+Tasks 4 and 5 need every sample of both channels valid and clipped for their
+whole budget. Task 4 finds the access edge of each timed transfer from a TIME
+read 16 `pclk` cycles earlier, and cuts the bursts by forcing valid low
+itself.
