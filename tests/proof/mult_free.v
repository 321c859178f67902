// ---------------------------------------------------------------------------
// mult_free.v  --  cal_mult as a free function for the proof
// ---------------------------------------------------------------------------

// The product is left free in every cycle. The miter ties the two copies'
// products together whenever their held operands agree, which every
// function of the operands taken one cycle earlier meets.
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

  // Only the registered multiplier takes its product from the last cycle
  generate
    if (PIPELINE == 0) begin : combinational
      $error("mult_free: only PIPELINE = 1 is modelled");
    end
  endgenerate

  reg [A_WIDTH-1:0] held_a;
  reg [B_WIDTH-1:0] held_b;

  (* anyseq *) wire [A_WIDTH+B_WIDTH-1:0] free_product;

  always @(posedge clk) begin
    if (enable) begin
      held_a <= a;
      held_b <= b;
    end
  end

  assign product = free_product;

endmodule
