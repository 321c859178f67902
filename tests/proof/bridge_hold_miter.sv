// ---------------------------------------------------------------------------
// bridge_hold_miter.sv  --  cal_apb_bridge against a hold flag mutant
// ---------------------------------------------------------------------------
// Both copies share every input, with pclk and clk free against each other
// (multiclock), and the asynchronous resets free after the start. The
// proof holds when no sequence of inputs makes any output port differ.

module bridge_hold_miter (
  input         pclk,
  input         prst_n,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  input         clk,
  input         rst_sync_n,
  input  [31:0] reg_rdata,
  input         reg_error
);

  localparam OUTPUT_BITS = 32 + 1 + 1 + 1 + 1 + 12 + 32;

  wire [OUTPUT_BITS-1:0] gold_outputs;
  wire [OUTPUT_BITS-1:0] mutant_outputs;

  // Functional mode: sign-off compares its mutants with test_mode = 0.
  cal_apb_bridge gold (
    .pclk        (pclk),
    .prst_n      (prst_n),
    .test_mode   (1'b0),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (gold_outputs[31:0]),
    .apb_pready  (gold_outputs[32]),
    .apb_pslverr (gold_outputs[33]),
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .reg_request (gold_outputs[34]),
    .reg_write   (gold_outputs[35]),
    .reg_addr    (gold_outputs[47:36]),
    .reg_wdata   (gold_outputs[79:48]),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  cal_apb_bridge_mutant mutant (
    .pclk        (pclk),
    .prst_n      (prst_n),
    .test_mode   (1'b0),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (mutant_outputs[31:0]),
    .apb_pready  (mutant_outputs[32]),
    .apb_pslverr (mutant_outputs[33]),
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .reg_request (mutant_outputs[34]),
    .reg_write   (mutant_outputs[35]),
    .reg_addr    (mutant_outputs[47:36]),
    .reg_wdata   (mutant_outputs[79:48]),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  // Registers that both copies share. The mutated first stage of the hold
  // flag is left out: it starts free in the mutant.
  wire same_state = (gold.u_sample_reset_pclk.reset_first == mutant.u_sample_reset_pclk.reset_first)
                  & (gold.u_sample_reset_pclk.reset_second == mutant.u_sample_reset_pclk.reset_second)
                  & (gold.u_sample_reset_hold.sync_second == mutant.u_sample_reset_hold.sync_second)
                  & (gold.u_ack_sync.sync_first == mutant.u_ack_sync.sync_first)
                  & (gold.u_ack_sync.sync_second == mutant.u_ack_sync.sync_second)
                  & (gold.u_req_sync.sync_first == mutant.u_req_sync.sync_first)
                  & (gold.u_req_sync.sync_second == mutant.u_req_sync.sync_second)
                  & (gold.held_addr == mutant.held_addr)
                  & (gold.held_wdata == mutant.held_wdata)
                  & (gold.held_write == mutant.held_write)
                  & (gold.captured == mutant.captured)
                  & (gold.pending == mutant.pending)
                  & (gold.unblocked == mutant.unblocked)
                  & (gold.req_level == mutant.req_level)
                  & (gold.pready_q == mutant.pready_q)
                  & (gold.pslverr_q == mutant.pslverr_q)
                  & (gold.prdata_q == mutant.prdata_q)
                  & (gold.req_seen == mutant.req_seen)
                  & (gold.ack_level == mutant.ack_level)
                  & (gold.held_rdata == mutant.held_rdata)
                  & (gold.held_error == mutant.held_error);

  // Common start
  // Both copies start from the same state inside a pclk-side reset; every
  // register without a reset holds any value, the same in both. After the
  // first step every input, both resets included, is free.
  (* gclk *) wire global_clock;
  reg started = 1'b0;

  always @(posedge global_clock) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (~prst_n);
      assume (same_state);
    end
  end

  // Port equivalence
  always @* begin
    if (started) begin
      assert (gold_outputs == mutant_outputs);
    end
  end

endmodule
