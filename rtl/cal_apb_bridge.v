// ---------------------------------------------------------------------------
// cal_apb_bridge.v  --  APB slave with level handshake to clk
// ---------------------------------------------------------------------------

module cal_apb_bridge (
  input         pclk,
  input         prst_n,
  input         test_mode,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  input         clk,
  input         rst_sync_n,
  output        reg_request,
  output        reg_write,
  output [11:0] reg_addr,
  output [31:0] reg_wdata,
  input  [31:0] reg_rdata,
  input         reg_error
);

  wire        sample_reset_n;
  wire        sample_ready;
  wire        ack_synced;
  wire        busy;
  wire        new_access;
  wire        refuse;
  wire        accept;
  wire        finish;
  wire        pending_next;

  reg  [11:0] held_addr;
  reg  [31:0] held_wdata;
  reg         held_write;
  reg         captured;
  reg         pending;
  reg         unblocked;
  reg         req_level;
  reg         pready_q;
  reg         pslverr_q;
  reg  [31:0] prdata_q;

  wire        req_synced;
  wire        take;

  reg         req_seen;
  reg         ack_level;
  reg  [31:0] held_rdata;
  reg         held_error;

  // ==========================================================================
  // pclk domain
  // ==========================================================================

  // Sample-domain reset seen from pclk
  // The pclk side takes its view of the sample-domain reset from the clk
  // side's synchronized reset rst_sync_n, not from rst_n, so that the two
  // sides always agree: a rst_n pulse that resets the clk side holds
  // rst_sync_n low for at least one clk cycle, which always reaches this
  // synchronizer, and a pulse that the clk side misses reaches neither.
  // The synchronizer asserts asynchronously, and its output passes two more
  // flops before any state logic reads it, because the asynchronous edge
  // can fall in the setup window of the state flops.
  cal_reset_sync u_sample_reset_pclk (
    .clk       (pclk),
    .rst_in_n  (rst_sync_n),
    .test_mode (test_mode),
    .rst_out_n (sample_reset_n)
  );

  cal_sync #(
    .RESET_VALUE (1'b0)
  ) u_sample_reset_hold (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (sample_reset_n),
    .q     (sample_ready)
  );

  // Acknowledge synchronizer
  // It resets to 1, so after prst_n no request starts until a low
  // acknowledge has been synchronized.
  cal_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     (ack_level),
    .q     (ack_synced)
  );

  // Access control
  // A new access waits while the acknowledge is high. After prst_n both
  // synchronizers flush on the same edges, so the first access is not
  // refused by the reset value of the hold flag.
  assign busy = captured | pending;
  assign new_access = apb_psel & apb_penable & ~pready_q & ~busy & ~ack_synced;
  assign refuse = ~sample_ready & (new_access | busy);
  assign accept = sample_ready & new_access;
  assign finish = sample_ready & pending & ack_synced;
  assign pending_next = sample_ready & (captured | (pending & ~ack_synced));

  // Held request
  // No reset, so that prst_n never changes a word that the clk side may be
  // sampling.
  always @(posedge pclk) begin
    if (accept) begin
      held_addr <= apb_paddr;
      held_wdata <= apb_pwdata;
      held_write <= apb_pwrite;
    end
  end

  // Request state
  // The level rises one pclk cycle after the capture, so the held word has
  // been stable for at least one pclk and one clk cycle when the clk side
  // takes it. Only u_req_sync reads req_level.
  always @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      captured <= 1'b0;
      pending <= 1'b0;
      req_level <= 1'b0;
    end else begin
      captured <= accept;
      pending <= pending_next;
      req_level <= pending_next & unblocked;
    end
  end

  // Request block after a sample-domain reset
  // The hold flag lags sample_reset_n by two pclk edges, and rst_sync_n can
  // fall and rise again inside that lag. A request raised there would
  // be performed and then refused, so the level is held low from the reset
  // until the flag has been seen low. The clk side is itself in reset when
  // this flop clears.
  always @(posedge pclk or negedge sample_reset_n) begin
    if (!sample_reset_n) begin
      unblocked <= 1'b0;
    end else begin
      unblocked <= unblocked | ~sample_ready;
    end
  end

  // Response registers
  always @(posedge pclk or negedge prst_n) begin
    if (!prst_n) begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'h0000_0000;
    end else begin
      pready_q <= refuse | finish;
      pslverr_q <= refuse | (finish & held_error);
      prdata_q <= finish ? held_rdata : 32'h0000_0000;
    end
  end

  assign apb_pready = pready_q;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata = prdata_q;

  // ==========================================================================
  // clk domain
  // ==========================================================================

  // Request synchronizer
  // The synchronizer and the edge register reset to 1. A request level
  // still high after rst_sync_n is then never taken as a new request, so a
  // request already refused on the pclk side is not performed late.
  cal_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_sync_n),
    .d     (req_level),
    .q     (req_synced)
  );

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      req_seen <= 1'b1;
      ack_level <= 1'b0;
    end else begin
      req_seen <= req_synced;
      ack_level <= take | (ack_level & req_synced);
    end
  end

  assign take = req_synced & ~req_seen;

  // Register access
  assign reg_request = take;
  assign reg_write = held_write;
  assign reg_addr = held_addr;
  assign reg_wdata = held_wdata;

  // Held response
  always @(posedge clk) begin
    if (take) begin
      held_rdata <= reg_rdata;
      held_error <= reg_error;
    end
  end

endmodule
