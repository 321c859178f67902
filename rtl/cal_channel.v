// ---------------------------------------------------------------------------
// cal_channel.v  --  one calibrated ADC channel
// ---------------------------------------------------------------------------

module cal_channel #(
  parameter CAL_STAGES = 4
) (
  input         clk,
  input         free_clk,
  input         rst_sync_n,
  input         scan_en,
  input         adc_valid,
  input  [19:0] adc_code,
  input         ref_valid,
  input  [15:0] ref_code,
  output        out_valid,
  output [13:0] out_data,
  input         chan_request,
  input         reg_write,
  input  [7:0]  reg_addr,
  input  [31:0] reg_wdata,
  output [31:0] chan_rdata,
  output        chan_error,
  input  [31:0] time_count
);

  localparam REGRESSORS = CAL_STAGES + 4;

  // Configuration and parameters
  wire                      chan_enable;
  wire                      adapt_active;
  wire                      adapt_start;
  wire [8:0]                ref_delay;
  wire [3:0]                step_shift;
  wire [5:0]                energy_floor;
  wire [24*CAL_STAGES-1:0]  weights;
  wire [19:0]               gain;
  wire [19:0]               offset;
  wire [19:0]               cubic;
  wire [17:0]               skew;

  // Unit state and events
  wire                      flush_active;
  wire                      farrow_busy;
  wire                      accum_busy;
  wire                      update_busy;
  wire                      drop_fill;
  wire                      drop_busy;
  wire                      drop_gap;
  wire                      accept;

  // Capture ring
  wire                      sample_write;
  wire                      sample_valid;
  wire [19:0]               sample_code;
  wire                      ring_write;
  wire [8:0]                ring_addr;
  wire [31:0]               ring_data;
  wire                      window_read;
  wire [8:0]                window_addr;
  wire [31:0]               window_word;

  // Farrow handoff
  wire                      farrow_start;
  wire [8:0]                farrow_window_base;
  wire [15:0]               farrow_ref;
  wire [31:0]               farrow_time;
  wire [17:0]               farrow_skew;
  wire                      regressor_valid;
  wire [18*REGRESSORS-1:0]  regressors;
  wire [15:0]               regressor_ref;
  wire [31:0]               regressor_time;

  // Accumulator banks
  wire                      batch_done;
  wire                      batch_bank;
  wire [31:0]               batch_time;
  wire                      acc_port0_enable;
  wire                      acc_port0_write;
  wire [7:0]                acc_port0_addr;
  wire [63:0]               acc_port0_wdata;
  wire [63:0]               acc_port0_rdata;
  wire                      acc_port1_enable;
  wire [7:0]                acc_port1_addr;
  wire [63:0]               acc_port1_rdata;

  // Update
  wire                      update_read_request;
  wire [7:0]                update_read_addr;
  wire                      update_read_grant;
  wire                      update_read_valid;
  wire [63:0]               update_read_data;
  wire                      commit;
  wire [24*CAL_STAGES-1:0]  new_weights;
  wire [19:0]               new_gain;
  wire [19:0]               new_offset;
  wire [19:0]               new_cubic;
  wire [17:0]               new_skew;

  // -------------------------------------------------------------------------
  // Clock gates
  // -------------------------------------------------------------------------

  wire pipe_clk;
  wire farrow_clk;
  wire accum_clk;
  wire update_clk;

  cal_clock_gate u_gate_pipe (
    .clk         (clk),
    .enable      (chan_enable | flush_active | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  cal_clock_gate u_gate_farrow (
    .clk         (clk),
    .enable      (farrow_start | farrow_busy | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (farrow_clk)
  );

  cal_clock_gate u_gate_accum (
    .clk         (clk),
    .enable      (regressor_valid | accum_busy | update_busy | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (accum_clk)
  );

  cal_clock_gate u_gate_update (
    .clk         (clk),
    .enable      (batch_done | update_busy | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // -------------------------------------------------------------------------
  // Channel registers
  // -------------------------------------------------------------------------

  cal_chan_regs #(
    .CAL_STAGES (CAL_STAGES)
  ) u_regs (
    .clk          (free_clk),
    .rst_sync_n   (rst_sync_n),
    .chan_request (chan_request),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .chan_rdata   (chan_rdata),
    .chan_error   (chan_error),
    .time_count   (time_count),
    .chan_enable  (chan_enable),
    .adapt_active (adapt_active),
    .adapt_start  (adapt_start),
    .ref_delay    (ref_delay),
    .step_shift   (step_shift),
    .energy_floor (energy_floor),
    .weights      (weights),
    .gain         (gain),
    .offset       (offset),
    .cubic        (cubic),
    .skew         (skew),
    .farrow_busy  (farrow_busy),
    .accum_busy   (accum_busy),
    .update_busy  (update_busy),
    .drop_fill    (drop_fill),
    .drop_busy    (drop_busy),
    .drop_gap     (drop_gap),
    .accept       (accept),
    .commit       (commit),
    .new_weights  (new_weights),
    .new_gain     (new_gain),
    .new_offset   (new_offset),
    .new_cubic    (new_cubic),
    .new_skew     (new_skew)
  );

  // -------------------------------------------------------------------------
  // Correction and capture, pipe clock
  // -------------------------------------------------------------------------

  cal_correct #(
    .CAL_STAGES (CAL_STAGES)
  ) u_correct (
    .clk          (pipe_clk),
    .rst_sync_n   (rst_sync_n),
    .chan_enable  (chan_enable),
    .adc_valid    (adc_valid),
    .adc_code     (adc_code),
    .weights      (weights),
    .gain         (gain),
    .offset       (offset),
    .cubic        (cubic),
    .sample_write (sample_write),
    .sample_valid (sample_valid),
    .sample_code  (sample_code),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .flush_active (flush_active)
  );

  cal_capture u_capture_ctl (
    .clk                (pipe_clk),
    .rst_sync_n         (rst_sync_n),
    .chan_enable        (chan_enable),
    .adapt_active       (adapt_active),
    .ref_delay          (ref_delay),
    .skew               (skew),
    .time_count         (time_count),
    .sample_write       (sample_write),
    .sample_valid       (sample_valid),
    .sample_code        (sample_code),
    .ref_valid          (ref_valid),
    .ref_code           (ref_code),
    .ring_write         (ring_write),
    .ring_addr          (ring_addr),
    .ring_data          (ring_data),
    .drop_fill          (drop_fill),
    .drop_busy          (drop_busy),
    .farrow_start       (farrow_start),
    .farrow_window_base (farrow_window_base),
    .farrow_ref         (farrow_ref),
    .farrow_time        (farrow_time),
    .farrow_skew        (farrow_skew)
  );

  // Ring, written on the pipe clock and read on the Farrow clock
  cal_sram_512x32 u_capture (
    .port0_clk    (pipe_clk),
    .port0_enable (ring_write),
    .port0_write  (1'b1),
    .port0_addr   (ring_addr),
    .port0_wdata  (ring_data),
    .port0_rdata  (),
    .port1_clk    (farrow_clk),
    .port1_enable (window_read),
    .port1_addr   (window_addr),
    .port1_rdata  (window_word)
  );

  // -------------------------------------------------------------------------
  // Farrow unit
  // -------------------------------------------------------------------------

  cal_farrow #(
    .CAL_STAGES (CAL_STAGES)
  ) u_farrow (
    .clk                (farrow_clk),
    .rst_sync_n         (rst_sync_n),
    .farrow_start       (farrow_start),
    .farrow_window_base (farrow_window_base),
    .farrow_ref         (farrow_ref),
    .farrow_time        (farrow_time),
    .farrow_skew        (farrow_skew),
    .farrow_busy        (farrow_busy),
    .window_read        (window_read),
    .window_addr        (window_addr),
    .window_word        (window_word),
    .drop_gap           (drop_gap),
    .accept             (accept),
    .regressor_valid    (regressor_valid),
    .regressors         (regressors),
    .regressor_ref      (regressor_ref),
    .regressor_time     (regressor_time)
  );

  // -------------------------------------------------------------------------
  // Accumulation, low and high halves of each 64-bit word
  // -------------------------------------------------------------------------

  cal_accum #(
    .CAL_STAGES (CAL_STAGES)
  ) u_accum (
    .clk                 (accum_clk),
    .rst_sync_n          (rst_sync_n),
    .adapt_start         (adapt_start),
    .regressor_valid     (regressor_valid),
    .regressors          (regressors),
    .regressor_ref       (regressor_ref),
    .regressor_time      (regressor_time),
    .accum_busy          (accum_busy),
    .batch_done          (batch_done),
    .batch_bank          (batch_bank),
    .batch_time          (batch_time),
    .acc_port0_enable    (acc_port0_enable),
    .acc_port0_write     (acc_port0_write),
    .acc_port0_addr      (acc_port0_addr),
    .acc_port0_wdata     (acc_port0_wdata),
    .acc_port0_rdata     (acc_port0_rdata),
    .acc_port1_enable    (acc_port1_enable),
    .acc_port1_addr      (acc_port1_addr),
    .acc_port1_rdata     (acc_port1_rdata),
    .update_read_request (update_read_request),
    .update_read_addr    (update_read_addr),
    .update_read_grant   (update_read_grant),
    .update_read_valid   (update_read_valid),
    .update_read_data    (update_read_data)
  );

  cal_sram_256x32 u_acc_lo (
    .port0_clk    (accum_clk),
    .port0_enable (acc_port0_enable),
    .port0_write  (acc_port0_write),
    .port0_addr   (acc_port0_addr),
    .port0_wdata  (acc_port0_wdata[31:0]),
    .port0_rdata  (acc_port0_rdata[31:0]),
    .port1_clk    (accum_clk),
    .port1_enable (acc_port1_enable),
    .port1_addr   (acc_port1_addr),
    .port1_rdata  (acc_port1_rdata[31:0])
  );

  cal_sram_256x32 u_acc_hi (
    .port0_clk    (accum_clk),
    .port0_enable (acc_port0_enable),
    .port0_write  (acc_port0_write),
    .port0_addr   (acc_port0_addr),
    .port0_wdata  (acc_port0_wdata[63:32]),
    .port0_rdata  (acc_port0_rdata[63:32]),
    .port1_clk    (accum_clk),
    .port1_enable (acc_port1_enable),
    .port1_addr   (acc_port1_addr),
    .port1_rdata  (acc_port1_rdata[63:32])
  );

  // -------------------------------------------------------------------------
  // Update engine
  // -------------------------------------------------------------------------

  cal_update #(
    .CAL_STAGES (CAL_STAGES)
  ) u_update (
    .clk                 (update_clk),
    .rst_sync_n          (rst_sync_n),
    .adapt_active        (adapt_active),
    .batch_done          (batch_done),
    .batch_bank          (batch_bank),
    .batch_time          (batch_time),
    .time_count          (time_count),
    .step_shift          (step_shift),
    .energy_floor        (energy_floor),
    .weights             (weights),
    .gain                (gain),
    .offset              (offset),
    .cubic               (cubic),
    .skew                (skew),
    .update_busy         (update_busy),
    .update_read_request (update_read_request),
    .update_read_addr    (update_read_addr),
    .update_read_grant   (update_read_grant),
    .update_read_valid   (update_read_valid),
    .update_read_data    (update_read_data),
    .commit              (commit),
    .new_weights         (new_weights),
    .new_gain            (new_gain),
    .new_offset          (new_offset),
    .new_cubic           (new_cubic),
    .new_skew            (new_skew)
  );

endmodule
