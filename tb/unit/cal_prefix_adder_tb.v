// ---------------------------------------------------------------------------
// cal_prefix_adder_tb.v  --  prefix adder at several widths
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module cal_prefix_adder_tb;

  localparam RANDOM_VECTORS = 5000;

  reg  [79:0] a;
  reg  [79:0] b;
  reg         carry_in;
  wire [5:0]  mismatch;
  integer     checks;
  integer     errors;
  integer     seed;
  integer     vector;

  adder_check #(.WIDTH(8))  u_width8  (.a(a), .b(b), .carry_in(carry_in), .mismatch(mismatch[0]));
  adder_check #(.WIDTH(13)) u_width13 (.a(a), .b(b), .carry_in(carry_in), .mismatch(mismatch[1]));
  adder_check #(.WIDTH(32)) u_width32 (.a(a), .b(b), .carry_in(carry_in), .mismatch(mismatch[2]));
  adder_check #(.WIDTH(48)) u_width48 (.a(a), .b(b), .carry_in(carry_in), .mismatch(mismatch[3]));
  adder_check #(.WIDTH(64)) u_width64 (.a(a), .b(b), .carry_in(carry_in), .mismatch(mismatch[4]));
  adder_check #(.WIDTH(80)) u_width80 (.a(a), .b(b), .carry_in(carry_in), .mismatch(mismatch[5]));

  task apply(input [79:0] value_a, input [79:0] value_b, input carry);
    begin
      a = value_a;
      b = value_b;
      carry_in = carry;
      #1;
      checks = checks + 6;
      if (mismatch != 6'b0) begin
        errors = errors + 1;
        if (errors < 10)
          $display("ERROR a=%h b=%h carry_in=%b mismatch=%b", a, b, carry_in, mismatch);
      end
    end
  endtask

  function [79:0] random80(input integer density);
    reg [79:0] word;
    begin
      word = {$random(seed), $random(seed), $random(seed)};
      if (density == 1)
        word = word & {$random(seed), $random(seed), $random(seed)};
      if (density == 2)
        word = word | {$random(seed), $random(seed), $random(seed)};
      random80 = word;
    end
  endfunction

  initial begin
    checks = 0;
    errors = 0;
    seed = 11;

    // Corners
    apply({80{1'b0}}, {80{1'b0}}, 1'b0);
    apply({80{1'b0}}, {80{1'b0}}, 1'b1);
    apply({80{1'b1}}, {80{1'b0}}, 1'b1);
    apply({80{1'b0}}, {80{1'b1}}, 1'b1);
    apply({80{1'b1}}, {80{1'b1}}, 1'b0);
    apply({80{1'b1}}, {80{1'b1}}, 1'b1);
    apply({40{2'b01}}, {40{2'b10}}, 1'b1);
    apply({40{2'b10}}, {40{2'b01}}, 1'b0);
    apply({{79{1'b1}}, 1'b0}, 80'd2, 1'b0);
    apply(80'd1, {80{1'b1}}, 1'b0);

    // Long carry chains
    for (vector = 0; vector < 80; vector = vector + 1) begin
      apply({80{1'b1}} << vector, 80'd1 << vector, 1'b0);
      apply(~(80'd1 << vector), 80'd0, 1'b1);
    end

    // Random, with every bit propagating in some vectors
    for (vector = 0; vector < RANDOM_VECTORS; vector = vector + 1) begin
      a = random80(vector % 3);
      if (vector % 5 == 0)
        apply(a, ~a, $random(seed));
      else
        apply(a, random80((vector >> 1) % 3), $random(seed));
    end

    if (errors == 0)
      $display("PASS cal_prefix_adder_tb: %0d checks", checks);
    else
      $display("FAIL cal_prefix_adder_tb: %0d errors in %0d checks", errors, checks);
    $finish;
  end

endmodule

// ---------------------------------------------------------------------------
// Checker for one width
// ---------------------------------------------------------------------------

module adder_check #(
  parameter WIDTH = 8
) (
  input  [79:0] a,
  input  [79:0] b,
  input         carry_in,
  output        mismatch
);

  wire [WIDTH-1:0] sum;
  wire             carry_out;
  wire [WIDTH:0]   expected;

  cal_prefix_adder #(.WIDTH(WIDTH)) dut (
    .a         (a[WIDTH-1:0]),
    .b         (b[WIDTH-1:0]),
    .carry_in  (carry_in),
    .sum       (sum),
    .carry_out (carry_out)
  );

  assign expected = {1'b0, a[WIDTH-1:0]} + {1'b0, b[WIDTH-1:0]} + {{WIDTH{1'b0}}, carry_in};
  assign mismatch = ({carry_out, sum} !== expected);

endmodule
