// ---------------------------------------------------------------------------
// cal_regs.v  --  global registers and address decode
// ---------------------------------------------------------------------------

module cal_regs #(
  parameter CAL_STAGES = 4
) (
  input         clk,
  input         rst_sync_n,
  input         reg_request,
  input         reg_write,
  input  [11:0] reg_addr,
  input  [31:0] reg_wdata,
  output [31:0] reg_rdata,
  output        reg_error,
  output        chan_i_request,
  output        chan_q_request,
  input  [31:0] chan_i_rdata,
  input         chan_i_error,
  input  [31:0] chan_q_rdata,
  input         chan_q_error,
  output [31:0] time_count
);

  localparam [31:0] ID_VALUE        = 32'h4B43_0100 + CAL_STAGES;
  localparam [3:0]  STAGE_COUNT     = CAL_STAGES;
  localparam [3:0]  REGRESSOR_COUNT = CAL_STAGES + 4;
  localparam [31:0] CAPS_VALUE      = {24'h00_0000, REGRESSOR_COUNT, STAGE_COUNT};

  wire        aligned;
  wire        global_page;
  wire        chan_i_page;
  wire        chan_q_page;
  wire        select_id;
  wire        select_time;
  wire        select_scratch;
  wire        select_caps;
  wire        global_error;
  wire [31:0] global_rdata;
  wire        access_error;
  wire [31:0] access_rdata;

  reg  [31:0] scratch;
  reg  [31:0] time_count_q;

  // Address decode
  assign aligned = (reg_addr[1:0] == 2'b00);
  assign global_page = aligned & (reg_addr[11:8] == 4'h0);
  assign chan_i_page = aligned & (reg_addr[11:8] == 4'h1);
  assign chan_q_page = aligned & (reg_addr[11:8] == 4'h2);

  assign select_id = global_page & (reg_addr[7:2] == 6'h00);
  assign select_time = global_page & (reg_addr[7:2] == 6'h01);
  assign select_scratch = global_page & (reg_addr[7:2] == 6'h02);
  assign select_caps = global_page & (reg_addr[7:2] == 6'h03);

  // Channel requests
  assign chan_i_request = reg_request & chan_i_page;
  assign chan_q_request = reg_request & chan_q_page;

  // Global registers
  assign global_error = ~(select_scratch | (~reg_write & (select_id | select_time | select_caps)));

  assign global_rdata = ({32{select_id}} & ID_VALUE)
                      | ({32{select_time}} & time_count_q)
                      | ({32{select_scratch}} & scratch)
                      | ({32{select_caps}} & CAPS_VALUE);

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      scratch <= 32'h0000_0000;
    end else if (reg_request & reg_write & select_scratch) begin
      scratch <= reg_wdata;
    end
  end

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      time_count_q <= 32'h0000_0000;
    end else begin
      time_count_q <= time_count_q + 32'h0000_0001;
    end
  end

  assign time_count = time_count_q;

  // Answer
  assign access_error = chan_i_page ? chan_i_error :
                        chan_q_page ? chan_q_error :
                        global_page ? global_error : 1'b1;

  assign access_rdata = chan_i_page ? chan_i_rdata :
                        chan_q_page ? chan_q_rdata : global_rdata;

  assign reg_error = access_error;
  assign reg_rdata = access_error ? 32'h0000_0000 : access_rdata;

endmodule
