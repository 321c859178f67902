// ---------------------------------------------------------------------------
// cal_sram_tb.v  --  SRAM wrappers against the PDK macro model
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module cal_sram_tb;

  parameter ADDR_BITS    = 9;
  parameter SPLIT_CLOCKS = 0;

  localparam WORDS          = 1 << ADDR_BITS;
  localparam RANDOM_CYCLES  = 3000;

  reg                  port0_clk;
  reg                  port1_own_clk;
  wire                 port1_clk;
  reg                  port0_enable;
  reg                  port0_write;
  reg  [ADDR_BITS-1:0] port0_addr;
  reg  [31:0]          port0_wdata;
  wire [31:0]          port0_rdata;
  reg                  port1_enable;
  reg  [ADDR_BITS-1:0] port1_addr;
  wire [31:0]          port1_rdata;

  reg  [31:0]          shadow [0:WORDS-1];
  real                 shadow_time [0:WORDS-1];
  reg                  op0_enable;
  reg                  op0_write;
  reg  [ADDR_BITS-1:0] op0_addr;
  reg  [31:0]          op0_data;
  reg                  op1_enable;
  reg  [ADDR_BITS-1:0] op1_addr;
  reg                  check0;
  reg                  check1;
  reg  [31:0]          expect0;
  reg  [31:0]          expect1;
  reg                  port0_done;
  reg                  port1_done;
  integer              checks;
  integer              errors;
  integer              skipped;
  integer              seed0;
  integer              seed1;
  integer              cycle;
  integer              index;

  // Clocks
  initial port0_clk = 1'b0;
  always #5 port0_clk = ~port0_clk;

  initial begin
    port1_own_clk = 1'b0;
    #2;
    forever #6.5 port1_own_clk = ~port1_own_clk;
  end

  assign port1_clk = SPLIT_CLOCKS ? port1_own_clk : port0_clk;

  generate
    if (ADDR_BITS == 9) begin : size512
      cal_sram_512x32 dut (
        .port0_clk (port0_clk), .port0_enable (port0_enable), .port0_write (port0_write),
        .port0_addr (port0_addr), .port0_wdata (port0_wdata), .port0_rdata (port0_rdata),
        .port1_clk (port1_clk), .port1_enable (port1_enable), .port1_addr (port1_addr),
        .port1_rdata (port1_rdata));
    end else begin : size256
      cal_sram_256x32 dut (
        .port0_clk (port0_clk), .port0_enable (port0_enable), .port0_write (port0_write),
        .port0_addr (port0_addr), .port0_wdata (port0_wdata), .port0_rdata (port0_rdata),
        .port1_clk (port1_clk), .port1_enable (port1_enable), .port1_addr (port1_addr),
        .port1_rdata (port1_rdata));
    end
  endgenerate

  // Shadow of the array, written when the macro writes
  always @(posedge port0_clk) begin
    op0_enable <= port0_enable;
    op0_write <= port0_write;
    op0_addr <= port0_addr;
    op0_data <= port0_wdata;
  end

  always @(posedge port1_clk) begin
    op1_enable <= port1_enable;
    op1_addr <= port1_addr;
  end

  always @(negedge port0_clk) begin
    if (op0_enable === 1'b1 && op0_write === 1'b1) begin
      shadow[op0_addr] = op0_data;
      shadow_time[op0_addr] = $realtime;
    end
  end

  // Expected words, taken when the macro reads
  always @(negedge port0_clk) begin
    #0.5;
    check0 = (op0_enable === 1'b1 && op0_write === 1'b0);
    expect0 = shadow[op0_addr];
  end

  // A port 1 read that meets a write to its word at the same falling edge
  // is undefined, so it is skipped.
  always @(negedge port1_clk) begin
    #0.5;
    check1 = (op1_enable === 1'b1);
    expect1 = shadow[op1_addr];
    if (check1 && $realtime - shadow_time[op1_addr] < 1.0) begin
      check1 = 1'b0;
      skipped = skipped + 1;
    end
  end

  // One-cycle read latency at the wrapper outputs
  always @(posedge port0_clk) begin
    #1;
    if (check0) begin
      checks = checks + 1;
      if (port0_rdata !== expect0) begin
        errors = errors + 1;
        if (errors < 10)
          $display("ERROR at %0t: port 0 read %h, expected %h", $time, port0_rdata, expect0);
      end
    end
  end

  always @(posedge port1_clk) begin
    #1;
    if (check1) begin
      checks = checks + 1;
      if (port1_rdata !== expect1) begin
        errors = errors + 1;
        if (errors < 10)
          $display("ERROR at %0t: port 1 read %h, expected %h", $time, port1_rdata, expect1);
      end
    end
  end

  // Port 0 stimulus
  task drive0(input enable, input write, input [ADDR_BITS-1:0] addr, input [31:0] data);
    begin
      @(posedge port0_clk);
      #2;
      port0_enable = enable;
      port0_write = write;
      port0_addr = addr;
      port0_wdata = data;
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    skipped = 0;
    seed0 = 17;
    check0 = 1'b0;
    port0_done = 1'b0;
    port0_enable = 1'b0;
    port0_write = 1'b0;
    port0_addr = {ADDR_BITS{1'b0}};
    port0_wdata = 32'd0;
    for (index = 0; index < WORDS; index = index + 1)
      shadow_time[index] = -100.0;

    // Fill every word
    for (index = 0; index < WORDS; index = index + 1)
      drive0(1'b1, 1'b1, index, $random(seed0));

    // Write then read the same word in the next cycle
    for (index = 0; index < 40; index = index + 1) begin
      cycle = $random(seed0);
      drive0(1'b1, 1'b1, cycle, $random(seed0));
      drive0(1'b1, 1'b0, cycle, $random(seed0));
    end

    // Random traffic, idle cycles included
    for (cycle = 0; cycle < RANDOM_CYCLES; cycle = cycle + 1) begin
      case ({$random(seed0)} % 4)
        0: drive0(1'b1, 1'b1, $random(seed0), $random(seed0));
        1: drive0(1'b0, $random(seed0), $random(seed0), $random(seed0));
        default: drive0(1'b1, 1'b0, $random(seed0), $random(seed0));
      endcase
    end

    drive0(1'b0, 1'b0, 0, 0);
    port0_done = 1'b1;
  end

  // Port 1 stimulus, often on the word that port 0 wrote last
  initial begin
    seed1 = 29;
    check1 = 1'b0;
    port1_done = 1'b0;
    port1_enable = 1'b0;
    port1_addr = {ADDR_BITS{1'b0}};
    @(posedge port0_clk);
    repeat (WORDS + 2) @(posedge port1_clk);
    while (!port0_done) begin
      @(posedge port1_clk);
      #2;
      port1_enable = ({$random(seed1)} % 4) != 0;
      if ({$random(seed1)} % 3 == 0)
        port1_addr = op0_addr;
      else
        port1_addr = $random(seed1);
    end
    @(posedge port1_clk);
    #2;
    port1_enable = 1'b0;
    repeat (3) @(posedge port1_clk);
    port1_done = 1'b1;
  end

  initial begin
    wait (port0_done && port1_done);
    #20;
    if (errors == 0 && checks > 1000)
      $display("PASS cal_sram_tb %0d words, split clocks %0d: %0d checks, %0d same-edge reads skipped", WORDS, SPLIT_CLOCKS, checks, skipped);
    else
      $display("FAIL cal_sram_tb %0d words, split clocks %0d: %0d errors in %0d checks", WORDS, SPLIT_CLOCKS, errors, checks);
    $finish;
  end

endmodule
