// ---------------------------------------------------------------------------
// cal_clock_gate_tb.v  --  clock gate against the PDK cell model
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module cal_clock_gate_tb;

  reg     clk;
  reg     enable;
  reg     test_enable;
  wire    gated_clk;
  integer checks;
  integer errors;
  integer pulses;
  integer cycle;
  real    clk_rise;
  real    clk_fall;

  cal_clock_gate dut (.clk(clk), .enable(enable), .test_enable(test_enable), .gated_clk(gated_clk));

  always @(posedge clk) clk_rise = $realtime;
  always @(negedge clk) clk_fall = $realtime;

  // Every gated edge must follow the clock edge of the same direction
  always @(posedge gated_clk) begin
    pulses = pulses + 1;
    checks = checks + 1;
    if (clk !== 1'b1 || $realtime - clk_rise > 0.01) begin
      errors = errors + 1;
      $display("ERROR at %0t: gated rising edge away from a clock rising edge", $time);
    end
  end

  always @(negedge gated_clk) begin
    checks = checks + 1;
    if ($realtime > 0 && (clk !== 1'b0 || $realtime - clk_fall > 0.01)) begin
      errors = errors + 1;
      $display("ERROR at %0t: gated falling edge away from a clock falling edge", $time);
    end
  end

  always #5 clk = ~clk;

  // Count gated pulses over a number of cycles
  task expect_pulses(input integer cycles, input integer expected, input integer step);
    begin
      pulses = 0;
      repeat (cycles) @(posedge clk);
      #1;
      checks = checks + 1;
      if (pulses !== expected) begin
        errors = errors + 1;
        $display("ERROR step %0d: %0d gated pulses, expected %0d", step, pulses, expected);
      end
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    pulses = 0;
    clk = 1'b0;
    enable = 1'b0;
    test_enable = 1'b0;

    // Disabled
    #2;
    expect_pulses(6, 0, 1);

    // Enabled in the low phase, then disabled in the low phase
    @(negedge clk);
    #1;
    enable = 1'b1;
    expect_pulses(5, 5, 2);
    @(negedge clk);
    #1;
    enable = 1'b0;
    expect_pulses(5, 0, 3);

    // Enable changed in the high phase takes effect from the next cycle
    @(posedge clk);
    #1;
    enable = 1'b1;
    #1;
    checks = checks + 1;
    if (gated_clk !== 1'b0) begin
      errors = errors + 1;
      $display("ERROR: enable in the high phase opened the gate early");
    end
    expect_pulses(4, 4, 4);
    @(posedge clk);
    #1;
    enable = 1'b0;
    #1;
    checks = checks + 1;
    if (gated_clk !== 1'b1) begin
      errors = errors + 1;
      $display("ERROR: disable in the high phase cut the pulse short");
    end
    expect_pulses(4, 0, 5);

    // Test enable alone opens the gate
    @(negedge clk);
    #1;
    test_enable = 1'b1;
    expect_pulses(5, 5, 6);

    // One-cycle enables
    test_enable = 1'b0;
    @(negedge clk);
    pulses = 0;
    for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
      #1;
      enable = cycle[0];
      @(negedge clk);
    end
    enable = 1'b0;
    checks = checks + 1;
    if (pulses !== 4) begin
      errors = errors + 1;
      $display("ERROR: %0d pulses from four one-cycle enables", pulses);
    end
    expect_pulses(3, 0, 7);

    if (errors == 0)
      $display("PASS cal_clock_gate_tb: %0d checks", checks);
    else
      $display("FAIL cal_clock_gate_tb: %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
