diff --git a/rtl/cal_chan_regs.v b/rtl/cal_chan_regs.v
index 7b9566c..a592af8 100644
--- a/rtl/cal_chan_regs.v
+++ b/rtl/cal_chan_regs.v
@@ -38,6 +38,7 @@ module cal_chan_regs #(
     input                            drop_busy,
     input                            drop_gap,
     input                            accept,
+    input                            clip_valid,
 
     input                            commit,
     input  [24*CAL_STAGES-1:0]       new_weights,
@@ -61,6 +62,7 @@ module cal_chan_regs #(
     localparam [5:0] ADDR_DROP_FILL    = 6'h06;
     localparam [5:0] ADDR_DROP_BUSY    = 6'h07;
     localparam [5:0] ADDR_DROP_GAP     = 6'h08;
+    localparam [5:0] ADDR_CLIP_COUNT   = 6'h09;
     localparam [5:0] ADDR_WEIGHT       = 6'h10;
     localparam [5:0] ADDR_GAIN         = 6'h18;
     localparam [5:0] ADDR_OFFSET       = 6'h19;
@@ -88,6 +90,7 @@ module cal_chan_regs #(
     reg  [15:0]      fill_count;
     reg  [15:0]      busy_count;
     reg  [15:0]      gap_count;
+    reg  [15:0]      clip_count;
     wire [31:0]      weight_word [0:CAL_STAGES-1];
 
     wire [5:0]       word       = reg_addr[7:2];
@@ -158,6 +161,9 @@ module cal_chan_regs #(
                 read_value = {16'd0, gap_count};
                 read_only  = 1'b1;
             end
+            ADDR_CLIP_COUNT: begin
+                read_value = {16'd0, clip_count};
+            end
             ADDR_GAIN: begin
                 read_value = {{12{gain_value[19]}}, gain_value};
                 stop_only  = 1'b1;
@@ -338,4 +344,19 @@ module cal_chan_regs #(
         end
     end
 
+    // -----------------------------------------------------------------------
+    // Clipped samples, saturating
+    // -----------------------------------------------------------------------
+    // A write of any value clears the count, and wins over a count in the
+    // same cycle.
+
+    always @(posedge clk or negedge rst_sync_n) begin
+        if (!rst_sync_n)
+            clip_count <= 16'd0;
+        else if (write & (word == ADDR_CLIP_COUNT))
+            clip_count <= 16'd0;
+        else if (clip_valid & ~&clip_count)
+            clip_count <= clip_count + 16'd1;
+    end
+
 endmodule
diff --git a/rtl/cal_channel.v b/rtl/cal_channel.v
index 2a8c126..baf80e3 100644
--- a/rtl/cal_channel.v
+++ b/rtl/cal_channel.v
@@ -48,6 +48,7 @@ module cal_channel #(
   wire                      drop_busy;
   wire                      drop_gap;
   wire                      accept;
+  wire                      clip_valid;
 
   // Capture ring
   wire                      sample_write;
@@ -168,6 +169,7 @@ module cal_channel #(
     .drop_busy    (drop_busy),
     .drop_gap     (drop_gap),
     .accept       (accept),
+    .clip_valid   (clip_valid),
     .commit       (commit),
     .new_weights  (new_weights),
     .new_gain     (new_gain),
@@ -197,6 +199,7 @@ module cal_channel #(
     .sample_code  (sample_code),
     .out_valid    (out_valid),
     .out_data     (out_data),
+    .clip_valid   (clip_valid),
     .flush_active (flush_active)
   );
 
diff --git a/rtl/cal_correct.v b/rtl/cal_correct.v
index 965d67e..26d5e50 100644
--- a/rtl/cal_correct.v
+++ b/rtl/cal_correct.v
@@ -19,6 +19,7 @@ module cal_correct #(
   output [19:0]               sample_code,
   output                      out_valid,
   output [13:0]               out_data,
+  output                      clip_valid,
   output                      flush_active
 );
 
@@ -408,6 +409,7 @@ module cal_correct #(
 
   reg        stage7_valid;
   reg [13:0] stage7_data;
+  reg        stage7_clip;
 
   always @(posedge clk or negedge rst_sync_n) begin
     if (!rst_sync_n) begin
@@ -419,8 +421,13 @@ module cal_correct #(
 
   always @(posedge clk) begin
     stage7_data <= saturated;
+    stage7_clip <= ~in_range;
   end
 
+  // Every valid stage-7 sample reaches the east output, a disable's flush
+  // included, so a clipped sample is counted as it leaves stage 7.
+  assign clip_valid = stage7_valid & stage7_clip;
+
   // -------------------------------------------------------------------------
   // Stages 8 and 9, delay
   // -------------------------------------------------------------------------
