// ---------------------------------------------------------------------------
// cal_prefix_adder.v  --  Sklansky parallel-prefix adder
// ---------------------------------------------------------------------------

// Carries come from a Sklansky prefix tree over (generate, propagate) pairs
// with the associative carry operator, after "Faster functional modules:
// lessons taught from FP-adders", section "PPC Adder". The carry input is
// folded into the generate signal of bit 0.

module cal_prefix_adder #(
  parameter WIDTH = 64
) (
  input  [WIDTH-1:0] a,
  input  [WIDTH-1:0] b,
  input              carry_in,
  output [WIDTH-1:0] sum,
  output             carry_out
);

  localparam LEVELS = (WIDTH <= 2)  ? 1 :
                      (WIDTH <= 4)  ? 2 :
                      (WIDTH <= 8)  ? 3 :
                      (WIDTH <= 16) ? 4 :
                      (WIDTH <= 32) ? 5 :
                      (WIDTH <= 64) ? 6 :
                      (WIDTH <= 128) ? 7 : 8;

  wire [WIDTH-1:0] bit_generate;
  wire [WIDTH-1:0] bit_propagate;
  wire [WIDTH-1:0] group_generate [0:LEVELS];
  wire [WIDTH-1:0] group_propagate [0:LEVELS];
  wire [WIDTH:0]   carry;

  // Bit signals
  assign bit_generate = a & b;
  assign bit_propagate = a ^ b;

  assign group_generate[0] = {bit_generate[WIDTH-1:1], bit_generate[0] | (bit_propagate[0] & carry_in)};
  assign group_propagate[0] = bit_propagate;

  // Prefix tree
  // At each level, every node in the upper half of a block of 2^(level+1)
  // bits takes the group signals of the top node of the lower half.
  genvar level;
  genvar index;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : prefix_level
      for (index = 0; index < WIDTH; index = index + 1) begin : prefix_node
        if (((index >> level) & 1) == 1) begin : combine
          localparam SOURCE = ((index >> level) << level) - 1;
          assign group_generate[level+1][index] = group_generate[level][index] | (group_propagate[level][index] & group_generate[level][SOURCE]);
          assign group_propagate[level+1][index] = group_propagate[level][index] & group_propagate[level][SOURCE];
        end else begin : pass
          assign group_generate[level+1][index] = group_generate[level][index];
          assign group_propagate[level+1][index] = group_propagate[level][index];
        end
      end
    end
  endgenerate

  // Sum
  assign carry = {group_generate[LEVELS], carry_in};
  assign sum = bit_propagate ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
