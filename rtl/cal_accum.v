// ---------------------------------------------------------------------------
// cal_accum.v  --  normal-equation accumulation into the bank
// ---------------------------------------------------------------------------

module cal_accum #(
    parameter CAL_STAGES = 4
) (
    input                            clk,
    input                            rst_sync_n,
    input                            adapt_start,

    input                            regressor_valid,
    input  [18*(CAL_STAGES+4)-1:0]   regressors,
    input  [15:0]                    regressor_ref,
    input  [31:0]                    regressor_time,

    output                           accum_busy,
    output                           batch_done,
    output                           batch_bank,
    output [31:0]                    batch_time,

    output                           acc_port0_enable,
    output                           acc_port0_write,
    output [7:0]                     acc_port0_addr,
    output [63:0]                    acc_port0_wdata,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [63:0]                    acc_port0_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output                           acc_port1_enable,
    output [7:0]                     acc_port1_addr,
    input  [63:0]                    acc_port1_rdata,

    input                            update_read_request,
    input  [7:0]                     update_read_addr,
    output                           update_read_grant,
    output                           update_read_valid,
    output [63:0]                    update_read_data
);

    localparam integer N         = CAL_STAGES + 4;
    localparam integer WORDS     = N * (N + 1) / 2 + N;
    localparam [3:0]   LAST      = N[3:0] - 4'd1;
    localparam [5:0]   WORD_LAST = WORDS[5:0] - 6'd1;

    // -----------------------------------------------------------------------
    // Handoff
    // -----------------------------------------------------------------------

    reg  [18*N-1:0]  phi;
    reg  [15:0]      reference;
    reg  [31:0]      last_time;
    reg  [5:0]       batch_count;
    reg              bank;
    reg              ref_bank;
    reg              ref_first;
    reg              ref_last;
    wire [17:0]      phi_word [0:N-1];

    genvar index;
    generate
        for (index = 0; index < N; index = index + 1) begin : g_phi
            assign phi_word[index] = phi[18*index +: 18];
        end
    endgenerate

    always @(posedge clk) begin
        if (regressor_valid) begin
            phi       <= regressors;
            reference <= regressor_ref;
        end
        if (regressor_valid & (batch_count == 6'd63))
            last_time <= regressor_time;
    end

    // The 64th reference swaps the bank for the next handoff at once, while
    // its own words carry the old bank down the pipeline.
    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            batch_count <= 6'd0;
            bank        <= 1'b0;
            ref_bank    <= 1'b0;
            ref_first   <= 1'b0;
            ref_last    <= 1'b0;
        end else if (regressor_valid) begin
            batch_count <= batch_count + 6'd1;
            ref_bank    <= bank;
            ref_first   <= (batch_count == 6'd0);
            ref_last    <= (batch_count == 6'd63);
            if (batch_count == 6'd63)
                bank <= ~bank;
        end else if (adapt_start) begin
            batch_count <= 6'd0;
        end
    end

    // -----------------------------------------------------------------------
    // Word sequencer
    // -----------------------------------------------------------------------
    // Words go in address order: R(i,j) row by row, then p(i).

    reg              issue;
    reg              ref_phase;
    reg  [3:0]       row;
    reg  [3:0]       column;
    reg  [5:0]       word;

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            issue     <= 1'b0;
            ref_phase <= 1'b0;
            row       <= 4'd0;
            column    <= 4'd0;
            word      <= 6'd0;
        end else if (regressor_valid) begin
            issue     <= 1'b1;
            ref_phase <= 1'b0;
            row       <= 4'd0;
            column    <= 4'd0;
            word      <= 6'd0;
        end else if (issue) begin
            word <= word + 6'd1;
            if (word == WORD_LAST)
                issue <= 1'b0;
            if (ref_phase) begin
                row <= row + 4'd1;
            end else if (column == LAST) begin
                if (row == LAST) begin
                    ref_phase <= 1'b1;
                    row       <= 4'd0;
                end else begin
                    row    <= row + 4'd1;
                    column <= row + 4'd1;
                end
            end else begin
                column <= column + 4'd1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Stage 1: operands, accumulator read
    // -----------------------------------------------------------------------

    reg  [17:0]      row_phi;
    reg  [17:0]      column_phi;
    reg  [17:0]      operand_a;
    reg  [17:0]      operand_b;
    reg              valid_1;
    reg              first_1;
    reg              done_1;
    reg  [7:0]       addr_1;
    integer          select;

    always @(*) begin
        row_phi    = phi_word[0];
        column_phi = phi_word[0];
        for (select = 1; select < N; select = select + 1) begin
            if (row == select[3:0])
                row_phi = phi_word[select];
            if (column == select[3:0])
                column_phi = phi_word[select];
        end
    end

    always @(posedge clk) begin
        operand_a <= row_phi;
        operand_b <= ref_phase ? {{2{reference[15]}}, reference} : column_phi;
    end

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            valid_1 <= 1'b0;
            first_1 <= 1'b0;
            done_1  <= 1'b0;
            addr_1  <= 8'd0;
        end else begin
            valid_1 <= issue;
            first_1 <= ref_first;
            done_1  <= issue & ref_last & (word == WORD_LAST);
            addr_1  <= {ref_bank, 1'b0, word};
        end
    end

    // The first reference of a batch writes its products, so it leaves port 1
    // to the update engine.
    wire             accum_read = valid_1 & ~first_1;

    assign update_read_grant = update_read_request & ~accum_read;
    assign acc_port1_enable  = accum_read | update_read_request;
    assign acc_port1_addr    = accum_read ? addr_1 : update_read_addr;

    // -----------------------------------------------------------------------
    // Stage 2: product
    // -----------------------------------------------------------------------

    wire [35:0]      product;
    reg  [35:0]      product_3;
    reg              valid_2;
    reg              first_2;
    reg              done_2;
    reg  [7:0]       addr_2;

    cal_mult #(
        .A_WIDTH  (18),
        .B_WIDTH  (18),
        .PIPELINE (1)
    ) u_mult (
        .clk      (clk),
        .enable   (1'b1),
        .a        (operand_a),
        .b        (operand_b),
        .product  (product)
    );

    always @(posedge clk)
        product_3 <= product;

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            valid_2 <= 1'b0;
            first_2 <= 1'b0;
            done_2  <= 1'b0;
            addr_2  <= 8'd0;
        end else begin
            valid_2 <= valid_1;
            first_2 <= first_1;
            done_2  <= done_1;
            addr_2  <= addr_1;
        end
    end

    // -----------------------------------------------------------------------
    // Stage 3: add to the read data
    // -----------------------------------------------------------------------

    reg              valid_3;
    reg              first_3;
    reg              done_3;
    reg  [7:0]       addr_3;
    wire [63:0]      partial = first_3 ? 64'd0 : acc_port1_rdata;
    wire [63:0]      total;

    cal_prefix_adder #(
        .WIDTH     (64)
    ) u_adder (
        .a         (partial),
        .b         ({{28{product_3[35]}}, product_3}),
        .carry_in  (1'b0),
        .sum       (total),
        .carry_out ()
    );

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            valid_3 <= 1'b0;
            first_3 <= 1'b0;
            done_3  <= 1'b0;
            addr_3  <= 8'd0;
        end else begin
            valid_3 <= valid_2;
            first_3 <= first_2;
            done_3  <= done_2;
            addr_3  <= addr_2;
        end
    end

    // -----------------------------------------------------------------------
    // Stage 4: write-back
    // -----------------------------------------------------------------------

    reg              valid_4;
    reg              done_4;
    reg  [7:0]       addr_4;
    reg  [63:0]      wdata_4;
    reg              batch_end;

    always @(posedge clk)
        wdata_4 <= total;

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            valid_4   <= 1'b0;
            done_4    <= 1'b0;
            addr_4    <= 8'd0;
            batch_end <= 1'b0;
        end else begin
            valid_4   <= valid_3;
            done_4    <= done_3;
            addr_4    <= addr_3;
            batch_end <= done_4;
        end
    end

    assign acc_port0_enable = valid_4;
    assign acc_port0_write  = valid_4;
    assign acc_port0_addr   = addr_4;
    assign acc_port0_wdata  = wdata_4;

    // -----------------------------------------------------------------------
    // Batch and update reads
    // -----------------------------------------------------------------------

    reg              grant_1;
    reg              grant_2;

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            grant_1 <= 1'b0;
            grant_2 <= 1'b0;
        end else begin
            grant_1 <= update_read_grant;
            grant_2 <= grant_1;
        end
    end

    assign update_read_valid = grant_2;
    assign update_read_data  = acc_port1_rdata;

    assign batch_done = batch_end;
    assign batch_bank = ~bank;
    assign batch_time = last_time;

    // The handoff and adapt_start cycles count as busy because the unit needs
    // the clock edge that ends them, and so that adaptation cannot start while
    // a reference of the old run is being latched.
    assign accum_busy = regressor_valid | adapt_start | issue | valid_1 | valid_2
                      | valid_3 | valid_4 | batch_end;

endmodule
