// ---------------------------------------------------------------------------
// reset_xcheck_tb.v  --  four-state check of the outputs after reset
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD  = 13.333;
  localparam real PCLK_PERIOD = 25.0;
  localparam IDLE_CYCLES = 300;
  localparam READ_LIMIT  = 64;
  localparam SIGNALS     = 7;

  reg         clk = 1'b0;
  reg         pclk = 1'b0;
  reg         rst_n = 1'b1;
  reg         presetn = 1'b1;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg  [11:0] apb_paddr = 12'd0;
  wire        out_i_valid;
  wire [13:0] out_i_data;
  wire        out_q_valid;
  wire [13:0] out_q_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [8:0]  scan_out;

  // Functional mode with idle sample inputs
  katowice_cal dut (
    .clk         (clk),
    .rst_n       (rst_n),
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
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (9'd0),
    .scan_out    (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  // ---------------------------------------------------------------------------
  // Output monitor
  // ---------------------------------------------------------------------------
  // From the check point on, every output is tested at each of its changes
  // and at every falling edge of its own clock.
  reg         checking = 1'b0;
  integer     samples [0:SIGNALS-1];
  integer     unknown [0:SIGNALS-1];
  real        first_unknown [0:SIGNALS-1];
  integer     index;

  function has_xz;
    input [31:0] value;
    has_xz = ^value === 1'bx;
  endfunction

  task automatic sample;
    input integer signal;
    input [31:0] value;
    begin
      if (checking) begin
        samples[signal] = samples[signal] + 1;
        if (has_xz(value)) begin
          if (unknown[signal] == 0) first_unknown[signal] = $realtime;
          unknown[signal] = unknown[signal] + 1;
        end
      end
    end
  endtask

  initial begin
    for (index = 0; index < SIGNALS; index = index + 1) begin
      samples[index] = 0;
      unknown[index] = 0;
      first_unknown[index] = 0.0;
    end
  end

  always @(out_i_valid or negedge clk)  sample(0, {31'd0, out_i_valid});
  always @(out_i_data or negedge clk)   sample(1, {18'd0, out_i_data});
  always @(out_q_valid or negedge clk)  sample(2, {31'd0, out_q_valid});
  always @(out_q_data or negedge clk)   sample(3, {18'd0, out_q_data});
  always @(apb_pready or negedge pclk)  sample(4, {31'd0, apb_pready});
  always @(apb_pslverr or negedge pclk) sample(5, {31'd0, apb_pslverr});
  always @(apb_prdata or negedge pclk)  sample(6, apb_prdata);

  // ---------------------------------------------------------------------------
  // APB reads
  // ---------------------------------------------------------------------------
  integer reads_done = 0;
  integer reads_failed = 0;
  integer wait_cycles;

  task apb_read;
    input [11:0] address;
    begin
      @(posedge pclk);
      #1;
      apb_paddr = address;
      apb_psel = 1'b1;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      wait_cycles = 0;
      @(posedge pclk);
      while (apb_pready !== 1'b1 && wait_cycles < READ_LIMIT) begin
        wait_cycles = wait_cycles + 1;
        @(posedge pclk);
      end
      if (apb_pready === 1'b1) begin
        reads_done = reads_done + 1;
        $display("  read 0x%03h: prdata %h, pslverr %b, %0d wait cycles", address, apb_prdata, apb_pslverr, wait_cycles);
      end else begin
        reads_failed = reads_failed + 1;
        $display("  read 0x%03h: no apb_pready within %0d pclk cycles", address, READ_LIMIT);
      end
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Every register and memory starts at X. Both resets are asserted together
  // at 43 ns, away from any clock edge. The check point lies two pclk
  // periods (the slower clock) later: the asynchronous resets have acted at
  // once, and the synchronously cleared east output registers at the first
  // clk edge after rst_n fell.
  localparam real ASSERT_TIME = 43.0;
  localparam real CHECK_DELAY = 2 * PCLK_PERIOD;
  integer passed = 0;
  integer failed = 0;
  integer unknown_before;
  reg [8*12-1:0] names [0:SIGNALS-1];

  initial begin
    names[0] = "out_i_valid";
    names[1] = "out_i_data";
    names[2] = "out_q_valid";
    names[3] = "out_q_data";
    names[4] = "apb_pready";
    names[5] = "apb_pslverr";
    names[6] = "apb_prdata";

    // Registers start unknown, so every output must be X before the reset.
    #(ASSERT_TIME - 1.0);
    unknown_before = has_xz({31'd0, out_i_valid}) + has_xz({18'd0, out_i_data}) + has_xz({31'd0, out_q_valid})
                   + has_xz({18'd0, out_q_data}) + has_xz({31'd0, apb_pready}) + has_xz({31'd0, apb_pslverr})
                   + has_xz(apb_prdata);
    #1.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(CHECK_DELAY);
    checking = 1'b1;
    sample(0, {31'd0, out_i_valid});
    sample(1, {18'd0, out_i_data});
    sample(2, {31'd0, out_q_valid});
    sample(3, {18'd0, out_q_data});
    sample(4, {31'd0, apb_pready});
    sample(5, {31'd0, apb_pslverr});
    sample(6, apb_prdata);
    $display("check point %0.3f ns, resets asserted at %0.3f ns", $realtime, ASSERT_TIME);

    repeat (16) @(posedge clk);
    #3;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    repeat (IDLE_CYCLES) @(posedge clk);
    apb_read(12'h000);
    apb_read(12'h004);
    apb_read(12'h00C);
    apb_read(12'h104);
    apb_read(12'h208);
    apb_read(12'h3FC);
    repeat (50) @(posedge clk);

    $display("checked from %0.3f ns to %0.3f ns", ASSERT_TIME + CHECK_DELAY, $realtime);
    for (index = 0; index < SIGNALS; index = index + 1) begin
      if (unknown[index] == 0 && samples[index] > 0) begin
        passed = passed + 1;
        $display("  %0s  %0d samples, never X or Z  PASS", names[index], samples[index]);
      end else begin
        failed = failed + 1;
        $display("  %0s  %0d samples, %0d X or Z, first at %0.3f ns  FAIL", names[index], samples[index],
                 unknown[index], first_unknown[index]);
      end
    end
    if (unknown_before == SIGNALS) begin
      passed = passed + 1;
      $display("  outputs unknown before the reset  %0d of %0d  PASS", unknown_before, SIGNALS);
    end else begin
      failed = failed + 1;
      $display("  outputs unknown before the reset  %0d of %0d  FAIL", unknown_before, SIGNALS);
    end
    passed = passed + reads_done;
    failed = failed + reads_failed;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
