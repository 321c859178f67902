// ---------------------------------------------------------------------------
// clip_gates.v  --  version 1.4 difference at release 1.3's registers
// ---------------------------------------------------------------------------

module clip_gates (
  input         pipe_clk_i,
  input         pipe_clk_q,
  input         regs_clk_i,
  input         regs_clk_q,
  input         rst_sync_n,

  input  [26:21] total_i,
  input  [26:21] total_q,
  input         valid_i,
  input         valid_q,

  input         req_synced,
  input         req_seen,
  input         held_write,
  input  [11:0] held_addr,

  input  [15:0] rdata_old,
  input         error_old,
  output [15:0] rdata_new,
  output        error_new
);

  // Stage 7 clip flags, beside the saturated data
  wire in_range_i = (total_i == {6{total_i[26]}});
  wire in_range_q = (total_q == {6{total_q[26]}});

  reg stage7_clip_i;
  reg stage7_clip_q;

  always @(posedge pipe_clk_i) begin
    stage7_clip_i <= ~in_range_i;
  end

  always @(posedge pipe_clk_q) begin
    stage7_clip_q <= ~in_range_q;
  end

  // Access decode at the sample side of the bridge
  wire take  = req_synced & ~req_seen;
  wire hit_i = take & (held_addr == 12'h124);
  wire hit_q = take & (held_addr == 12'h224);

  // Saturating counters, cleared by any write
  reg [15:0] clip_count_i;
  reg [15:0] clip_count_q;

  always @(posedge regs_clk_i or negedge rst_sync_n) begin
    if (!rst_sync_n)
      clip_count_i <= 16'd0;
    else if (hit_i & held_write)
      clip_count_i <= 16'd0;
    else if (valid_i & stage7_clip_i & ~&clip_count_i)
      clip_count_i <= clip_count_i + 16'd1;
  end

  always @(posedge regs_clk_q or negedge rst_sync_n) begin
    if (!rst_sync_n)
      clip_count_q <= 16'd0;
    else if (hit_q & held_write)
      clip_count_q <= 16'd0;
    else if (valid_q & stage7_clip_q & ~&clip_count_q)
      clip_count_q <= clip_count_q + 16'd1;
  end

  // Read data and error into the held registers
  // Release 1.3 answers 0x124 and 0x224 with an error and zero data, so
  // the count is ORed into the data and the error is masked there.
  assign rdata_new = rdata_old
                   | ({16{hit_i & ~held_write}} & clip_count_i)
                   | ({16{hit_q & ~held_write}} & clip_count_q);
  assign error_new = error_old & ~hit_i & ~hit_q;

endmodule
