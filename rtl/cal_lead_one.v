// ---------------------------------------------------------------------------
// cal_lead_one.v  --  leading-one position by parallel-prefix OR
// ---------------------------------------------------------------------------

// Built as in "Computer Structure, Chapter 6: Priority Encoders", sections
// "Parallel Prefix Computation", "Unary priority encoder" and "Binary
// Priority Encoder", and "Faster functional modules: lessons taught from
// FP-adders", section "Binary PENC". The input is reversed so that
// scan[0] is the most significant bit, as in the ascending index of the
// lecture notes. The prefix OR is a Sklansky tree.

module cal_lead_one #(
  parameter WIDTH    = 64,
  parameter POS_BITS = 6
) (
  input  [WIDTH-1:0]    value,
  output [POS_BITS-1:0] position,
  output                zero
);

  localparam LEVELS = (WIDTH <= 2)  ? 1 :
                      (WIDTH <= 4)  ? 2 :
                      (WIDTH <= 8)  ? 3 :
                      (WIDTH <= 16) ? 4 :
                      (WIDTH <= 32) ? 5 :
                      (WIDTH <= 64) ? 6 :
                      (WIDTH <= 128) ? 7 : 8;

  wire [WIDTH-1:0] scan [0:LEVELS];
  wire [WIDTH-1:0] seen;
  wire [WIDTH-1:0] leading;

  genvar level;
  genvar index;
  genvar code_bit;

  // Most significant bit first
  generate
    for (index = 0; index < WIDTH; index = index + 1) begin : reverse
      assign scan[0][index] = value[WIDTH-1-index];
    end
  endgenerate

  // Prefix OR
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : prefix_level
      for (index = 0; index < WIDTH; index = index + 1) begin : prefix_node
        if (((index >> level) & 1) == 1) begin : combine
          localparam SOURCE = ((index >> level) << level) - 1;
          assign scan[level+1][index] = scan[level][index] | scan[level][SOURCE];
        end else begin : pass
          assign scan[level+1][index] = scan[level][index];
        end
      end
    end
  endgenerate

  assign seen = scan[LEVELS];

  // One-hot leading one
  assign leading = seen & ~{seen[WIDTH-2:0], 1'b0};

  // Binary code
  // Bit code_bit of the position ORs every one-hot line whose bit index
  // (WIDTH-1-index) has that bit set.
  generate
    for (code_bit = 0; code_bit < POS_BITS; code_bit = code_bit + 1) begin : encode
      wire [WIDTH-1:0] members;
      for (index = 0; index < WIDTH; index = index + 1) begin : member
        if ((((WIDTH - 1 - index) >> code_bit) & 1) == 1) begin : used
          assign members[index] = leading[index];
        end else begin : unused
          assign members[index] = 1'b0;
        end
      end
      assign position[code_bit] = |members;
    end
  endgenerate

  assign zero = ~seen[WIDTH-1];

endmodule
