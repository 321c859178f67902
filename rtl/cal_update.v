// ---------------------------------------------------------------------------
// cal_update.v  --  normalized gradient step and parameter commit
// ---------------------------------------------------------------------------

module cal_update #(
    parameter CAL_STAGES = 4
) (
    input                            clk,
    input                            rst_sync_n,
    input                            adapt_active,

    input                            batch_done,
    input                            batch_bank,
    input  [31:0]                    batch_time,

    input  [31:0]                    time_count,
    input  [3:0]                     step_shift,
    input  [5:0]                     energy_floor,
    input  [24*CAL_STAGES-1:0]       weights,
    input  [19:0]                    gain,
    input  [19:0]                    offset,
    input  [19:0]                    cubic,
    input  [17:0]                    skew,

    output                           update_busy,
    output                           update_read_request,
    output [7:0]                     update_read_addr,
    input                            update_read_grant,
    input                            update_read_valid,
    input  [63:0]                    update_read_data,

    output                           commit,
    output [24*CAL_STAGES-1:0]       new_weights,
    output [19:0]                    new_gain,
    output [19:0]                    new_offset,
    output [19:0]                    new_cubic,
    output [17:0]                    new_skew
);

    localparam integer N          = CAL_STAGES + 4;
    localparam integer CROSS      = N * (N + 1) / 2;
    localparam [3:0]   GAIN       = CAL_STAGES[3:0];
    localparam [3:0]   OFFSET     = GAIN + 4'd1;
    localparam [3:0]   CUBIC      = GAIN + 4'd2;
    localparam [3:0]   LAST       = GAIN + 4'd3;
    localparam [5:0]   CROSS_BASE = CROSS[5:0];

    // The gain's scale is 17 + CAL_STAGES, because its regressor is B
    // shifted left by CAL_STAGES + 3.
    localparam integer GAIN_SHIFT = CAL_STAGES + 9;
    localparam [6:0]   GAIN_BASE  = GAIN_SHIFT + 16;

    // -----------------------------------------------------------------------
    // Parameters in step order
    // -----------------------------------------------------------------------

    wire [23:0]      parameter_word [0:N-1];

    genvar index;
    generate
        for (index = 0; index < CAL_STAGES; index = index + 1) begin : g_weight_word
            assign parameter_word[index] = weights[24*index +: 24];
        end
    endgenerate

    assign parameter_word[N-4] = {{4{gain[19]}}, gain};
    assign parameter_word[N-3] = {{4{offset[19]}}, offset};
    assign parameter_word[N-2] = {{4{cubic[19]}}, cubic};
    assign parameter_word[N-1] = {{6{skew[17]}}, skew};

    // -----------------------------------------------------------------------
    // Control
    // -----------------------------------------------------------------------

    reg              busy;
    reg              issuing;
    reg              bank;
    reg  [31:0]      commit_time;
    wire [31:0]      commit_sum;
    wire             drained;

    cal_prefix_adder #(
        .WIDTH     (32)
    ) u_commit_adder (
        .a         (batch_time),
        .b         (32'd999),
        .carry_in  (1'b0),
        .sum       (commit_sum),
        .carry_out ()
    );

    always @(posedge clk)
        if (batch_done)
            commit_time <= commit_sum;

    assign commit      = busy & adapt_active & (time_count == commit_time);
    assign update_busy = busy;

    // A discarded step waits for its reads and pipeline flags to drain, so
    // that every register is idle when the clock gate closes.
    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n)
            busy <= 1'b0;
        else if (batch_done)
            busy <= 1'b1;
        else if (commit | (~adapt_active & drained))
            busy <= 1'b0;
    end

    // -----------------------------------------------------------------------
    // Read sequencer
    // -----------------------------------------------------------------------
    // Each parameter reads p(i), then R(i,j) for j = 0..N-2. The skew row
    // also reads R(N-1,N-1) for its energy only.

    reg              cross_read;
    reg  [3:0]       row;
    reg  [3:0]       column;
    reg  [5:0]       addr;

    wire             granted     = update_read_request & update_read_grant;
    wire             row_end     = (row == LAST) ? (column == LAST) : (column == LAST - 1);
    wire [5:0]       column_step = (column < row) ? {2'b00, LAST - column} : 6'd1;

    assign update_read_request = busy & issuing & adapt_active;
    assign update_read_addr    = {bank, 1'b0, addr};

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            issuing    <= 1'b0;
            bank       <= 1'b0;
            cross_read <= 1'b0;
            row        <= 4'd0;
            column     <= 4'd0;
            addr       <= 6'd0;
        end else if (batch_done) begin
            issuing    <= 1'b1;
            bank       <= batch_bank;
            cross_read <= 1'b1;
            row        <= 4'd0;
            column     <= 4'd0;
            addr       <= CROSS_BASE;
        end else if (granted) begin
            if (cross_read) begin
                cross_read <= 1'b0;
                column     <= 4'd0;
                addr       <= {2'b00, row};
            end else if (row_end) begin
                if (row == LAST)
                    issuing <= 1'b0;
                cross_read <= 1'b1;
                row        <= row + 4'd1;
                addr       <= CROSS_BASE + {2'b00, row} + 6'd1;
            end else begin
                column <= column + 4'd1;
                addr   <= addr + column_step;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Read tags and multiplicand
    // -----------------------------------------------------------------------
    // p(i) passes through the multiplier with 2^21, which the >>> 13 of the
    // first columns turns into the << 8 of the gradient. Its p >>> 16 fits
    // the 23-bit operand like R >>> 16, because batch sums stay below 2^38.

    reg              pending;
    reg              cross_1;
    reg  [3:0]       row_1;
    reg  [3:0]       column_1;
    reg              cross_2;
    reg  [3:0]       row_2;
    reg  [3:0]       column_2;
    reg  [23:0]      multiplicand;
    reg  [23:0]      column_parameter;
    integer          column_select;

    always @(*) begin
        column_parameter = parameter_word[0];
        for (column_select = 1; column_select < N; column_select = column_select + 1)
            if (column_1 == column_select[3:0])
                column_parameter = parameter_word[column_select];
    end

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n)
            pending <= 1'b0;
        else
            pending <= granted;
    end

    always @(posedge clk) begin
        cross_1      <= cross_read;
        row_1        <= row;
        column_1     <= column;
        cross_2      <= cross_1;
        row_2        <= row_1;
        column_2     <= column_1;
        multiplicand <= cross_1 ? 24'h20_0000 : column_parameter;
    end

    // -----------------------------------------------------------------------
    // Read data: product and energy
    // -----------------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    wire [46:0]      product;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [5:0]       lead_position;
    wire             lead_zero;
    wire [6:0]       shift_base = (row_2 == LAST)  ? 7'd22
                                : (row_2 == CUBIC) ? 7'd30
                                : (row_2 == GAIN)  ? GAIN_BASE
                                :                    7'd29;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [6:0]       shift_sum  = {1'b0, lead_position} + {3'b000, step_shift} - shift_base;
    /* verilator lint_on UNUSEDSIGNAL */
    wire             energy     = update_read_valid & ~cross_2 & (column_2 == row_2);
    reg  [5:0]       step_right;
    reg              step_taken;

    cal_mult #(
        .A_WIDTH  (23),
        .B_WIDTH  (24),
        .PIPELINE (1)
    ) u_mult (
        .clk      (clk),
        .enable   (1'b1),
        .a        (update_read_data[38:16]),
        .b        (multiplicand),
        .product  (product)
    );

    cal_lead_one #(
        .WIDTH    (64),
        .POS_BITS (6)
    ) u_lead_one (
        .value    (update_read_data),
        .position (lead_position),
        .zero     (lead_zero)
    );

    always @(posedge clk) begin
        if (energy) begin
            step_right <= shift_sum[5:0];
            step_taken <= ~lead_zero & (lead_position >= energy_floor);
        end
    end

    // -----------------------------------------------------------------------
    // Term
    // -----------------------------------------------------------------------

    reg              product_valid;
    reg              product_cross;
    reg              product_cubic;
    reg              product_gain;
    reg              last_3;
    reg  [3:0]       row_3;
    reg  [47:0]      term;
    reg              term_carry;
    reg              term_clear;
    wire [47:0]      scaled = product_cubic ? {{15{product[46]}}, product[46:14]}
                            : product_gain  ? {{(GAIN_SHIFT + 1){product[46]}}, product[46:GAIN_SHIFT]}
                                            : {{14{product[46]}}, product[46:13]};

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            product_valid <= 1'b0;
            last_3        <= 1'b0;
            term_carry    <= 1'b0;
            term_clear    <= 1'b0;
        end else begin
            product_valid <= update_read_valid & (cross_2 | (column_2 != LAST));
            last_3        <= update_read_valid & ~cross_2
                           & ((row_2 == LAST) ? (column_2 == LAST) : (column_2 == LAST - 1));
            term_carry    <= product_valid & ~product_cross;
            term_clear    <= product_valid & product_cross;
        end
    end

    always @(posedge clk) begin
        product_cross <= cross_2;
        product_cubic <= ~cross_2 & (column_2 == CUBIC);
        product_gain  <= ~cross_2 & (column_2 == GAIN);
        row_3         <= row_2;
        term          <= product_valid ? (product_cross ? scaled : ~scaled) : 48'd0;
    end

    // -----------------------------------------------------------------------
    // Gradient accumulator
    // -----------------------------------------------------------------------
    // Only the clear gate sits in the loop, and an idle cycle adds zero.

    reg  [47:0]      gradient;
    wire [47:0]      gradient_sum;
    reg              last_4;
    reg              last_5;
    reg  [3:0]       row_4;
    reg  [3:0]       row_5;

    cal_prefix_adder #(
        .WIDTH     (48)
    ) u_gradient_adder (
        .a         (gradient & {48{~term_clear}}),
        .b         (term),
        .carry_in  (term_carry),
        .sum       (gradient_sum),
        .carry_out ()
    );

    always @(posedge clk) begin
        gradient <= gradient_sum;
        row_4    <= row_3;
        row_5    <= row_4;
    end

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            last_4 <= 1'b0;
            last_5 <= 1'b0;
        end else begin
            last_4 <= last_3;
            last_5 <= last_4;
        end
    end

    // -----------------------------------------------------------------------
    // Normalized step
    // -----------------------------------------------------------------------
    // The step is saturated to 26 bits, which still clamps every parameter
    // exactly, so the parameter adder is 27 bits wide.

    wire signed [47:0] gradient_signed = gradient;
    wire signed [47:0] step_full       = gradient_signed >>> step_right;
    wire               step_fits       = (step_full[47:25] == {23{step_full[25]}});
    wire        [25:0] step_limited    = step_fits ? step_full[25:0]
                                                   : {step_full[47], {25{~step_full[47]}}};
    reg         [25:0] step;
    reg         [23:0] current;
    reg                final_valid;
    reg         [3:0]  final_row;
    reg         [23:0] row_parameter;
    integer            row_select;

    always @(*) begin
        row_parameter = parameter_word[0];
        for (row_select = 1; row_select < N; row_select = row_select + 1)
            if (row_5 == row_select[3:0])
                row_parameter = parameter_word[row_select];
    end

    always @(posedge clk) begin
        if (last_5) begin
            step      <= step_taken ? step_limited : 26'd0;
            current   <= row_parameter;
            final_row <= row_5;
        end
    end

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n)
            final_valid <= 1'b0;
        else
            final_valid <= last_5;
    end

    assign drained = ~pending & ~update_read_valid & ~product_valid & ~last_3
                   & ~last_4 & ~last_5 & ~final_valid;

    // -----------------------------------------------------------------------
    // New parameter set
    // -----------------------------------------------------------------------

    wire [26:0]      stepped;
    wire [23:0]      clamp_weight;
    wire [19:0]      clamp_short;
    wire [17:0]      clamp_skew;
    reg  [19:0]      gain_next;
    reg  [19:0]      offset_next;
    reg  [19:0]      cubic_next;
    reg  [17:0]      skew_next;

    cal_prefix_adder #(
        .WIDTH     (27)
    ) u_step_adder (
        .a         ({{3{current[23]}}, current}),
        .b         ({step[25], step}),
        .carry_in  (1'b0),
        .sum       (stepped),
        .carry_out ()
    );

    assign clamp_weight = (stepped[26:23] == {4{stepped[23]}}) ? stepped[23:0]
                        : {stepped[26], {23{~stepped[26]}}};
    assign clamp_short  = (stepped[26:19] == {8{stepped[19]}}) ? stepped[19:0]
                        : {stepped[26], {19{~stepped[26]}}};
    assign clamp_skew   = (stepped[26:16] == {11{stepped[16]}}) ? {stepped[16], stepped[16:0]}
                        : {stepped[26], stepped[26], {16{~stepped[26]}}};

    generate
        for (index = 0; index < CAL_STAGES; index = index + 1) begin : g_new_weight
            localparam [3:0] ROW = index;
            reg        [23:0] value;
            always @(posedge clk)
                if (final_valid & (final_row == ROW))
                    value <= clamp_weight;
            assign new_weights[24*index +: 24] = value;
        end
    endgenerate

    always @(posedge clk) begin
        if (final_valid & (final_row == GAIN))
            gain_next <= clamp_short;
        if (final_valid & (final_row == OFFSET))
            offset_next <= clamp_short;
        if (final_valid & (final_row == CUBIC))
            cubic_next <= clamp_short;
        if (final_valid & (final_row == LAST))
            skew_next <= clamp_skew;
    end

    assign new_gain   = gain_next;
    assign new_offset = offset_next;
    assign new_cubic  = cubic_next;
    assign new_skew   = skew_next;

endmodule
