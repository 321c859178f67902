// ---------------------------------------------------------------------------
// cal_sync_tb.v  --  synchronizer and reset synchronizer
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module cal_sync_tb;

  reg     clk;
  reg     rst_n;
  reg     d;
  reg     rst_in_n;
  reg     test_mode;
  wire    q_low;
  wire    q_high;
  wire    rst_out_n;
  integer checks;
  integer errors;
  integer phase;

  cal_sync #(.RESET_VALUE(1'b0)) dut_low  (.clk(clk), .rst_n(rst_n), .d(d), .q(q_low));
  cal_sync #(.RESET_VALUE(1'b1)) dut_high (.clk(clk), .rst_n(rst_n), .d(d), .q(q_high));

  cal_reset_sync dut_reset (.clk(clk), .rst_in_n(rst_in_n), .test_mode(test_mode), .rst_out_n(rst_out_n));

  task expect_value(input actual, input expected, input [8:0] step);
    begin
      checks = checks + 1;
      if (actual !== expected) begin
        errors = errors + 1;
        $display("ERROR at %0t step %0d: %b, expected %b", $time, step, actual, expected);
      end
    end
  endtask

  task tick;
    begin
      #5;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    clk = 1'b0;
    rst_n = 1'b1;
    rst_in_n = 1'b1;
    test_mode = 1'b0;
    d = 1'b0;
    #3;

    // cal_sync: asynchronous reset to its value, with no clock
    rst_n = 1'b0;
    #1;
    expect_value(q_low, 1'b0, 1);
    expect_value(q_high, 1'b1, 2);
    expect_value(dut_low.sync_first, 1'b0, 3);
    expect_value(dut_high.sync_first, 1'b1, 4);
    d = 1'b1;
    tick;
    expect_value(q_low, 1'b0, 5);
    expect_value(q_high, 1'b1, 6);

    // cal_sync: two edges from d to q
    rst_n = 1'b1;
    d = 1'b1;
    tick;
    expect_value(dut_low.sync_first, 1'b1, 10);
    expect_value(q_low, 1'b0, 11);
    tick;
    expect_value(q_low, 1'b1, 12);
    expect_value(q_high, 1'b1, 13);
    d = 1'b0;
    tick;
    expect_value(q_high, 1'b1, 14);
    expect_value(dut_high.sync_first, 1'b0, 15);
    tick;
    expect_value(q_high, 1'b0, 16);
    expect_value(q_low, 1'b0, 17);

    // cal_sync: a one-cycle pulse passes delayed and whole
    d = 1'b1;
    tick;
    d = 1'b0;
    expect_value(q_low, 1'b0, 20);
    tick;
    expect_value(q_low, 1'b1, 21);
    tick;
    expect_value(q_low, 1'b0, 22);

    // cal_sync: reset in mid-cycle clears both stages at once
    d = 1'b1;
    tick;
    tick;
    expect_value(q_low, 1'b1, 30);
    #2;
    rst_n = 1'b0;
    #1;
    expect_value(q_low, 1'b0, 31);
    expect_value(dut_low.sync_first, 1'b0, 32);
    expect_value(q_high, 1'b1, 33);
    #1;
    rst_n = 1'b1;
    tick;
    expect_value(q_low, 1'b0, 34);
    tick;
    expect_value(q_low, 1'b1, 35);

    // cal_reset_sync: assertion without a clock, release after two edges
    for (phase = 0; phase < 3; phase = phase + 1) begin
      #(1 + phase);
      rst_in_n = 1'b0;
      #1;
      expect_value(rst_out_n, 1'b0, 40 + phase);
      expect_value(dut_reset.reset_first, 1'b0, 50 + phase);
      tick;
      expect_value(rst_out_n, 1'b0, 60 + phase);
      rst_in_n = 1'b1;
      #1;
      expect_value(rst_out_n, 1'b0, 70 + phase);
      tick;
      expect_value(rst_out_n, 1'b0, 80 + phase);
      expect_value(dut_reset.reset_first, 1'b1, 90 + phase);
      tick;
      expect_value(rst_out_n, 1'b1, 100 + phase);
      tick;
      expect_value(rst_out_n, 1'b1, 110 + phase);
    end

    // cal_reset_sync: a short pulse between edges is still seen
    #2;
    rst_in_n = 1'b0;
    #0.5;
    rst_in_n = 1'b1;
    #0.5;
    expect_value(rst_out_n, 1'b0, 120);
    tick;
    expect_value(rst_out_n, 1'b0, 121);
    tick;
    expect_value(rst_out_n, 1'b1, 122);

    // cal_reset_sync: test mode follows the pin with no clock
    test_mode = 1'b1;
    #1;
    expect_value(rst_out_n, 1'b1, 130);
    rst_in_n = 1'b0;
    #1;
    expect_value(rst_out_n, 1'b0, 131);
    rst_in_n = 1'b1;
    #1;
    expect_value(rst_out_n, 1'b1, 132);
    expect_value(dut_reset.reset_second, 1'b0, 133);
    tick;
    expect_value(rst_out_n, 1'b1, 134);
    rst_in_n = 1'b0;
    tick;
    expect_value(rst_out_n, 1'b0, 135);
    test_mode = 1'b0;
    rst_in_n = 1'b1;
    #1;
    expect_value(rst_out_n, 1'b0, 136);
    tick;
    tick;
    expect_value(rst_out_n, 1'b1, 137);

    if (errors == 0)
      $display("PASS cal_sync_tb: %0d checks", checks);
    else
      $display("FAIL cal_sync_tb: %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
