// ---------------------------------------------------------------------------
// cal_lead_one_tb.v  --  leading-one detector, exhaustive and random
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module cal_lead_one_tb;

  localparam RANDOM_VECTORS = 20000;

  reg  [15:0] value16;
  reg  [47:0] value48;
  reg  [63:0] value64;
  wire [3:0]  position16;
  wire [5:0]  position48;
  wire [5:0]  position64;
  wire        zero16;
  wire        zero48;
  wire        zero64;
  integer     checks;
  integer     errors;
  integer     seed;
  integer     vector;

  cal_lead_one #(.WIDTH(16), .POS_BITS(4)) dut16 (.value(value16), .position(position16), .zero(zero16));
  cal_lead_one #(.WIDTH(48), .POS_BITS(6)) dut48 (.value(value48), .position(position48), .zero(zero48));
  cal_lead_one #(.WIDTH(64), .POS_BITS(6)) dut64 (.value(value64), .position(position64), .zero(zero64));

  // Reference: index of the highest one, 0 for zero
  function integer highest(input [63:0] value);
    integer index;
    begin
      highest = 0;
      for (index = 0; index < 64; index = index + 1)
        if (value[index])
          highest = index;
    end
  endfunction

  task check(input [63:0] value, input integer position, input zero, input integer width);
    begin
      checks = checks + 1;
      if (position !== highest(value) || zero !== (value == 64'd0)) begin
        errors = errors + 1;
        if (errors < 10)
          $display("ERROR width %0d value=%h position=%0d zero=%b expected %0d", width, value, position, zero, highest(value));
      end
    end
  endtask

  task apply_wide(input [63:0] value);
    begin
      value64 = value;
      value48 = value[47:0];
      #1;
      check(value64, position64, zero64, 64);
      check({16'd0, value48}, position48, zero48, 48);
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    seed = 5;
    value16 = 16'd0;

    // Exhaustive at 16 bits
    for (vector = 0; vector < 65536; vector = vector + 1) begin
      value16 = vector;
      #1;
      check({48'd0, value16}, position16, zero16, 16);
    end

    // Walking ones and filled tails
    apply_wide(64'd0);
    for (vector = 0; vector < 64; vector = vector + 1) begin
      apply_wide(64'd1 << vector);
      apply_wide({64{1'b1}} >> (63 - vector));
    end

    // Random, with the leading one spread over every position
    for (vector = 0; vector < RANDOM_VECTORS; vector = vector + 1)
      apply_wide({$random(seed), $random(seed)} >> ({$random(seed)} % 65));

    if (errors == 0)
      $display("PASS cal_lead_one_tb: %0d checks", checks);
    else
      $display("FAIL cal_lead_one_tb: %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule
