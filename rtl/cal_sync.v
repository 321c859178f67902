// ---------------------------------------------------------------------------
// cal_sync.v  --  two-flop synchronizer
// ---------------------------------------------------------------------------

module cal_sync #(
  parameter RESET_VALUE = 1'b0
) (
  input  clk,
  input  rst_n,
  input  d,
  output q
);

  reg sync_first;
  reg sync_second;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first <= RESET_VALUE;
      sync_second <= RESET_VALUE;
    end else begin
      sync_first <= d;
      sync_second <= sync_first;
    end
  end

  assign q = sync_second;

endmodule
