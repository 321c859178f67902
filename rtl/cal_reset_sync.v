// ---------------------------------------------------------------------------
// cal_reset_sync.v  --  asynchronous assert, synchronous release
// ---------------------------------------------------------------------------

module cal_reset_sync (
  input  clk,
  input  rst_in_n,
  input  test_mode,
  output rst_out_n
);

  reg reset_first;
  reg reset_second;

  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      reset_first <= 1'b0;
      reset_second <= 1'b0;
    end else begin
      reset_first <= 1'b1;
      reset_second <= reset_first;
    end
  end

  // Scan bypass
  // In test mode the reset pin drives the domain directly, so the tester
  // controls every asynchronous reset during capture and shift.
  assign rst_out_n = test_mode ? rst_in_n : reset_second;

endmodule
