// ---------------------------------------------------------------------------
// scan_shift_tb.v  --  scan shift bench for the stitched netlist
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam CHAINS      = 9;
  localparam SEGMENT_MAX = 4096;
  localparam real PERIOD = 40.0;

  reg         clk = 1'b0;
  reg         pclk = 1'b0;
  reg  [8:0]  scan_in = 9'd0;
  wire [8:0]  scan_out;
  wire        out_i_valid;
  wire [13:0] out_i_data;
  wire        out_q_valid;
  wire [13:0] out_q_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  // Shift mode, with both resets released and the reset synchronizers bypassed
  katowice_cal dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .adc_i_valid (1'b0),
    .adc_i_code  (20'd0),
    .ref_i_valid (1'b0),
    .ref_i_code  (16'd0),
    .adc_q_valid (1'b0),
    .adc_q_code  (20'd0),
    .ref_q_valid (1'b0),
    .ref_q_code  (16'd0),
    .out_i_valid (out_i_valid),
    .out_i_data  (out_i_data),
    .out_q_valid (out_q_valid),
    .out_q_data  (out_q_data),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------
  // Every chain takes four segments, each one longer than the longest chain:
  // a flush of zeros, a single one in zeros, a single zero in ones, and
  // random bits of its own.
  integer length [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  reg     stream [0:CHAINS*4*SEGMENT_MAX-1];

  integer chain;
  integer position;
  integer shift;
  integer longest;
  integer segment;
  integer stream_length;
  integer seed;
  integer failed_chains;
  integer value;
  reg     expected;

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("shift: no +length%0d given", chain);
        $fatal(1);
      end
      length[chain] = value;
      if (length[chain] > longest) longest = length[chain];
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    segment = longest + 1;
    stream_length = 4 * segment;
    if (segment > SEGMENT_MAX) begin
      $display("shift: chain of %0d flops is longer than the bench allows", longest);
      $fatal(1);
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      for (position = 0; position < stream_length; position = position + 1) begin
        case (position / segment)
          0: expected = 1'b0;
          1: expected = (position == segment);
          2: expected = (position != 2 * segment);
          default: expected = $random(seed);
        endcase
        stream[chain * 4 * SEGMENT_MAX + position] = expected;
      end
    end
    $display("shift %0d cycles at %0.1f ns, longest chain %0d flops", longest + stream_length, PERIOD, longest);

    // -------------------------------------------------------------------------
    // Shift and compare
    // -------------------------------------------------------------------------
    // After rising edge number shift, the last flop of a chain of length L
    // holds the bit driven before edge shift - L + 1. scan_out is compared
    // at the falling edge, where the next bit is also driven.
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      scan_in[chain] = stream[chain * 4 * SEGMENT_MAX];
    end
    for (shift = 1; shift <= longest + stream_length; shift = shift + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        position = shift - length[chain];
        if (position >= 0 && position < stream_length) begin
          expected = stream[chain * 4 * SEGMENT_MAX + position];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 3) begin
              $display("  mismatch chain %0d shift %0d: expected %b, got %b", chain, shift, expected, scan_out[chain]);
            end
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
        scan_in[chain] = shift < stream_length ? stream[chain * 4 * SEGMENT_MAX + shift] : 1'b0;
      end
    end

    failed_chains = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] != 0 || checked[chain] != stream_length) failed_chains = failed_chains + 1;
      $display("chain %0d  length %0d  bits %0d  mismatches %0d  %s", chain, length[chain], checked[chain],
               mismatches[chain], (mismatches[chain] == 0 && checked[chain] == stream_length) ? "PASS" : "FAIL");
    end
    $display("%0d passed, %0d failed", CHAINS - failed_chains, failed_chains);
    $finish;
  end

endmodule
