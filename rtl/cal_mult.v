// ---------------------------------------------------------------------------
// cal_mult.v  --  signed radix-4 Booth multiplier
// ---------------------------------------------------------------------------

// The partial products are reduced by rows of 3:2 compressors to two rows,
// as in "Faster functional modules: lessons taught from FP-adders", section
// "Redundant addition", and added by cal_prefix_adder.

module cal_mult #(
  parameter A_WIDTH  = 18,
  parameter B_WIDTH  = 18,
  parameter PIPELINE = 0
) (
  input                        clk,
  input                        enable,
  input  [A_WIDTH-1:0]         a,
  input  [B_WIDTH-1:0]         b,
  output [A_WIDTH+B_WIDTH-1:0] product
);

  localparam WIDTH    = A_WIDTH + B_WIDTH;
  localparam DIGITS   = (B_WIDTH + 1) >> 1;
  localparam ROWS     = DIGITS + 2;
  localparam LEVELS   = tree_levels(ROWS);
  localparam ALL_ROWS = level_base(ROWS, LEVELS) + 2;

  // Tree shape
  function integer rows_after;
    input integer rows;
    begin
      rows_after = ((rows / 3) << 1) + (rows % 3);
    end
  endfunction

  function integer tree_levels;
    input integer rows;
    integer count;
    integer step;
    begin
      count = rows;
      tree_levels = 0;
      for (step = 0; step < 16; step = step + 1) begin
        if (count > 2) begin
          count = rows_after(count);
          tree_levels = tree_levels + 1;
        end
      end
    end
  endfunction

  function integer level_rows;
    input integer rows;
    input integer level;
    integer step;
    begin
      level_rows = rows;
      for (step = 0; step < level; step = step + 1)
        level_rows = rows_after(level_rows);
    end
  endfunction

  function integer level_base;
    input integer rows;
    input integer level;
    integer step;
    integer count;
    begin
      level_base = 0;
      count = rows;
      for (step = 0; step < level; step = step + 1) begin
        level_base = level_base + count;
        count = rows_after(count);
      end
    end
  endfunction

  wire [B_WIDTH+1:0] b_extended;
  wire [A_WIDTH:0]   a_single;
  wire [A_WIDTH:0]   a_double;
  wire [DIGITS-1:0]  digit_negative;
  wire [WIDTH-1:0]   negative_row;
  wire [WIDTH-1:0]   constant_row;
  wire [WIDTH-1:0]   tree_row [0:ALL_ROWS-1];
  wire [WIDTH-1:0]   sum_row;
  wire [WIDTH-1:0]   carry_row;
  wire [WIDTH-1:0]   adder_sum;
  wire [WIDTH-1:0]   adder_carry;

  genvar digit;
  genvar column;
  genvar level;
  genvar group;
  genvar spare;

  // Operands
  assign b_extended = {b[B_WIDTH-1], b, 1'b0};
  assign a_single = {a[A_WIDTH-1], a};
  assign a_double = {a, 1'b0};

  // Booth digits and partial products
  // Each row holds the one's complement of its magnitude when the digit is
  // negative. Its sign bit is inverted so that every row is a positive
  // number, and the constant row below takes back the excess.
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth
      wire [2:0]       triplet;
      wire             select_single;
      wire             select_double;
      wire [A_WIDTH:0] magnitude;
      wire [A_WIDTH:0] partial;
      wire [WIDTH-1:0] aligned;

      assign triplet = b_extended[(digit << 1) + 2:(digit << 1)];
      assign select_single = triplet[1] ^ triplet[0];
      assign select_double = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
      assign digit_negative[digit] = triplet[2];

      assign magnitude = ({(A_WIDTH+1){select_single}} & a_single) | ({(A_WIDTH+1){select_double}} & a_double);
      assign partial = magnitude ^ {(A_WIDTH+1){triplet[2]}};
      assign aligned = {{(B_WIDTH-1){1'b0}}, ~partial[A_WIDTH], partial[A_WIDTH-1:0]};

      assign tree_row[digit] = aligned << (digit << 1);
    end
  endgenerate

  // Negation and sign rows
  // The sign constant is minus the sum of 2^(A_WIDTH + 2k) over the digits
  // k, written out bit by bit.
  generate
    for (column = 0; column < WIDTH; column = column + 1) begin : fixed_rows
      if ((column % 2) == 0 && (column >> 1) < DIGITS) begin : negation
        assign negative_row[column] = digit_negative[column >> 1];
      end else begin : no_negation
        assign negative_row[column] = 1'b0;
      end

      if (column < A_WIDTH) begin : below_sign
        assign constant_row[column] = 1'b0;
      end else if (column == A_WIDTH) begin : lowest_sign
        assign constant_row[column] = 1'b1;
      end else if (((column - A_WIDTH) % 2) == 1 || ((column - A_WIDTH) >> 1) >= DIGITS) begin : sign_set
        assign constant_row[column] = 1'b1;
      end else begin : sign_clear
        assign constant_row[column] = 1'b0;
      end
    end
  endgenerate

  assign tree_row[DIGITS] = negative_row;
  assign tree_row[DIGITS+1] = constant_row;

  // Carry-save tree
  // Every level takes its rows three at a time into full adders. Rows left
  // over pass on to the next level unchanged.
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : reduce
      localparam IN_ROWS  = level_rows(ROWS, level);
      localparam IN_BASE  = level_base(ROWS, level);
      localparam OUT_BASE = level_base(ROWS, level + 1);
      localparam GROUPS   = IN_ROWS / 3;

      for (group = 0; group < GROUPS; group = group + 1) begin : compress
        wire [WIDTH-1:0] first;
        wire [WIDTH-1:0] second;
        wire [WIDTH-1:0] third;
        wire [WIDTH-1:0] majority;

        assign first = tree_row[IN_BASE + group + group + group];
        assign second = tree_row[IN_BASE + group + group + group + 1];
        assign third = tree_row[IN_BASE + group + group + group + 2];
        assign majority = (first & second) | (first & third) | (second & third);

        assign tree_row[OUT_BASE + group + group] = first ^ second ^ third;
        assign tree_row[OUT_BASE + group + group + 1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (spare = 0; spare < IN_ROWS - GROUPS - GROUPS - GROUPS; spare = spare + 1) begin : carry_over
        assign tree_row[OUT_BASE + GROUPS + GROUPS + spare] = tree_row[IN_BASE + GROUPS + GROUPS + GROUPS + spare];
      end
    end
  endgenerate

  assign sum_row = tree_row[ALL_ROWS-2];
  assign carry_row = tree_row[ALL_ROWS-1];

  // Optional register on the two rows
  generate
    if (PIPELINE != 0) begin : registered
      reg [WIDTH-1:0] sum_row_q;
      reg [WIDTH-1:0] carry_row_q;

      always @(posedge clk) begin
        if (enable) begin
          sum_row_q <= sum_row;
          carry_row_q <= carry_row;
        end
      end

      assign adder_sum = sum_row_q;
      assign adder_carry = carry_row_q;
    end else begin : combinational
      assign adder_sum = sum_row;
      assign adder_carry = carry_row;
    end
  endgenerate

  // Final adder
  cal_prefix_adder #(
    .WIDTH (WIDTH)
  ) u_final_adder (
    .a         (adder_sum),
    .b         (adder_carry),
    .carry_in  (1'b0),
    .sum       (product),
    .carry_out ()
  );

endmodule
