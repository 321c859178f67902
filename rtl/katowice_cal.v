// ---------------------------------------------------------------------------
// katowice_cal.v  --  dual-channel ADC background calibrator
// ---------------------------------------------------------------------------

module katowice_cal #(
  parameter CAL_STAGES = 4
) (
  input         clk,
  input         rst_n,
  input         adc_i_valid,
  input  [19:0] adc_i_code,
  input         ref_i_valid,
  input  [15:0] ref_i_code,
  input         adc_q_valid,
  input  [19:0] adc_q_code,
  input         ref_q_valid,
  input  [15:0] ref_q_code,
  output        out_i_valid,
  output [13:0] out_i_data,
  output        out_q_valid,
  output [13:0] out_q_data,
  input         pclk,
  input         presetn,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  input         test_mode,
  input         scan_en,
  input  [8:0]  scan_in,
  output [8:0]  scan_out
);

  wire        free_clk;
  wire        rst_sync_n;
  wire        prst_n;
  wire        reg_request;
  wire        reg_write;
  wire [11:0] reg_addr;
  wire [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire        reg_error;
  wire        chan_i_request;
  wire        chan_q_request;
  wire [31:0] chan_i_rdata;
  wire        chan_i_error;
  wire [31:0] chan_q_rdata;
  wire        chan_q_error;
  wire [31:0] time_count;

  // -------------------------------------------------------------------------
  // Clock and resets
  // -------------------------------------------------------------------------

  // The free-running group has a gate of its own, held open, so that its
  // insertion delay matches the gated groups.
  cal_clock_gate u_gate_free (
    .clk         (clk),
    .enable      (1'b1),
    .test_enable (scan_en),
    .gated_clk   (free_clk)
  );

  cal_reset_sync u_reset_clk (
    .clk       (free_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sync_n)
  );

  cal_reset_sync u_reset_pclk (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (prst_n)
  );

  // -------------------------------------------------------------------------
  // APB bridge and global registers
  // -------------------------------------------------------------------------

  cal_apb_bridge u_bridge (
    .pclk        (pclk),
    .prst_n      (prst_n),
    .test_mode   (test_mode),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (free_clk),
    .rst_sync_n  (rst_sync_n),
    .reg_request (reg_request),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  cal_regs #(
    .CAL_STAGES (CAL_STAGES)
  ) u_regs (
    .clk            (free_clk),
    .rst_sync_n     (rst_sync_n),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .chan_i_request (chan_i_request),
    .chan_q_request (chan_q_request),
    .chan_i_rdata   (chan_i_rdata),
    .chan_i_error   (chan_i_error),
    .chan_q_rdata   (chan_q_rdata),
    .chan_q_error   (chan_q_error),
    .time_count     (time_count)
  );

  // -------------------------------------------------------------------------
  // Channels
  // -------------------------------------------------------------------------

  cal_channel #(
    .CAL_STAGES (CAL_STAGES)
  ) u_chan_i (
    .clk          (clk),
    .free_clk     (free_clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .adc_valid    (adc_i_valid),
    .adc_code     (adc_i_code),
    .ref_valid    (ref_i_valid),
    .ref_code     (ref_i_code),
    .out_valid    (out_i_valid),
    .out_data     (out_i_data),
    .chan_request (chan_i_request),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr[7:0]),
    .reg_wdata    (reg_wdata),
    .chan_rdata   (chan_i_rdata),
    .chan_error   (chan_i_error),
    .time_count   (time_count)
  );

  cal_channel #(
    .CAL_STAGES (CAL_STAGES)
  ) u_chan_q (
    .clk          (clk),
    .free_clk     (free_clk),
    .rst_sync_n   (rst_sync_n),
    .scan_en      (scan_en),
    .adc_valid    (adc_q_valid),
    .adc_code     (adc_q_code),
    .ref_valid    (ref_q_valid),
    .ref_code     (ref_q_code),
    .out_valid    (out_q_valid),
    .out_data     (out_q_data),
    .chan_request (chan_q_request),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr[7:0]),
    .reg_wdata    (reg_wdata),
    .chan_rdata   (chan_q_rdata),
    .chan_error   (chan_q_error),
    .time_count   (time_count)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 9'd0;

endmodule
