// ---------------------------------------------------------------------------
// cal_farrow.v  --  window read, regressors and Farrow interpolation
// ---------------------------------------------------------------------------

module cal_farrow #(
  parameter CAL_STAGES = 4
) (
  input                           clk,
  input                           rst_sync_n,
  input                           farrow_start,
  input  [8:0]                    farrow_window_base,
  input  [15:0]                   farrow_ref,
  input  [31:0]                   farrow_time,
  input  [17:0]                   farrow_skew,
  output                          farrow_busy,
  output                          window_read,
  output [8:0]                    window_addr,
  input  [31:0]                   window_word,
  output                          drop_gap,
  output                          accept,
  output                          regressor_valid,
  output [18*(CAL_STAGES+4)-1:0]  regressors,
  output [15:0]                   regressor_ref,
  output [31:0]                   regressor_time
);

  localparam BACK_WIDTH = 13 - CAL_STAGES;
  localparam CHAINS     = CAL_STAGES + 3;

  // -------------------------------------------------------------------------
  // Schedule
  // -------------------------------------------------------------------------
  // Cycles count from the farrow_start cycle (0). Words are read in cycles 0
  // to 7, taps first, and arrive two cycles later. The shared multiplier
  // takes one product per cycle: r^2 and r^3 of the four taps in cycles 3 to
  // 10, then a chain of four products for each regressor. A chain issues in
  // every second cycle, because each product is added to its Horner
  // coefficient in the cycle after its issue, so two chains run interleaved
  // on odd and even cycles (the two lanes). Chain c starts in cycle
  // 11 + (c mod 2) + 8 (c / 2).
  //
  //   chain      regressor          products
  //   0 .. S-1   stage decisions    A3 mu, u mu, u mu, u 21845
  //   S          back end           A3 mu, u mu, u mu, u 21845
  //   S+1        cubic              A3 mu, u mu, u mu, u 21845
  //   S+2        skew derivative    A3 3, v mu, v mu, v 21845
  //
  // The derivative chain forms 3 A3 through the multiplier, so that every
  // chain has the same length. A chain's coefficients are loaded in the
  // cycle before its start, and the differences they come from one cycle
  // earlier.

  localparam FIRST_CHAIN = 11;
  localparam LAST_START  = FIRST_CHAIN + ((CHAINS - 1) % 2) + 8 * ((CHAINS - 1) / 2);
  localparam LAST_POST   = LAST_START + 7;
  localparam HANDOFF     = LAST_POST + 1;

  reg  [5:0] count;
  wire       running = farrow_start | farrow_busy;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      count <= 6'd0;
    end else if (running) begin
      if (count == HANDOFF) begin
        count <= 6'd0;
      end else begin
        count <= count + 6'd1;
      end
    end
  end

  assign farrow_busy = (count != 6'd0);

  // Issue, product and coefficient slots
  wire [5:0] chain_offset = count - FIRST_CHAIN;
  wire [3:0] chain_index = {chain_offset[5:3], chain_offset[0]};
  wire [1:0] chain_step = chain_offset[2:1];
  wire       chain_issue = (count >= FIRST_CHAIN) & (chain_index < CHAINS);
  wire       chain_derivative = (chain_index == CHAINS - 1);

  wire [5:0] quantity_offset = count - (FIRST_CHAIN - 2);
  wire [3:0] quantity_index = {quantity_offset[5:3], quantity_offset[0]};
  wire       quantity_load = (count >= FIRST_CHAIN - 2) & (quantity_offset[2:1] == 2'd0)
                           & (quantity_index < CHAINS);

  wire [2:0] prep_step = count[2:0] - 3'd3;
  wire [1:0] prep_tap = {prep_step[2], prep_step[0]};
  wire       prep_issue = (count >= 6'd3) & (count <= 6'd10);
  wire       prep_square = prep_issue & ~prep_step[1];
  wire       prep_cube = prep_issue & prep_step[1];

  wire [2:0] next_prep_step = count[2:0] - 3'd2;
  wire [1:0] next_prep_tap = {next_prep_step[2], next_prep_step[0]};

  // -------------------------------------------------------------------------
  // Window read
  // -------------------------------------------------------------------------

  // Words are read from m - 1 upwards and wrap within the window, so the
  // four taps come first. m - 1 is 2 + (tau >>> 15), from 0 to 3.
  wire [2:0] word_offset = {1'b0, ~farrow_skew[16], farrow_skew[15]} + count[2:0];
  wire [14:0] mu = farrow_skew[14:0];

  assign window_read = running & (count[5:3] == 3'd0);
  assign window_addr = farrow_window_base + {6'd0, word_offset};

  // Word decode
  wire [CAL_STAGES-1:0]  word_up;
  wire [CAL_STAGES-1:0]  word_down;
  wire [11:0]            nominal_plus;
  wire [11:0]            nominal_minus;
  wire [12:0]            word_nominal;
  wire [11-CAL_STAGES:0] back_plus;
  wire [11-CAL_STAGES:0] back_minus;
  wire [BACK_WIDTH-1:0]  word_back;

  genvar stage;

  generate
    for (stage = 1; stage <= 8; stage = stage + 1) begin : decide
      wire up = window_word[21-2*stage];
      wire down = ~window_word[21-2*stage] & ~window_word[20-2*stage];

      assign nominal_plus[12-stage] = up;
      assign nominal_minus[12-stage] = down;

      if (stage <= CAL_STAGES) begin : calibrated
        assign word_up[stage-1] = up;
        assign word_down[stage-1] = down;
      end else begin : back
        assign back_plus[12-stage] = up;
        assign back_minus[12-stage] = down;
      end
    end
  endgenerate

  assign nominal_plus[3:0] = window_word[3:0];
  assign nominal_minus[3:0] = 4'b1000;
  assign back_plus[3:0] = window_word[3:0];
  assign back_minus[3:0] = 4'b1000;

  cal_prefix_adder #(
    .WIDTH (13)
  ) u_nominal_adder (
    .a         ({1'b0, nominal_plus}),
    .b         (~{1'b0, nominal_minus}),
    .carry_in  (1'b1),
    .sum       (word_nominal),
    .carry_out ()
  );

  cal_prefix_adder #(
    .WIDTH (BACK_WIDTH)
  ) u_back_adder (
    .a         ({1'b0, back_plus}),
    .b         (~{1'b0, back_minus}),
    .carry_in  (1'b1),
    .sum       (word_back),
    .carry_out ()
  );

  // Valid bits of all eight words
  reg gap;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      gap <= 1'b0;
    end else if (count == 6'd2) begin
      gap <= ~window_word[20];
    end else if ((count >= 6'd3) & (count <= 6'd9)) begin
      gap <= gap | ~window_word[20];
    end
  end

  // -------------------------------------------------------------------------
  // Taps
  // -------------------------------------------------------------------------

  // Tap j (x_(j-1)) arrives in cycle j + 2. tap_cube holds (r r r) >>> 18.
  reg  [4*CAL_STAGES-1:0] tap_up;
  reg  [4*CAL_STAGES-1:0] tap_down;
  reg  [4*BACK_WIDTH-1:0] tap_back;
  reg  [4*13-1:0]         tap_nominal;
  reg  [4*16-1:0]         tap_cube;
  wire                    tap_load = (count >= 6'd2) & (count <= 6'd5);
  wire [1:0]              tap_index = count[1:0] ^ 2'b10;

  genvar tap;

  generate
    for (tap = 0; tap < 4; tap = tap + 1) begin : tap_write
      localparam [1:0] INDEX = tap;

      always @(posedge clk) begin
        if (tap_load & (tap_index == INDEX)) begin
          tap_up[CAL_STAGES*tap +: CAL_STAGES] <= word_up;
          tap_down[CAL_STAGES*tap +: CAL_STAGES] <= word_down;
          tap_back[BACK_WIDTH*tap +: BACK_WIDTH] <= word_back;
          tap_nominal[13*tap +: 13] <= word_nominal;
        end
      end
    end
  endgenerate

  // First-stage residue r = X - d_1 2^11, loaded the cycle before its
  // product. Because |r| < 2^11, this only flips bit 11 of X when d_1 is not
  // zero. The first two come straight from the decoder.
  reg [12:0] stored_nominal;
  reg        stored_first;

  always @* begin
    case (next_prep_tap)
      2'd0: begin
        stored_nominal = tap_nominal[12:0];
        stored_first = tap_up[0] | tap_down[0];
      end
      2'd1: begin
        stored_nominal = tap_nominal[25:13];
        stored_first = tap_up[CAL_STAGES] | tap_down[CAL_STAGES];
      end
      2'd2: begin
        stored_nominal = tap_nominal[38:26];
        stored_first = tap_up[2*CAL_STAGES] | tap_down[2*CAL_STAGES];
      end
      default: begin
        stored_nominal = tap_nominal[51:39];
        stored_first = tap_up[3*CAL_STAGES] | tap_down[3*CAL_STAGES];
      end
    endcase
  end

  wire [12:0] residue_nominal = (count <= 6'd3) ? word_nominal : stored_nominal;
  wire        residue_first = (count <= 6'd3) ? (word_up[0] | word_down[0]) : stored_first;
  reg  [11:0] residue;

  always @(posedge clk) begin
    residue <= {residue_nominal[11] ^ residue_first, residue_nominal[10:0]};
  end

  // -------------------------------------------------------------------------
  // Window quantities
  // -------------------------------------------------------------------------

  // Quantity q of one tap for chain index, scaled to the full scale of the
  // reference code: d << 15, B << (S+3), (r r r) >>> 18 or X << 2.
  function [17:0] quantity;
    input [3:0]            index;
    input [CAL_STAGES-1:0] up;
    input [CAL_STAGES-1:0] down;
    input [BACK_WIDTH-1:0] back;
    input [12:0]           nominal;
    input [15:0]           cube;
    reg   [CAL_STAGES-1:0] up_selected;
    reg   [CAL_STAGES-1:0] down_selected;
    begin
      up_selected = up >> index;
      down_selected = down >> index;
      if (index < CAL_STAGES) begin
        quantity = {down_selected[0], down_selected[0], up_selected[0] | down_selected[0], 15'd0};
      end else if (index == CAL_STAGES) begin
        quantity = {{2{back[BACK_WIDTH-1]}}, back, {(CAL_STAGES+3){1'b0}}};
      end else if (index == CAL_STAGES + 1) begin
        quantity = {{2{cube[15]}}, cube};
      end else begin
        quantity = {{3{nominal[12]}}, nominal, 2'b00};
      end
    end
  endfunction

  wire [17:0] tap_quantity [0:3];

  genvar column;

  generate
    for (column = 0; column < 4; column = column + 1) begin : tap_value
      assign tap_quantity[column] = quantity(quantity_index,
                                             tap_up[CAL_STAGES*column +: CAL_STAGES],
                                             tap_down[CAL_STAGES*column +: CAL_STAGES],
                                             tap_back[BACK_WIDTH*column +: BACK_WIDTH],
                                             tap_nominal[13*column +: 13],
                                             tap_cube[16*column +: 16]);
    end
  endgenerate

  // First differences e_j = x_j - x_(j-1), one cycle before the coefficients
  wire [17:0] difference [1:3];

  generate
    for (column = 1; column < 4; column = column + 1) begin : first_difference
      cal_prefix_adder #(
        .WIDTH (18)
      ) u_difference_adder (
        .a         (tap_quantity[column]),
        .b         (~tap_quantity[column-1]),
        .carry_in  (1'b1),
        .sum       (difference[column]),
        .carry_out ()
      );
    end
  endgenerate

  reg [17:0] difference_1;
  reg [17:0] difference_2;
  reg [17:0] difference_3;
  reg        coefficient_load;
  reg        coefficient_derivative;

  always @(posedge clk) begin
    difference_1 <= difference[1];
    difference_2 <= difference[2];
    difference_3 <= difference[3];
  end

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      coefficient_load <= 1'b0;
      coefficient_derivative <= 1'b0;
    end else begin
      coefficient_load <= quantity_load;
      coefficient_derivative <= quantity_load & (quantity_index == CHAINS - 1);
    end
  end

  // -------------------------------------------------------------------------
  // Horner coefficients
  // -------------------------------------------------------------------------

  //   A3 = e1 - 2 e2 + e3     A2 = 3 e2 - 3 e1     A1 = 2 e1 + 5 e2 - e3
  // Each is reduced to two rows by 3:2 compressors and added once. Negated
  // rows enter as one's complements, with the missing ones in a free carry
  // bit or the adder's carry input.
  function [19:0] compress_sum;
    input [19:0] first;
    input [19:0] second;
    input [19:0] third;
    begin
      compress_sum = first ^ second ^ third;
    end
  endfunction

  function [19:0] compress_carry;
    input [19:0] first;
    input [19:0] second;
    input [19:0] third;
    input        carry_in;
    reg   [19:0] majority;
    begin
      majority = (first & second) | (first & third) | (second & third);
      compress_carry = {majority[18:0], carry_in};
    end
  endfunction

  wire [19:0] e1 = {{2{difference_1[17]}}, difference_1};
  wire [19:0] e2 = {{2{difference_2[17]}}, difference_2};
  wire [19:0] e3 = {{2{difference_3[17]}}, difference_3};

  wire [19:0] a3_sum = compress_sum(e1, ~(e2 << 1), e3);
  wire [19:0] a3_carry = compress_carry(e1, ~(e2 << 1), e3, 1'b0);

  wire [19:0] a2_sum_1 = compress_sum(e2, e2 << 1, ~e1);
  wire [19:0] a2_carry_1 = compress_carry(e2, e2 << 1, ~e1, 1'b1);
  wire [19:0] a2_sum = compress_sum(a2_sum_1, a2_carry_1, ~(e1 << 1));
  wire [19:0] a2_carry = compress_carry(a2_sum_1, a2_carry_1, ~(e1 << 1), 1'b0);

  wire [19:0] a1_sum_1 = compress_sum(e1 << 1, e2, e2 << 2);
  wire [19:0] a1_carry_1 = compress_carry(e1 << 1, e2, e2 << 2, 1'b0);
  wire [19:0] a1_sum = compress_sum(a1_sum_1, a1_carry_1, ~e3);
  wire [19:0] a1_carry = compress_carry(a1_sum_1, a1_carry_1, ~e3, 1'b0);

  wire [19:0] coefficient_a3;
  wire [19:0] coefficient_a2;
  wire [19:0] coefficient_a1;

  cal_prefix_adder #(
    .WIDTH (20)
  ) u_a3_adder (
    .a         (a3_sum),
    .b         (a3_carry),
    .carry_in  (1'b1),
    .sum       (coefficient_a3),
    .carry_out ()
  );

  cal_prefix_adder #(
    .WIDTH (20)
  ) u_a2_adder (
    .a         (a2_sum),
    .b         (a2_carry),
    .carry_in  (1'b1),
    .sum       (coefficient_a2),
    .carry_out ()
  );

  cal_prefix_adder #(
    .WIDTH (20)
  ) u_a1_adder (
    .a         (a1_sum),
    .b         (a1_carry),
    .carry_in  (1'b1),
    .sum       (coefficient_a1),
    .carry_out ()
  );

  // -------------------------------------------------------------------------
  // Shared multiplier
  // -------------------------------------------------------------------------

  // Lane registers. In every cycle only the lane of the product being
  // finished (the opposite parity to count) is written.
  reg  [22:0] lane0_value;
  reg  [22:0] lane1_value;
  reg  [19:0] lane0_first_addend;
  reg  [19:0] lane1_first_addend;
  reg  [19:0] lane0_second_addend;
  reg  [19:0] lane1_second_addend;
  wire        issue_lane = count[0];
  wire        finish_lane = ~count[0];

  wire [22:0] residue_wide = {{11{residue[11]}}, residue};
  wire [22:0] multiplier_a = prep_square ? residue_wide : (issue_lane ? lane1_value : lane0_value);
  wire [15:0] multiplier_b = prep_issue ? {{4{residue[11]}}, residue} :
                             (chain_step == 2'd0) ? (chain_derivative ? 16'd3 : {1'b0, mu}) :
                             (chain_step == 2'd3) ? 16'd21845 : {1'b0, mu};
  wire [38:0] product;

  cal_mult #(
    .A_WIDTH  (23),
    .B_WIDTH  (16),
    .PIPELINE (1)
  ) u_mult (
    .clk     (clk),
    .enable  (1'b1),
    .a       (multiplier_a),
    .b       (multiplier_b),
    .product (product)
  );

  // Product in flight
  reg       finish_square;
  reg       finish_cube;
  reg [1:0] finish_tap;
  reg       finish_chain;
  reg [1:0] finish_step;
  reg [3:0] finish_index;
  reg       finish_derivative;

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      finish_square <= 1'b0;
      finish_cube <= 1'b0;
      finish_tap <= 2'd0;
      finish_chain <= 1'b0;
      finish_step <= 2'd0;
      finish_index <= 4'd0;
      finish_derivative <= 1'b0;
    end else begin
      finish_square <= prep_square;
      finish_cube <= prep_cube;
      finish_tap <= prep_tap;
      finish_chain <= chain_issue;
      finish_step <= chain_step;
      finish_index <= chain_index;
      finish_derivative <= chain_issue & chain_derivative;
    end
  end

  // -------------------------------------------------------------------------
  // Product finish
  // -------------------------------------------------------------------------

  // Horner step: u = (p >>> 15) + addend. An interpolated chain adds A2, A1
  // and 0 after its first three products, the derivative 2 A2 and A1 after
  // its second and third.
  wire [19:0] first_addend = finish_lane ? lane1_first_addend : lane0_first_addend;
  wire [19:0] second_addend = finish_lane ? lane1_second_addend : lane0_second_addend;
  wire [19:0] addend = finish_derivative ? ((finish_step == 2'd1) ? first_addend :
                                            (finish_step == 2'd2) ? second_addend : 20'd0)
                                         : ((finish_step == 2'd0) ? first_addend :
                                            (finish_step == 2'd1) ? second_addend : 20'd0);
  wire [22:0] horner_value;

  cal_prefix_adder #(
    .WIDTH (23)
  ) u_horner_adder (
    .a         (product[37:15]),
    .b         ({{3{addend[19]}}, addend}),
    .carry_in  (1'b0),
    .sum       (horner_value),
    .carry_out ()
  );

  // Squares and 3 A3 are taken whole.
  wire        finish_whole = finish_square | (finish_derivative & (finish_step == 2'd0));
  wire [22:0] finish_value = finish_whole ? product[22:0] : horner_value;
  wire        finish_write = finish_square | (finish_chain & (finish_step != 2'd3));

  // Last step: phi = x_0 + (p >>> 17), or p >>> 17 for the derivative
  wire [17:0] centre = finish_derivative ? 18'd0 :
                       quantity(finish_index,
                                tap_up[CAL_STAGES +: CAL_STAGES],
                                tap_down[CAL_STAGES +: CAL_STAGES],
                                tap_back[BACK_WIDTH +: BACK_WIDTH],
                                tap_nominal[13 +: 13],
                                tap_cube[16 +: 16]);
  wire [17:0] phi;
  wire        phi_write = finish_chain & (finish_step == 2'd3);
  wire        phi_last = phi_write & finish_derivative;

  cal_prefix_adder #(
    .WIDTH (18)
  ) u_phi_adder (
    .a         (product[34:17]),
    .b         (centre),
    .carry_in  (1'b0),
    .sum       (phi),
    .carry_out ()
  );

  // Lane registers
  wire [22:0] coefficient_value = {{3{coefficient_a3[19]}}, coefficient_a3};
  wire [19:0] coefficient_first = coefficient_derivative ? (coefficient_a2 << 1) : coefficient_a2;

  always @(posedge clk) begin
    if (coefficient_load & ~finish_lane) begin
      lane0_value <= coefficient_value;
      lane0_first_addend <= coefficient_first;
      lane0_second_addend <= coefficient_a1;
    end else if (finish_write & ~finish_lane) begin
      lane0_value <= finish_value;
    end
  end

  always @(posedge clk) begin
    if (coefficient_load & finish_lane) begin
      lane1_value <= coefficient_value;
      lane1_first_addend <= coefficient_first;
      lane1_second_addend <= coefficient_a1;
    end else if (finish_write & finish_lane) begin
      lane1_value <= finish_value;
    end
  end

  // Cubes
  generate
    for (tap = 0; tap < 4; tap = tap + 1) begin : cube_write
      localparam [1:0] INDEX = tap;

      always @(posedge clk) begin
        if (finish_cube & (finish_tap == INDEX)) begin
          tap_cube[16*tap +: 16] <= product[33:18];
        end
      end
    end
  endgenerate

  // -------------------------------------------------------------------------
  // Handoff
  // -------------------------------------------------------------------------

  // Finished regressors shift in by chain order. The derivative finishes
  // last and goes straight to the handoff registers with the others.
  reg [18*(CHAINS-1)-1:0] phi_work;
  reg [18*CHAINS-1:0]     phi_held;
  reg [15:0]              ref_held;
  reg [31:0]              time_held;
  reg                     regressor_valid_q;
  reg                     drop_gap_q;

  always @(posedge clk) begin
    if (phi_write & ~phi_last) begin
      phi_work <= {phi, phi_work[18*(CHAINS-1)-1:18]};
    end
  end

  always @(posedge clk) begin
    if (phi_last & ~gap) begin
      phi_held <= {phi, phi_work};
      ref_held <= farrow_ref;
      time_held <= farrow_time;
    end
  end

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      regressor_valid_q <= 1'b0;
      drop_gap_q <= 1'b0;
    end else begin
      regressor_valid_q <= phi_last & ~gap;
      drop_gap_q <= phi_last & gap;
    end
  end

  // Regressor order: decisions, back end, constant 2^15, cubic, derivative
  assign regressors = {phi_held[18*CHAINS-1:18*(CAL_STAGES+1)], 18'd32768, phi_held[18*(CAL_STAGES+1)-1:0]};
  assign regressor_ref = ref_held;
  assign regressor_time = time_held;
  assign regressor_valid = regressor_valid_q;
  assign accept = regressor_valid_q;
  assign drop_gap = drop_gap_q;

endmodule
