// ---------------------------------------------------------------------------
// cal_correct.v  --  ten-cycle correction pipeline
// ---------------------------------------------------------------------------

module cal_correct #(
  parameter CAL_STAGES = 4
) (
  input                       clk,
  input                       rst_sync_n,
  input                       chan_enable,
  input                       adc_valid,
  input  [19:0]               adc_code,
  input  [24*CAL_STAGES-1:0]  weights,
  input  [19:0]               gain,
  input  [19:0]               offset,
  input  [19:0]               cubic,
  output                      sample_write,
  output                      sample_valid,
  output [19:0]               sample_code,
  output                      out_valid,
  output [13:0]               out_data,
  output                      flush_active
);

  localparam BACK_WIDTH = 13 - CAL_STAGES;
  localparam GB_WIDTH   = BACK_WIDTH + 12;
  localparam SUM_WIDTH  = (CAL_STAGES < 4) ? 26 : 27;

  genvar stage;

  // -------------------------------------------------------------------------
  // Stage 0, west input registers
  // -------------------------------------------------------------------------

  // The port flops take the pins alone. A sample counts only if the
  // channel was enabled in the cycle before its edge, so valid is forced low
  // from the first edge after the enable is cleared.
  reg        in_valid;
  reg [19:0] in_code;
  reg        in_enable;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      in_valid <= 1'b0;
      in_enable <= 1'b0;
    end else begin
      in_valid <= adc_valid;
      in_enable <= chan_enable;
    end
  end

  always @(posedge clk) begin
    in_code <= adc_code;
  end

  wire sample_taken = in_valid & in_enable;

  assign sample_write = in_enable;
  assign sample_valid = sample_taken;
  assign sample_code = in_code;

  // Flush
  // The count reloads while the channel is enabled and runs down after it
  // is cleared, so the gate stays open until every stage holds an invalid
  // sample.
  reg [3:0] flush_count;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      flush_count <= 4'd0;
    end else if (chan_enable) begin
      flush_count <= 4'd12;
    end else if (flush_count != 4'd0) begin
      flush_count <= flush_count - 4'd1;
    end
  end

  assign flush_active = (flush_count != 4'd0);

  // -------------------------------------------------------------------------
  // Stage 1, decode and parameter read
  // -------------------------------------------------------------------------

  // Stage decisions, up for +1 and down for -1
  wire [7:0] decision_up;
  wire [7:0] decision_down;

  generate
    for (stage = 1; stage <= 8; stage = stage + 1) begin : decide
      assign decision_up[stage-1] = in_code[21-2*stage];
      assign decision_down[stage-1] = ~in_code[21-2*stage] & ~in_code[20-2*stage];
    end
  endgenerate

  // Residue and back end
  // Both are a positive field minus a negative field, each with one bit per
  // stage, so one subtraction forms each of them.
  wire [10:0]            residue_plus;
  wire [10:0]            residue_minus;
  wire [11:0]            residue;
  wire [11-CAL_STAGES:0] back_plus;
  wire [11-CAL_STAGES:0] back_minus;
  wire [BACK_WIDTH-1:0]  back_end;

  generate
    for (stage = 2; stage <= 8; stage = stage + 1) begin : residue_field
      assign residue_plus[12-stage] = decision_up[stage-1];
      assign residue_minus[12-stage] = decision_down[stage-1];
    end
    for (stage = CAL_STAGES + 1; stage <= 8; stage = stage + 1) begin : back_field
      assign back_plus[12-stage] = decision_up[stage-1];
      assign back_minus[12-stage] = decision_down[stage-1];
    end
  endgenerate

  assign residue_plus[3:0] = in_code[3:0];
  assign residue_minus[3:0] = 4'b1000;
  assign back_plus[3:0] = in_code[3:0];
  assign back_minus[3:0] = 4'b1000;

  cal_prefix_adder #(
    .WIDTH (12)
  ) u_residue_adder (
    .a         ({1'b0, residue_plus}),
    .b         (~{1'b0, residue_minus}),
    .carry_in  (1'b1),
    .sum       (residue),
    .carry_out ()
  );

  cal_prefix_adder #(
    .WIDTH (BACK_WIDTH)
  ) u_back_adder (
    .a         ({1'b0, back_plus}),
    .b         (~{1'b0, back_minus}),
    .carry_in  (1'b1),
    .sum       (back_end),
    .carry_out ()
  );

  // Weight selection
  // A weight of a stage at -1 enters as its one's complement, and the
  // missing 1 is added in the carry-save chain of stage 2.
  wire [24*CAL_STAGES-1:0] selected_terms;

  generate
    for (stage = 1; stage <= CAL_STAGES; stage = stage + 1) begin : select
      wire [23:0] weight = weights[24*stage-1:24*(stage-1)];

      assign selected_terms[24*stage-1:24*(stage-1)] = decision_up[stage-1] ? weight :
                                                       decision_down[stage-1] ? ~weight : 24'd0;
    end
  endgenerate

  reg                      stage1_valid;
  reg [24*CAL_STAGES-1:0]  stage1_terms;
  reg [CAL_STAGES-1:0]     stage1_negate;
  reg [19:0]               stage1_offset;
  reg [19:0]               stage1_gain;
  reg [19:0]               stage1_cubic;
  reg [BACK_WIDTH-1:0]     stage1_back;
  reg [11:0]               stage1_residue;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= sample_taken;
    end
  end

  always @(posedge clk) begin
    stage1_terms <= selected_terms;
    stage1_negate <= decision_down[CAL_STAGES-1:0];
    stage1_offset <= offset;
    stage1_gain <= gain;
    stage1_cubic <= cubic;
    stage1_back <= back_end;
    stage1_residue <= residue;
  end

  // -------------------------------------------------------------------------
  // Stage 2, linear terms in carry-save form, products (first half)
  // -------------------------------------------------------------------------

  // Linear chain
  // The rounding constant 128 enters as the first carry row.
  wire [SUM_WIDTH-1:0] chain_sum [0:CAL_STAGES];
  wire [SUM_WIDTH-1:0] chain_carry [0:CAL_STAGES];

  assign chain_sum[0] = {{(SUM_WIDTH-20){stage1_offset[19]}}, stage1_offset};
  assign chain_carry[0] = {{(SUM_WIDTH-8){1'b0}}, 8'd128};

  generate
    for (stage = 1; stage <= CAL_STAGES; stage = stage + 1) begin : linear_chain
      wire [23:0]          weight_term = stage1_terms[24*stage-1:24*(stage-1)];
      wire [SUM_WIDTH-1:0] term = {{(SUM_WIDTH-24){weight_term[23]}}, weight_term};
      wire [SUM_WIDTH-1:0] majority = (chain_sum[stage-1] & chain_carry[stage-1])
                                    | (chain_sum[stage-1] & term)
                                    | (chain_carry[stage-1] & term);

      assign chain_sum[stage] = chain_sum[stage-1] ^ chain_carry[stage-1] ^ term;
      assign chain_carry[stage] = {majority[SUM_WIDTH-2:0], stage1_negate[stage-1]};
    end
  endgenerate

  // Products
  wire [19+BACK_WIDTH:0] gain_product;
  wire [23:0]            square_product;
  wire [31:0]            cubic_product;

  cal_mult #(
    .A_WIDTH  (20),
    .B_WIDTH  (BACK_WIDTH),
    .PIPELINE (1)
  ) u_gain_mult (
    .clk     (clk),
    .enable  (1'b1),
    .a       (stage1_gain),
    .b       (stage1_back),
    .product (gain_product)
  );

  cal_mult #(
    .A_WIDTH  (12),
    .B_WIDTH  (12),
    .PIPELINE (1)
  ) u_square_mult (
    .clk     (clk),
    .enable  (1'b1),
    .a       (stage1_residue),
    .b       (stage1_residue),
    .product (square_product)
  );

  cal_mult #(
    .A_WIDTH  (20),
    .B_WIDTH  (12),
    .PIPELINE (1)
  ) u_cubic_mult (
    .clk     (clk),
    .enable  (1'b1),
    .a       (stage1_cubic),
    .b       (stage1_residue),
    .product (cubic_product)
  );

  reg                 stage2_valid;
  reg [SUM_WIDTH-1:0] stage2_sum;
  reg [SUM_WIDTH-1:0] stage2_carry;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always @(posedge clk) begin
    stage2_sum <= chain_sum[CAL_STAGES];
    stage2_carry <= chain_carry[CAL_STAGES];
  end

  // -------------------------------------------------------------------------
  // Stage 3, linear sum, products (second half)
  // -------------------------------------------------------------------------

  wire [SUM_WIDTH-1:0] linear;

  cal_prefix_adder #(
    .WIDTH (SUM_WIDTH)
  ) u_linear_adder (
    .a         (stage2_sum),
    .b         (stage2_carry),
    .carry_in  (1'b0),
    .sum       (linear),
    .carry_out ()
  );

  // The shifted products keep only the bits that their ranges can reach:
  // c3 r >>> 11 fits in 20 bits and r^2 in 23.
  reg                 stage3_valid;
  reg [SUM_WIDTH-1:0] stage3_linear;
  reg [GB_WIDTH-1:0]  stage3_gain_back;
  reg [22:0]          stage3_square;
  reg [19:0]          stage3_cubic_residue;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always @(posedge clk) begin
    stage3_linear <= linear;
    stage3_gain_back <= gain_product[19+BACK_WIDTH:8];
    stage3_square <= square_product[22:0];
    stage3_cubic_residue <= cubic_product[30:11];
  end

  // -------------------------------------------------------------------------
  // Stage 4, gain term added, cubic product (first half)
  // -------------------------------------------------------------------------

  wire [SUM_WIDTH-1:0] linear_gain;
  wire [42:0]          cube_product;

  cal_prefix_adder #(
    .WIDTH (SUM_WIDTH)
  ) u_gain_adder (
    .a         (stage3_linear),
    .b         ({{(SUM_WIDTH-GB_WIDTH){stage3_gain_back[GB_WIDTH-1]}}, stage3_gain_back}),
    .carry_in  (1'b0),
    .sum       (linear_gain),
    .carry_out ()
  );

  cal_mult #(
    .A_WIDTH  (23),
    .B_WIDTH  (20),
    .PIPELINE (1)
  ) u_cube_mult (
    .clk     (clk),
    .enable  (1'b1),
    .a       (stage3_square),
    .b       (stage3_cubic_residue),
    .product (cube_product)
  );

  reg                 stage4_valid;
  reg [SUM_WIDTH-1:0] stage4_partial;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always @(posedge clk) begin
    stage4_partial <= linear_gain;
  end

  // -------------------------------------------------------------------------
  // Stage 5, cubic product (second half)
  // -------------------------------------------------------------------------

  reg                 stage5_valid;
  reg [SUM_WIDTH-1:0] stage5_partial;
  reg [18:0]          stage5_cube;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always @(posedge clk) begin
    stage5_partial <= stage4_partial;
    stage5_cube <= cube_product[41:23];
  end

  // -------------------------------------------------------------------------
  // Stage 6, final sum
  // -------------------------------------------------------------------------

  wire [SUM_WIDTH-1:0] total;

  cal_prefix_adder #(
    .WIDTH (SUM_WIDTH)
  ) u_total_adder (
    .a         (stage5_partial),
    .b         ({{(SUM_WIDTH-19){stage5_cube[18]}}, stage5_cube}),
    .carry_in  (1'b0),
    .sum       (total),
    .carry_out ()
  );

  reg                 stage6_valid;
  reg [SUM_WIDTH-1:0] stage6_total;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always @(posedge clk) begin
    stage6_total <= total;
  end

  // -------------------------------------------------------------------------
  // Stage 7, rounding and saturation
  // -------------------------------------------------------------------------

  // The rounding constant is already in the sum, so rounding is the shift.
  wire        total_sign = stage6_total[SUM_WIDTH-1];
  wire        in_range = (stage6_total[SUM_WIDTH-1:21] == {(SUM_WIDTH-21){total_sign}});
  wire [13:0] saturated = in_range ? stage6_total[21:8] : {total_sign, {13{~total_sign}}};

  reg        stage7_valid;
  reg [13:0] stage7_data;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stage7_valid <= 1'b0;
    end else begin
      stage7_valid <= stage6_valid;
    end
  end

  always @(posedge clk) begin
    stage7_data <= saturated;
  end

  // -------------------------------------------------------------------------
  // Stages 8 and 9, delay
  // -------------------------------------------------------------------------

  reg        stage8_valid;
  reg [13:0] stage8_data;
  reg        stage9_valid;
  reg [13:0] stage9_data;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      stage8_valid <= 1'b0;
      stage9_valid <= 1'b0;
    end else begin
      stage8_valid <= stage7_valid;
      stage9_valid <= stage8_valid;
    end
  end

  always @(posedge clk) begin
    stage8_data <= stage7_data;
    stage9_data <= stage8_data;
  end

  // -------------------------------------------------------------------------
  // Stage 10, east output registers
  // -------------------------------------------------------------------------

  // No asynchronous reset here: the outputs clear at an edge while the
  // synchronized reset is low, so they change only at clock edges.
  wire       out_load = rst_sync_n & stage9_valid;
  reg        out_valid_q;
  reg [13:0] out_data_q;

  always @(posedge clk) begin
    out_valid_q <= out_load;
    out_data_q <= stage9_data & {14{out_load}};
  end

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;

endmodule
