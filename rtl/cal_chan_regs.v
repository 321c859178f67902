// ---------------------------------------------------------------------------
// cal_chan_regs.v  --  channel configuration, parameters and status
// ---------------------------------------------------------------------------

module cal_chan_regs #(
    parameter CAL_STAGES = 4
) (
    input                            clk,
    input                            rst_sync_n,

    input                            chan_request,
    input                            reg_write,
    input  [7:0]                     reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [31:0]                    reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output [31:0]                    chan_rdata,
    output                           chan_error,

    input  [31:0]                    time_count,

    output                           chan_enable,
    output                           adapt_active,
    output                           adapt_start,
    output [8:0]                     ref_delay,
    output [3:0]                     step_shift,
    output [5:0]                     energy_floor,
    output [24*CAL_STAGES-1:0]       weights,
    output [19:0]                    gain,
    output [19:0]                    offset,
    output [19:0]                    cubic,
    output [17:0]                    skew,

    input                            farrow_busy,
    input                            accum_busy,
    input                            update_busy,
    input                            drop_fill,
    input                            drop_busy,
    input                            drop_gap,
    input                            accept,

    input                            commit,
    input  [24*CAL_STAGES-1:0]       new_weights,
    input  [19:0]                    new_gain,
    input  [19:0]                    new_offset,
    input  [19:0]                    new_cubic,
    input  [17:0]                    new_skew
);

    // -----------------------------------------------------------------------
    // Register map, word offsets
    // -----------------------------------------------------------------------

    localparam [2:0] STAGES            = CAL_STAGES[2:0];
    localparam [5:0] ADDR_CTRL         = 6'h00;
    localparam [5:0] ADDR_STATUS       = 6'h01;
    localparam [5:0] ADDR_CONFIG       = 6'h02;
    localparam [5:0] ADDR_UPDATE_COUNT = 6'h03;
    localparam [5:0] ADDR_UPDATE_TIME  = 6'h04;
    localparam [5:0] ADDR_ACCEPT_COUNT = 6'h05;
    localparam [5:0] ADDR_DROP_FILL    = 6'h06;
    localparam [5:0] ADDR_DROP_BUSY    = 6'h07;
    localparam [5:0] ADDR_DROP_GAP     = 6'h08;
    localparam [5:0] ADDR_WEIGHT       = 6'h10;
    localparam [5:0] ADDR_GAIN         = 6'h18;
    localparam [5:0] ADDR_OFFSET       = 6'h19;
    localparam [5:0] ADDR_CUBIC        = 6'h1A;
    localparam [5:0] ADDR_SKEW         = 6'h1B;

    // -----------------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------------

    reg              enable;
    reg              run;
    reg              active;
    reg              start;
    reg  [8:0]       delay;
    reg  [3:0]       shift;
    reg  [5:0]       floor;
    reg  [19:0]      gain_value;
    reg  [19:0]      offset_value;
    reg  [19:0]      cubic_value;
    reg  [17:0]      skew_value;
    reg  [15:0]      update_count;
    reg  [31:0]      update_time;
    reg  [15:0]      accept_count;
    reg  [15:0]      fill_count;
    reg  [15:0]      busy_count;
    reg  [15:0]      gap_count;
    wire [31:0]      weight_word [0:CAL_STAGES-1];

    wire [5:0]       word       = reg_addr[7:2];
    wire             units_idle = ~farrow_busy & ~accum_busy & ~update_busy;
    wire             stopped    = ~run & units_idle;
    wire             skew_limit = (skew_value == 18'h3_0000) | (skew_value == 18'h0_FFFF);

    // -----------------------------------------------------------------------
    // Access decode
    // -----------------------------------------------------------------------

    reg  [31:0]      read_value;
    reg              mapped;
    reg              read_only;
    reg              stop_only;
    reg              in_range;
    reg  [31:0]      weight_read;
    integer          stage;

    always @(*) begin
        weight_read = weight_word[0];
        for (stage = 1; stage < CAL_STAGES; stage = stage + 1)
            if (word[2:0] == stage[2:0])
                weight_read = weight_word[stage];
    end

    always @(*) begin
        read_value = 32'd0;
        mapped     = 1'b1;
        read_only  = 1'b0;
        stop_only  = 1'b0;
        in_range   = 1'b1;
        case (word)
            ADDR_CTRL: begin
                read_value = {30'd0, run, enable};
            end
            ADDR_STATUS: begin
                read_value = {26'd0, active, update_busy, accum_busy, farrow_busy, skew_limit, stopped};
                read_only  = 1'b1;
            end
            ADDR_CONFIG: begin
                read_value = {10'd0, floor, shift, 3'd0, delay};
                stop_only  = 1'b1;
                in_range   = (reg_wdata[8:0] >= 9'd8) & (reg_wdata[8:0] <= 9'd480)
                           & (reg_wdata[15:12] >= 4'd4) & (reg_wdata[21:16] >= 6'd26);
            end
            ADDR_UPDATE_COUNT: begin
                read_value = {16'd0, update_count};
                read_only  = 1'b1;
            end
            ADDR_UPDATE_TIME: begin
                read_value = update_time;
                read_only  = 1'b1;
            end
            ADDR_ACCEPT_COUNT: begin
                read_value = {16'd0, accept_count};
                read_only  = 1'b1;
            end
            ADDR_DROP_FILL: begin
                read_value = {16'd0, fill_count};
                read_only  = 1'b1;
            end
            ADDR_DROP_BUSY: begin
                read_value = {16'd0, busy_count};
                read_only  = 1'b1;
            end
            ADDR_DROP_GAP: begin
                read_value = {16'd0, gap_count};
                read_only  = 1'b1;
            end
            ADDR_GAIN: begin
                read_value = {{12{gain_value[19]}}, gain_value};
                stop_only  = 1'b1;
            end
            ADDR_OFFSET: begin
                read_value = {{12{offset_value[19]}}, offset_value};
                stop_only  = 1'b1;
            end
            ADDR_CUBIC: begin
                read_value = {{12{cubic_value[19]}}, cubic_value};
                stop_only  = 1'b1;
            end
            ADDR_SKEW: begin
                read_value = {{14{skew_value[17]}}, skew_value};
                stop_only  = 1'b1;
                in_range   = (reg_wdata[17] == reg_wdata[16]);
            end
            default: begin
                read_value = weight_read;
                mapped     = (word[5:3] == ADDR_WEIGHT[5:3]) & (word[2:0] < STAGES);
                stop_only  = 1'b1;
            end
        endcase
    end

    wire error = chan_request & ((reg_addr[1:0] != 2'b00) | ~mapped
               | (reg_write & (read_only | (stop_only & ~stopped) | ~in_range)));
    wire write = chan_request & reg_write & ~error;
    wire read  = chan_request & ~reg_write & ~error;

    assign chan_error = error;
    assign chan_rdata = read ? read_value : 32'd0;

    // -----------------------------------------------------------------------
    // Control and adaptation
    // -----------------------------------------------------------------------
    // Adaptation is armed only with every unit idle, and it stops at the edge
    // that clears run.

    wire run_next  = (write & (word == ADDR_CTRL)) ? reg_wdata[1] : run;
    wire start_now = run & ~active & units_idle;

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            enable <= 1'b1;
            run    <= 1'b0;
            active <= 1'b0;
            start  <= 1'b0;
        end else begin
            if (write & (word == ADDR_CTRL))
                enable <= reg_wdata[0];
            run    <= run_next;
            active <= run_next & (active | start_now);
            start  <= run_next & start_now;
        end
    end

    assign chan_enable  = enable;
    assign adapt_active = active;
    assign adapt_start  = start;

    // -----------------------------------------------------------------------
    // Configuration
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            delay <= 9'd64;
            shift <= 4'd5;
            floor <= 6'd30;
        end else if (write & (word == ADDR_CONFIG)) begin
            delay <= reg_wdata[8:0];
            shift <= reg_wdata[15:12];
            floor <= reg_wdata[21:16];
        end
    end

    assign ref_delay    = delay;
    assign step_shift   = shift;
    assign energy_floor = floor;

    // -----------------------------------------------------------------------
    // Parameters
    // -----------------------------------------------------------------------

    genvar index;
    generate
        for (index = 0; index < CAL_STAGES; index = index + 1) begin : g_weight
            reg [23:0] value;
            always @(posedge clk or negedge rst_sync_n) begin
                if (!rst_sync_n)
                    value <= 24'd1 << (20 - index);
                else if (commit)
                    value <= new_weights[24*index +: 24];
                else if (write & (word == ADDR_WEIGHT + index))
                    value <= reg_wdata[23:0];
            end
            assign weights[24*index +: 24] = value;
            assign weight_word[index]      = {{8{value[23]}}, value};
        end
    endgenerate

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            gain_value   <= 20'h2_0000;
            offset_value <= 20'd0;
            cubic_value  <= 20'd0;
            skew_value   <= 18'd0;
        end else if (commit) begin
            gain_value   <= new_gain;
            offset_value <= new_offset;
            cubic_value  <= new_cubic;
            skew_value   <= new_skew;
        end else if (write) begin
            if (word == ADDR_GAIN)
                gain_value <= reg_wdata[19:0];
            if (word == ADDR_OFFSET)
                offset_value <= reg_wdata[19:0];
            if (word == ADDR_CUBIC)
                cubic_value <= reg_wdata[19:0];
            if (word == ADDR_SKEW)
                skew_value <= reg_wdata[17:0];
        end
    end

    assign gain   = gain_value;
    assign offset = offset_value;
    assign cubic  = cubic_value;
    assign skew   = skew_value;

    // -----------------------------------------------------------------------
    // Commit record
    // -----------------------------------------------------------------------
    // UPDATE_TIME takes the TIME value after the commit edge.

    wire [31:0]      time_next;

    cal_prefix_adder #(
        .WIDTH     (32)
    ) u_time_adder (
        .a         (time_count),
        .b         (32'd0),
        .carry_in  (1'b1),
        .sum       (time_next),
        .carry_out ()
    );

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            update_count <= 16'd0;
            update_time  <= 32'd0;
        end else if (commit) begin
            if (~&update_count)
                update_count <= update_count + 16'd1;
            update_time <= time_next;
        end
    end

    // -----------------------------------------------------------------------
    // Reference counters, saturating
    // -----------------------------------------------------------------------

    always @(posedge clk or negedge rst_sync_n) begin
        if (!rst_sync_n) begin
            accept_count <= 16'd0;
            fill_count   <= 16'd0;
            busy_count   <= 16'd0;
            gap_count    <= 16'd0;
        end else begin
            if (accept & ~&accept_count)
                accept_count <= accept_count + 16'd1;
            if (drop_fill & ~&fill_count)
                fill_count <= fill_count + 16'd1;
            if (drop_busy & ~&busy_count)
                busy_count <= busy_count + 16'd1;
            if (drop_gap & ~&gap_count)
                gap_count <= gap_count + 16'd1;
        end
    end

endmodule
