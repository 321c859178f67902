// ---------------------------------------------------------------------------
// cal_capture.v  --  capture ring writes and reference acceptance
// ---------------------------------------------------------------------------

module cal_capture (
  input         clk,
  input         rst_sync_n,
  input         chan_enable,
  input         adapt_active,
  input  [8:0]  ref_delay,
  input  [17:0] skew,
  input  [31:0] time_count,
  input         sample_write,
  input         sample_valid,
  input  [19:0] sample_code,
  input         ref_valid,
  input  [15:0] ref_code,
  output        ring_write,
  output [8:0]  ring_addr,
  output [31:0] ring_data,
  output        drop_fill,
  output        drop_busy,
  output        farrow_start,
  output [8:0]  farrow_window_base,
  output [15:0] farrow_ref,
  output [31:0] farrow_time,
  output [17:0] farrow_skew
);

  // -------------------------------------------------------------------------
  // West input registers
  // -------------------------------------------------------------------------

  // A reference counts only if the channel was enabled and adaptation
  // active in the cycle before its edge, as a sample's valid does. This also
  // keeps a reference from before the gate closed out of the first cycle
  // after it opens again.
  reg        ref_valid_q;
  reg [15:0] ref_code_q;
  reg        ref_enable;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      ref_valid_q <= 1'b0;
      ref_enable <= 1'b0;
    end else begin
      ref_valid_q <= ref_valid;
      ref_enable <= chan_enable & adapt_active;
    end
  end

  always @(posedge clk) begin
    ref_code_q <= ref_code;
  end

  wire ref_taken = ref_valid_q & ref_enable;

  // -------------------------------------------------------------------------
  // Ring writes
  // -------------------------------------------------------------------------

  // A sample is written in the cycle after its input register took it, if
  // the channel was enabled then. The write pointer during that cycle is the
  // sample's ring address.
  reg [8:0] write_pointer;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      write_pointer <= 9'd0;
    end else begin
      write_pointer <= write_pointer + {8'd0, sample_write};
    end
  end

  assign ring_write = sample_write;
  assign ring_addr = write_pointer;
  assign ring_data = {11'd0, sample_valid, sample_code};

  // -------------------------------------------------------------------------
  // Fill and slot state
  // -------------------------------------------------------------------------

  // fill_count is the number of samples in the ring since the last reset or
  // enable, the one being written included. Both checks are formed one cycle
  // ahead, from the count and the time before the edge, to keep them off the
  // path that loads the reference.
  reg  [8:0]  fill_count;
  reg         fill_ready;
  reg         slot_busy;
  reg  [31:0] farrow_time_q;
  wire [9:0]  fill_threshold = {1'b0, ref_delay} + 10'd7;
  wire [31:0] slot_age;
  wire        take;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      fill_count <= 9'd0;
      fill_ready <= 1'b0;
    end else if (chan_enable) begin
      fill_count <= fill_count + {8'd0, ~&fill_count};
      fill_ready <= ({1'b0, fill_count} >= fill_threshold);
    end else begin
      fill_count <= 9'd0;
      fill_ready <= 1'b0;
    end
  end

  // Age of the last taken reference, in edges since its capture
  cal_prefix_adder #(
    .WIDTH (32)
  ) u_age_adder (
    .a         (time_count),
    .b         (~farrow_time_q),
    .carry_in  (1'b1),
    .sum       (slot_age),
    .carry_out ()
  );

  // The slot is busy for the 63 cycles after the one that took a reference.
  // It is timed from TIME, which runs while this clock is gated off, so a
  // channel disabled and enabled within a slot still sees it.
  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      slot_busy <= 1'b0;
    end else begin
      slot_busy <= take | (slot_busy & (slot_age[31:6] == 26'd0) & ~&slot_age[5:0]);
    end
  end

  // -------------------------------------------------------------------------
  // Acceptance
  // -------------------------------------------------------------------------

  assign take = ref_taken & fill_ready & ~slot_busy;

  reg        drop_fill_q;
  reg        drop_busy_q;
  reg        farrow_start_q;
  reg [8:0]  farrow_window_base_q;
  reg [15:0] farrow_ref_q;
  reg [17:0] farrow_skew_q;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      drop_fill_q <= 1'b0;
      drop_busy_q <= 1'b0;
      farrow_start_q <= 1'b0;
    end else begin
      drop_fill_q <= ref_taken & ~fill_ready;
      drop_busy_q <= ref_taken & fill_ready & slot_busy;
      farrow_start_q <= take;
    end
  end

  // Held for the whole slot, which outlasts the Farrow unit's work
  always @(posedge clk) begin
    if (take) begin
      farrow_window_base_q <= write_pointer - ref_delay;
      farrow_ref_q <= ref_code_q;
      farrow_time_q <= time_count;
      farrow_skew_q <= skew;
    end
  end

  assign drop_fill = drop_fill_q;
  assign drop_busy = drop_busy_q;
  assign farrow_start = farrow_start_q;
  assign farrow_window_base = farrow_window_base_q;
  assign farrow_ref = farrow_ref_q;
  assign farrow_time = farrow_time_q;
  assign farrow_skew = farrow_skew_q;

endmodule
