// ---------------------------------------------------------------------------
// cal_mult_tb.v  --  Booth multiplier, combinational and registered
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module cal_mult_tb;

  localparam RANDOM_VECTORS = 4000;
  localparam CHECKERS       = 10;

  reg                 clk;
  reg                 enable;
  reg  [25:0]         a;
  reg  [25:0]         b;
  reg  [2:0]          corner_a;
  reg  [2:0]          corner_b;
  wire [CHECKERS-1:0] mismatch;
  integer             checks;
  integer             errors;
  integer             seed;
  integer             vector;
  integer             first;
  integer             second;

  mult_check #(.A_WIDTH(18), .B_WIDTH(18), .PIPELINE(0)) u_18x18_comb (.clk(clk), .enable(enable), .a(a), .b(b), .corner_a(corner_a), .corner_b(corner_b), .mismatch(mismatch[0]));
  mult_check #(.A_WIDTH(18), .B_WIDTH(18), .PIPELINE(1)) u_18x18_pipe (.clk(clk), .enable(enable), .a(a), .b(b), .corner_a(corner_a), .corner_b(corner_b), .mismatch(mismatch[1]));
  mult_check #(.A_WIDTH(25), .B_WIDTH(24), .PIPELINE(0)) u_25x24_comb (.clk(clk), .enable(enable), .a(a), .b(b), .corner_a(corner_a), .corner_b(corner_b), .mismatch(mismatch[2]));
  mult_check #(.A_WIDTH(25), .B_WIDTH(24), .PIPELINE(1)) u_25x24_pipe (.clk(clk), .enable(enable), .a(a), .b(b), .corner_a(corner_a), .corner_b(corner_b), .mismatch(mismatch[3]));
  mult_check #(.A_WIDTH(20), .B_WIDTH(13), .PIPELINE(0)) u_20x13_comb (.clk(clk), .enable(enable), .a(a), .b(b), .corner_a(corner_a), .corner_b(corner_b), .mismatch(mismatch[4]));
  mult_check #(.A_WIDTH(20), .B_WIDTH(13), .PIPELINE(1)) u_20x13_pipe (.clk(clk), .enable(enable), .a(a), .b(b), .corner_a(corner_a), .corner_b(corner_b), .mismatch(mismatch[5]));
  mult_check #(.A_WIDTH(26), .B_WIDTH(26), .PIPELINE(0)) u_26x26_comb (.clk(clk), .enable(enable), .a(a), .b(b), .corner_a(corner_a), .corner_b(corner_b), .mismatch(mismatch[6]));
  mult_check #(.A_WIDTH(13), .B_WIDTH(20), .PIPELINE(1)) u_13x20_pipe (.clk(clk), .enable(enable), .a(a), .b(b), .corner_a(corner_a), .corner_b(corner_b), .mismatch(mismatch[7]));
  mult_check #(.A_WIDTH(23), .B_WIDTH(23), .PIPELINE(1)) u_23x23_pipe (.clk(clk), .enable(enable), .a(a), .b(b), .corner_a(corner_a), .corner_b(corner_b), .mismatch(mismatch[8]));
  mult_check #(.A_WIDTH(12), .B_WIDTH(12), .PIPELINE(0)) u_12x12_comb (.clk(clk), .enable(enable), .a(a), .b(b), .corner_a(corner_a), .corner_b(corner_b), .mismatch(mismatch[9]));

  // Sample every checker before and after the clock edge
  task sample;
    begin
      checks = checks + CHECKERS;
      if (mismatch != {CHECKERS{1'b0}}) begin
        errors = errors + 1;
        if (errors < 10)
          $display("ERROR a=%h b=%h corners %0d %0d enable=%b mismatch=%b", a, b, corner_a, corner_b, enable, mismatch);
      end
    end
  endtask

  task apply(input [25:0] value_a, input [25:0] value_b, input [2:0] select_a, input [2:0] select_b, input enabled);
    begin
      a = value_a;
      b = value_b;
      corner_a = select_a;
      corner_b = select_b;
      enable = enabled;
      #2;
      sample;
      #3;
      clk = 1'b1;
      #2;
      sample;
      #3;
      clk = 1'b0;
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    seed = 3;
    clk = 1'b0;

    // Corners: zero, one, minus one, largest, smallest and their neighbours
    for (first = 0; first < 7; first = first + 1)
      for (second = 0; second < 7; second = second + 1)
        apply(26'd0, 26'd0, first, second, 1'b1);

    // Random, dense, sparse and with the enable low
    for (vector = 0; vector < RANDOM_VECTORS; vector = vector + 1) begin
      case (vector % 4)
        0: apply($random(seed), $random(seed), 3'd7, 3'd7, 1'b1);
        1: apply($random(seed) | $random(seed), $random(seed) | $random(seed), 3'd7, 3'd7, 1'b1);
        2: apply($random(seed) & $random(seed), $random(seed) | $random(seed), 3'd7, 3'd7, ($random(seed) & 1) == 1);
        default: apply($random(seed), $random(seed) & $random(seed), 3'd7, ($random(seed) & 1) ? 3'd7 : 3'd4, 1'b1);
      endcase
    end

    if (errors == 0)
      $display("PASS cal_mult_tb: %0d checks", checks);
    else
      $display("FAIL cal_mult_tb: %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule

// ---------------------------------------------------------------------------
// Checker for one size
// ---------------------------------------------------------------------------

module mult_check #(
  parameter A_WIDTH  = 18,
  parameter B_WIDTH  = 18,
  parameter PIPELINE = 0
) (
  input        clk,
  input        enable,
  input [25:0] a,
  input [25:0] b,
  input [2:0]  corner_a,
  input [2:0]  corner_b,
  output       mismatch
);

  localparam WIDTH = A_WIDTH + B_WIDTH;

  reg  [A_WIDTH-1:0] operand_a;
  reg  [B_WIDTH-1:0] operand_b;
  wire [WIDTH-1:0]   product;
  wire [WIDTH-1:0]   exact;
  reg  [WIDTH-1:0]   exact_q;
  reg                valid_q;

  initial valid_q = 1'b0;

  function [25:0] corner(input [2:0] select, input [25:0] random, input integer width);
    begin
      case (select)
        3'd0: corner = 26'd0;
        3'd1: corner = 26'd1;
        3'd2: corner = {26{1'b1}};
        3'd3: corner = {26{1'b1}} >> (27 - width);
        3'd4: corner = 26'd1 << (width - 1);
        3'd5: corner = (26'd1 << (width - 1)) + 26'd1;
        3'd6: corner = ({26{1'b1}} >> (27 - width)) - 26'd1;
        default: corner = random;
      endcase
    end
  endfunction

  always @(*) begin
    operand_a = corner(corner_a, a, A_WIDTH);
    operand_b = corner(corner_b, b, B_WIDTH);
  end

  cal_mult #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH), .PIPELINE(PIPELINE)) dut (
    .clk     (clk),
    .enable  (enable),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  assign exact = $signed(operand_a) * $signed(operand_b);

  always @(posedge clk) begin
    if (enable) begin
      exact_q <= exact;
      valid_q <= 1'b1;
    end
  end

  assign mismatch = (PIPELINE == 0) ? (product !== exact) : (valid_q && product !== exact_q);

endmodule
