// ---------------------------------------------------------------------------
// farrow_lane_miter.sv  --  cal_farrow against a lane1 load mutant
// ---------------------------------------------------------------------------

module farrow_lane_miter #(
  parameter CAL_STAGES = 4
) (
  input         clk,
  input         rst_sync_n,
  input         farrow_start,
  input  [8:0]  farrow_window_base,
  input  [15:0] farrow_ref,
  input  [31:0] farrow_time,
  input  [17:0] farrow_skew,
  input  [31:0] window_word
);

  localparam REGRESSOR_BITS = 18 * (CAL_STAGES + 4);
  localparam OUTPUT_BITS    = 14 + REGRESSOR_BITS + 16 + 32;

  // Original and mutant on the same inputs
  wire [OUTPUT_BITS-1:0] gold_outputs;
  wire [OUTPUT_BITS-1:0] mutant_outputs;

  cal_farrow #(
    .CAL_STAGES (CAL_STAGES)
  ) gold (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .farrow_start       (farrow_start),
    .farrow_window_base (farrow_window_base),
    .farrow_ref         (farrow_ref),
    .farrow_time        (farrow_time),
    .farrow_skew        (farrow_skew),
    .farrow_busy        (gold_outputs[0]),
    .window_read        (gold_outputs[1]),
    .window_addr        (gold_outputs[11:3]),
    .window_word        (window_word),
    .drop_gap           (gold_outputs[2]),
    .accept             (gold_outputs[12]),
    .regressor_valid    (gold_outputs[13]),
    .regressors         (gold_outputs[14 +: REGRESSOR_BITS]),
    .regressor_ref      (gold_outputs[14 + REGRESSOR_BITS +: 16]),
    .regressor_time     (gold_outputs[30 + REGRESSOR_BITS +: 32])
  );

  cal_farrow_mutant #(
    .CAL_STAGES (CAL_STAGES)
  ) mutant (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .farrow_start       (farrow_start),
    .farrow_window_base (farrow_window_base),
    .farrow_ref         (farrow_ref),
    .farrow_time        (farrow_time),
    .farrow_skew        (farrow_skew),
    .farrow_busy        (mutant_outputs[0]),
    .window_read        (mutant_outputs[1]),
    .window_addr        (mutant_outputs[11:3]),
    .window_word        (window_word),
    .drop_gap           (mutant_outputs[2]),
    .accept             (mutant_outputs[12]),
    .regressor_valid    (mutant_outputs[13]),
    .regressors         (mutant_outputs[14 +: REGRESSOR_BITS]),
    .regressor_ref      (mutant_outputs[14 + REGRESSOR_BITS +: 16]),
    .regressor_time     (mutant_outputs[30 + REGRESSOR_BITS +: 32])
  );

  // Registers outside lane1 and the multiplier
  wire same_control = (gold.count == mutant.count)
                    & (gold.gap == mutant.gap)
                    & (gold.coefficient_load == mutant.coefficient_load)
                    & (gold.coefficient_derivative == mutant.coefficient_derivative)
                    & (gold.finish_square == mutant.finish_square)
                    & (gold.finish_cube == mutant.finish_cube)
                    & (gold.finish_tap == mutant.finish_tap)
                    & (gold.finish_chain == mutant.finish_chain)
                    & (gold.finish_step == mutant.finish_step)
                    & (gold.finish_index == mutant.finish_index)
                    & (gold.finish_derivative == mutant.finish_derivative)
                    & (gold.regressor_valid_q == mutant.regressor_valid_q)
                    & (gold.drop_gap_q == mutant.drop_gap_q);

  wire same_data = (gold.tap_up == mutant.tap_up)
                 & (gold.tap_down == mutant.tap_down)
                 & (gold.tap_back == mutant.tap_back)
                 & (gold.tap_nominal == mutant.tap_nominal)
                 & (gold.tap_cube == mutant.tap_cube)
                 & (gold.residue == mutant.residue)
                 & (gold.difference_1 == mutant.difference_1)
                 & (gold.difference_2 == mutant.difference_2)
                 & (gold.difference_3 == mutant.difference_3)
                 & (gold.lane0_value == mutant.lane0_value)
                 & (gold.lane0_first_addend == mutant.lane0_first_addend)
                 & (gold.lane0_second_addend == mutant.lane0_second_addend)
                 & (gold.lane1_first_addend == mutant.lane1_first_addend)
                 & (gold.lane1_second_addend == mutant.lane1_second_addend)
                 & (gold.phi_work == mutant.phi_work)
                 & (gold.phi_held == mutant.phi_held)
                 & (gold.ref_held == mutant.ref_held)
                 & (gold.time_held == mutant.time_held);

  wire same_lane1 = (gold.lane1_value == mutant.lane1_value);

  // Multiplier operands
  // The product is free in both copies (mult_free.v), and equal whenever the
  // operands they took in the cycle before are equal.
  wire same_operands = (gold.u_mult.held_a == mutant.u_mult.held_a)
                     & (gold.u_mult.held_b == mutant.u_mult.held_b);

  always @* begin
    if (same_operands) begin
      assume (gold.u_mult.product == mutant.u_mult.product);
    end
  end

  // Uses of lane1 and of the product
  // The multiplier takes lane1 in odd cycles outside the squares, and its
  // product is kept only for a cube or a chain issue.
  wire lane1_used = gold.issue_lane & ~gold.prep_square & (gold.prep_cube | gold.chain_issue);
  wire product_used = gold.finish_write | gold.finish_cube | gold.phi_write;

  // Common start
  // Both copies start in a reset cycle from the same state. Registers
  // without a reset hold any value, so a start of zeros is one case.
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @* begin
    if (!started) begin
      assume (~rst_sync_n);
      assume (same_control & same_data & same_lane1 & same_operands);
    end
  end

  // Port equivalence
  always @* begin
    assert (gold_outputs == mutant_outputs);
  end

  // Inductive strengthening
  // A bounded run of the port check alone leaves these out.
`ifndef PORTS_ONLY
  always @* begin
    assert (same_control);
    assert (same_data);
    if (lane1_used) begin
      assert (same_lane1);
    end
    if (product_used) begin
      assert (same_operands);
    end
  end
`endif

endmodule
