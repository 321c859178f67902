// ---------------------------------------------------------------------------
// cal_apb_bridge_tb.v  --  APB bridge and global registers
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module cal_apb_bridge_tb;

  localparam CAL_STAGES     = 4;
  localparam TRANSFERS      = 16384;
  localparam SWEEP_POINTS   = 36;
  localparam PULSE_POINTS   = 20;
  localparam REPLY_LIMIT    = 400;
  localparam RESET_LIMIT    = 32;
  localparam [11:0] ID      = 12'h000;
  localparam [11:0] TIME    = 12'h004;
  localparam [11:0] SCRATCH = 12'h008;
  localparam [11:0] CAPS    = 12'h00C;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================

  reg         pclk;
  reg         clk;
  real        pclk_half;
  real        clk_half;
  reg         presetn;
  reg         rst_n;
  wire        prst_n;
  wire        rst_sync_n;

  reg         psel;
  reg         penable;
  reg         pwrite;
  reg  [11:0] paddr;
  reg  [31:0] pwdata;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;

  wire        reg_request;
  wire        reg_write;
  wire [11:0] reg_addr;
  wire [31:0] reg_wdata;
  wire [31:0] reg_rdata;
  wire        reg_error;
  wire        chan_i_request;
  wire        chan_q_request;
  wire [31:0] chan_i_rdata;
  wire [31:0] chan_q_rdata;
  wire        chan_i_error;
  wire        chan_q_error;
  wire [31:0] time_count;

  initial begin
    pclk = 1'b0;
    pclk_half = 12.5;
    forever #(pclk_half) pclk = ~pclk;
  end

  initial begin
    clk = 1'b0;
    clk_half = 6.6665;
    #3.1;
    forever #(clk_half) clk = ~clk;
  end

  cal_reset_sync u_reset_pclk (.clk(pclk), .rst_in_n(presetn), .test_mode(1'b0), .rst_out_n(prst_n));
  cal_reset_sync u_reset_clk  (.clk(clk),  .rst_in_n(rst_n),   .test_mode(1'b0), .rst_out_n(rst_sync_n));

  cal_apb_bridge dut (
    .pclk        (pclk),
    .prst_n      (prst_n),
    .test_mode   (1'b0),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .reg_request (reg_request),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  cal_regs #(.CAL_STAGES(CAL_STAGES)) u_regs (
    .clk            (clk),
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

  chan_model u_chan_i (.clk(clk), .rst_n(rst_sync_n), .request(chan_i_request), .write(reg_write),
                       .offset(reg_addr[7:0]), .wdata(reg_wdata), .rdata(chan_i_rdata), .error(chan_i_error));
  chan_model u_chan_q (.clk(clk), .rst_n(rst_sync_n), .request(chan_q_request), .write(reg_write),
                       .offset(reg_addr[7:0]), .wdata(reg_wdata), .rdata(chan_q_rdata), .error(chan_q_error));

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  reg         issued_write  [0:TRANSFERS-1];
  reg  [11:0] issued_addr   [0:TRANSFERS-1];
  reg  [31:0] issued_data   [0:TRANSFERS-1];
  real        issued_time   [0:TRANSFERS-1];
  integer     performed     [0:TRANSFERS-1];
  real        perform_time  [0:TRANSFERS-1];
  reg         perform_error [0:TRANSFERS-1];
  reg  [31:0] perform_rdata [0:TRANSFERS-1];
  reg         refused       [0:TRANSFERS-1];

  integer     serial;
  integer     errors;
  integer     checks;
  integer     seed;
  integer     presetn_falls;
  integer     refused_writes;
  integer     stale_requests;
  integer     aborted_performed;
  integer     aborted_dropped;
  integer     first_cycle_accesses;
  integer     reply_limit;
  integer     clk_reset_kept;
  integer     clk_reset_cut_ack;
  integer     clk_reset_cut;
  integer     clk_reset_late;
  integer     clk_reset_hung;
  real        reply_time;
  real        last_rst_fall;
  real        last_rst_rise;
  real        last_pclk_rise;
  real        last_clk_rise;
  real        last_prst_fall;
  real        held_change;
  reg  [31:0] model_scratch;
  reg  [31:0] clk_count;
  reg         request_before;
  reg         pready_before;
  reg         back_to_back;

  task fail(input [8*64-1:0] message, input integer id);
    begin
      errors = errors + 1;
      if (errors < 20)
        $display("ERROR at %0t: %0s (transfer %0d)", $time, message, id);
    end
  endtask

  // ==========================================================================
  // Sample-side monitor and register model
  // ==========================================================================

  always @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n)
      clk_count <= 32'd0;
    else
      clk_count <= clk_count + 32'd1;
  end

  always @(negedge rst_sync_n) model_scratch = 32'd0;

  always @(posedge rst_sync_n) begin
    if (dut.req_level === 1'b1)
      stale_requests = stale_requests + 1;
  end

  always @(posedge clk) last_clk_rise = $realtime;

  always @(reg_addr or reg_wdata or reg_write) held_change = $realtime;

  // Expected answer of the register map: {error, read data}
  function [32:0] answer(input write, input [11:0] addr);
    begin
      answer = {1'b1, 32'd0};
      if (addr[1:0] == 2'b00) begin
        case (addr[11:8])
          4'h0: begin
            case (addr[7:0])
              8'h00: answer = write ? {1'b1, 32'd0} : {1'b0, 32'h4B43_0100 + CAL_STAGES};
              8'h04: answer = write ? {1'b1, 32'd0} : {1'b0, clk_count};
              8'h08: answer = {1'b0, model_scratch};
              8'h0C: answer = write ? {1'b1, 32'd0} : {1'b0, 24'd0, 4'd8, 4'd4};
              default: answer = {1'b1, 32'd0};
            endcase
          end
          4'h1: answer = (addr[7:6] != 2'b00) ? {1'b1, 32'd0} : {1'b0, u_chan_i.word[addr[5:2]]};
          4'h2: answer = (addr[7:6] != 2'b00) ? {1'b1, 32'd0} : {1'b0, u_chan_q.word[addr[5:2]]};
          default: answer = {1'b1, 32'd0};
        endcase
      end
    end
  endfunction

  always @(negedge clk) begin : sample_monitor
    integer id;
    reg [32:0] expected;

    if (rst_sync_n === 1'b1 && reg_request === 1'bx)
      fail("reg_request unknown", 0);

    if (reg_request === 1'b1 && request_before === 1'b1)
      fail("reg_request longer than one cycle", 0);
    request_before = reg_request;

    if (reg_request === 1'b1) begin
      id = reg_wdata[15:0];
      checks = checks + 1;
      if (id > serial || id + 1 < serial)
        fail("request from no recent transfer", id);
      else if (issued_write[id] !== reg_write || issued_addr[id] !== reg_addr || issued_data[id] !== reg_wdata)
        fail("request differs from its transfer", id);
      else begin
        if (performed[id] != 0)
          fail("transfer performed twice", id);
        if (refused[id])
          fail("refused transfer performed", id);
        if (last_clk_rise - held_change < 2.0 * clk_half + ((pclk_half < clk_half) ? 2.0 * pclk_half : 2.0 * clk_half) - 0.01)
          fail("held request changed too close to the request", id);

        expected = answer(reg_write, reg_addr);
        if (reg_error !== expected[32] || (reg_error && reg_rdata !== 32'd0) || (!reg_write && reg_rdata !== expected[31:0]))
          fail("register answer differs from the map", id);

        performed[id] = performed[id] + 1;
        perform_time[id] = $realtime;
        perform_error[id] = reg_error;
        perform_rdata[id] = reg_rdata;
        if (reg_write && !expected[32] && reg_addr == SCRATCH)
          model_scratch = reg_wdata;
      end
    end

    if (chan_i_request !== (reg_request === 1'b1 && reg_addr[1:0] == 2'b00 && reg_addr[11:8] == 4'h1))
      fail("channel I request decode", 0);
    if (chan_q_request !== (reg_request === 1'b1 && reg_addr[1:0] == 2'b00 && reg_addr[11:8] == 4'h2))
      fail("channel Q request decode", 0);
    if (rst_sync_n === 1'b1 && time_count !== clk_count)
      fail("time counter", 0);
  end

  // ==========================================================================
  // APB-side monitor
  // ==========================================================================

  always @(posedge pclk) last_pclk_rise = $realtime;
  always @(negedge prst_n) last_prst_fall = $realtime;

  // Responses are registered: they change only at a pclk edge or reset
  always @(prdata or pready or pslverr) begin : edge_monitor
    real change;
    change = $realtime;
    #0.001;
    if (change > 0.0 && change - last_pclk_rise > 0.0005 && change - last_prst_fall > 0.0005)
      fail("response changed between pclk edges", 0);
  end

  always @(negedge pclk) begin
    if (prst_n === 1'b1) begin
      if (^{pready, pslverr, prdata} === 1'bx)
        fail("response unknown", 0);
      if (pready === 1'b1 && !(psel && penable))
        fail("pready outside an access phase", 0);
      if (pready === 1'b1 && pready_before === 1'b1)
        fail("pready longer than one cycle", 0);
      if (pready !== 1'b1 && (prdata !== 32'd0 || pslverr !== 1'b0))
        fail("response without pready", 0);
    end else if (pready !== 1'b0) begin
      fail("pready during prst_n", 0);
    end
    pready_before = pready;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  always @(negedge presetn) begin
    presetn_falls = presetn_falls + 1;
    psel = 1'b0;
    penable = 1'b0;
  end

  // A refusal is legal only with rst_n low during the transfer or shortly
  // before it, while the pclk view of the sample-side reset drains.
  task check_response(input integer id, input error_flag, input [31:0] data);
    begin
      checks = checks + 1;
      if (!error_flag) begin
        if (performed[id] != 1)
          fail("OKAY for a transfer not performed", id);
        else if (perform_error[id] || data !== perform_rdata[id])
          fail("response differs from the register answer", id);
      end else begin
        if (data !== 32'd0)
          fail("read data with pslverr", id);
        if (!(performed[id] == 1 && perform_error[id])) begin
          refused[id] = 1'b1;
          if (issued_write[id])
            refused_writes = refused_writes + 1;
          if (performed[id] != 0 && perform_time[id] > last_rst_fall)
            fail("refused after being performed out of reset", id);
          if (!(rst_n === 1'b0 || last_rst_rise > issued_time[id] - 16.0 * pclk_half))
            fail("refused with the sample side running", id);
        end
      end
    end
  endtask

  task transfer(input write, input [11:0] addr, output integer id, output done, output error_flag, output [31:0] data);
    integer aborts;
    integer cycles;
    begin
      serial = serial + 1;
      id = serial;
      issued_write[id] = write;
      issued_addr[id] = addr;
      issued_data[id] = {$random(seed) & 16'hFFFF, id[15:0]};
      done = 1'b0;
      error_flag = 1'b0;
      data = 32'd0;

      if (!back_to_back) begin
        @(posedge pclk);
        #1;
      end
      while (presetn !== 1'b1) begin
        @(posedge pclk);
        #1;
      end

      // Setup and access phases
      aborts = presetn_falls;
      issued_time[id] = $realtime;
      psel = 1'b1;
      penable = 1'b0;
      pwrite = write;
      paddr = addr;
      pwdata = issued_data[id];
      @(posedge pclk);
      #1;
      if (presetn_falls == aborts)
        penable = 1'b1;

      cycles = 0;
      while (presetn_falls == aborts && !done && cycles < reply_limit) begin
        @(negedge pclk);
        if (presetn_falls == aborts && pready === 1'b1) begin
          done = 1'b1;
          reply_time = $realtime;
          error_flag = pslverr;
          data = prdata;
        end
        cycles = cycles + 1;
      end

      if (presetn_falls == aborts) begin
        @(posedge pclk);
        #1;
        psel = 1'b0;
        penable = 1'b0;
        if (!done)
          fail("transfer timed out", id);
      end

      if (done)
        check_response(id, error_flag, data);
    end
  endtask

  // Transfer with an expected outcome
  task expect_transfer(input write, input [11:0] addr, input expected_error, input check_data, input [31:0] expected_data);
    integer id;
    reg done;
    reg error_flag;
    reg [31:0] data;
    begin
      transfer(write, addr, id, done, error_flag, data);
      checks = checks + 1;
      if (!done || error_flag !== expected_error || (check_data && data !== expected_data))
        fail("unexpected outcome", id);
    end
  endtask

  task pulse(input is_presetn, input real width);
    begin
      if (is_presetn) begin
        presetn = 1'b0;
        #(width);
        presetn = 1'b1;
      end else begin
        rst_n = 1'b0;
        last_rst_fall = $realtime;
        #(width);
        rst_n = 1'b1;
        last_rst_rise = $realtime;
      end
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  task register_map;
    integer id;
    reg done;
    reg error_flag;
    reg [31:0] data;
    reg [31:0] first_time;
    begin
      expect_transfer(1'b0, ID, 1'b0, 1'b1, 32'h4B43_0104);
      expect_transfer(1'b0, CAPS, 1'b0, 1'b1, 32'h0000_0084);
      expect_transfer(1'b0, SCRATCH, 1'b0, 1'b1, model_scratch);

      // Time advances
      transfer(1'b0, TIME, id, done, error_flag, first_time);
      transfer(1'b0, TIME, id, done, error_flag, data);
      checks = checks + 1;
      if (error_flag || data <= first_time)
        fail("time did not advance", id);

      // Scratch
      transfer(1'b1, SCRATCH, id, done, error_flag, data);
      expect_transfer(1'b0, SCRATCH, 1'b0, 1'b1, issued_data[id]);

      // Read-only registers refuse writes and keep their value
      expect_transfer(1'b1, ID, 1'b1, 1'b1, 32'd0);
      expect_transfer(1'b1, TIME, 1'b1, 1'b1, 32'd0);
      expect_transfer(1'b1, CAPS, 1'b1, 1'b1, 32'd0);
      expect_transfer(1'b0, ID, 1'b0, 1'b1, 32'h4B43_0104);
      expect_transfer(1'b0, CAPS, 1'b0, 1'b1, 32'h0000_0084);
      expect_transfer(1'b0, SCRATCH, 1'b0, 1'b1, issued_data[id]);

      // Unmapped and unaligned addresses
      expect_transfer(1'b0, 12'h010, 1'b1, 1'b1, 32'd0);
      expect_transfer(1'b1, 12'h0FC, 1'b1, 1'b1, 32'd0);
      expect_transfer(1'b0, 12'h300, 1'b1, 1'b1, 32'd0);
      expect_transfer(1'b1, 12'hFFC, 1'b1, 1'b1, 32'd0);
      expect_transfer(1'b0, 12'h00A, 1'b1, 1'b1, 32'd0);
      expect_transfer(1'b1, 12'h009, 1'b1, 1'b1, 32'd0);
      expect_transfer(1'b1, 12'h101, 1'b1, 1'b1, 32'd0);
      expect_transfer(1'b0, 12'h20E, 1'b1, 1'b1, 32'd0);
      expect_transfer(1'b0, SCRATCH, 1'b0, 1'b1, issued_data[id]);

      // Channel pages, with the channel's own error
      transfer(1'b1, 12'h104, id, done, error_flag, data);
      expect_transfer(1'b0, 12'h104, 1'b0, 1'b1, issued_data[id]);
      expect_transfer(1'b0, 12'h204, 1'b0, 1'b1, 32'd0);
      transfer(1'b1, 12'h23C, id, done, error_flag, data);
      expect_transfer(1'b0, 12'h23C, 1'b0, 1'b1, issued_data[id]);
      expect_transfer(1'b0, 12'h13C, 1'b0, 1'b1, 32'd0);
      expect_transfer(1'b0, 12'h180, 1'b1, 1'b1, 32'd0);
      expect_transfer(1'b1, 12'h2FC, 1'b1, 1'b1, 32'd0);

      // Back-to-back transfers
      back_to_back = 1'b1;
      repeat (12)
        transfer($random(seed), ($random(seed) & 1) ? SCRATCH : 12'h1F0 & $random(seed), id, done, error_flag, data);
      back_to_back = 1'b0;
    end
  endtask

  // One reset pulse at a swept offset into a write, then a read back
  task reset_in_write(input is_presetn, input real offset, input real width, input [11:0] addr);
    integer write_id;
    integer read_id;
    reg write_done;
    reg read_done;
    reg error_flag;
    reg [31:0] data;
    begin
      fork
        transfer(1'b1, addr, write_id, write_done, error_flag, data);
        begin
          #(offset);
          pulse(is_presetn, width);
        end
      join

      if (is_presetn && !write_done) begin
        // Let a request already in the synchronizer finish
        repeat (4) @(posedge clk);
        if (performed[write_id] != 0)
          aborted_performed = aborted_performed + 1;
        else
          aborted_dropped = aborted_dropped + 1;
      end

      transfer(1'b0, addr, read_id, read_done, error_flag, data);
      checks = checks + 1;
      if (is_presetn && read_done && !error_flag && performed[write_id] != 0 && data !== issued_data[write_id])
        fail("write taken before presetn did not stand", write_id);
      if (read_done && !error_flag && refused[write_id] && data === issued_data[write_id])
        fail("refused write took effect", write_id);
    end
  endtask

  // A transfer that starts in the first pclk cycle after a reset pulse
  task access_after_reset(input is_presetn, input real width, input write, input [11:0] addr);
    integer id;
    reg done;
    reg error_flag;
    reg [31:0] data;
    begin
      #({$random(seed)} % 20);
      pulse(is_presetn, width);
      first_cycle_accesses = first_cycle_accesses + 1;
      transfer(write, addr, id, done, error_flag, data);
      checks = checks + 1;
      if (!done)
        fail("first transfer after reset did not complete", id);
      if (is_presetn && error_flag && addr == SCRATCH)
        fail("first transfer after presetn refused", id);
      transfer(1'b0, addr, id, done, error_flag, data);
    end
  endtask

  // rst_n pulse of 2 ns into a SCRATCH write, seen by the clk side only
  task clk_reset_in_write(input real offset);
    integer write_id;
    integer id;
    reg done;
    reg error_flag;
    reg [31:0] data;
    reg kept;
    real performed_edge;
    real pclk_edge_before;
    begin
      expect_transfer(1'b1, SCRATCH, 1'b0, 1'b0, 32'd0);
      expect_transfer(1'b1, 12'h104, 1'b0, 1'b0, 32'd0);

      @(posedge pclk);
      #1;
      back_to_back = 1'b1;
      reply_limit = RESET_LIMIT;
      reply_time = 0.0;
      fork
        transfer(1'b1, SCRATCH, write_id, done, error_flag, data);
        begin
          #(offset);
          pclk_edge_before = last_pclk_rise;
          pulse(1'b0, 2.0);
        end
      join
      back_to_back = 1'b0;
      reply_limit = REPLY_LIMIT;

      // The register acts at the clk edge after the monitor's negedge.
      performed_edge = perform_time[write_id] + clk_half;
      kept = performed[write_id] != 0 && performed_edge < last_rst_fall;

      checks = checks + 1;
      if (!done) begin
        clk_reset_hung = clk_reset_hung + 1;
        fail("bridge hung by a clk-side reset pulse", write_id);
        // Only presetn frees a hung bus
        pulse(1'b1, 2.0);
        repeat (4) @(posedge pclk);
      end else if (reply_time < last_rst_fall) begin
        clk_reset_late = clk_reset_late + 1;
      end else if (kept && pclk_edge_before < performed_edge) begin
        // The reset clears the acknowledge level before any pclk edge
        // samples it, so either answer is legal.
        clk_reset_cut_ack = clk_reset_cut_ack + 1;
      end else if (kept) begin
        clk_reset_kept = clk_reset_kept + 1;
        if (error_flag)
          fail("write performed before the reset answered with pslverr", write_id);
      end else begin
        clk_reset_cut = clk_reset_cut + 1;
        if (!error_flag)
          fail("write cut by the reset answered without pslverr", write_id);
        if (performed[write_id] != 0 && perform_time[write_id] > last_rst_fall)
          fail("write cut by the reset performed after it", write_id);
      end

      // Registers back at reset
      // The sample domain leaves reset at the second clk edge after rst_n
      // rises, and the APB side sees it four pclk edges later.
      repeat (2) @(posedge clk);
      repeat (5) @(posedge pclk);
      expect_transfer(1'b0, SCRATCH, 1'b0, 1'b1, 32'd0);
      expect_transfer(1'b0, 12'h104, 1'b0, 1'b1, 32'd0);
      transfer(1'b1, SCRATCH, id, done, error_flag, data);
      expect_transfer(1'b0, SCRATCH, 1'b0, 1'b1, issued_data[id]);
      checks = checks + 1;
      if (!done || error_flag)
        fail("write after a clk-side reset pulse refused", id);
    end
  endtask

  task run_ratio(input real pclk_period, input real clk_period);
    integer point;
    integer kind;
    integer long_pulse;
    real span;
    real offset;
    reg [11:0] addr;
    begin
      presetn = 1'b0;
      rst_n = 1'b0;
      last_rst_fall = $realtime;
      #1;
      pclk_half = pclk_period / 2.0;
      clk_half = clk_period / 2.0;
      #(4.0 * pclk_period + 4.0 * clk_period);
      rst_n = 1'b1;
      last_rst_rise = $realtime;
      #(0.37 * pclk_period);
      presetn = 1'b1;
      #(4.0 * pclk_period);

      register_map;

      span = 4.0 * pclk_period + 5.0 * clk_period;
      for (point = 0; point < PULSE_POINTS; point = point + 1)
        clk_reset_in_write(0.013 + span * point / PULSE_POINTS);

      span = 6.0 * pclk_period + 6.0 * clk_period;
      for (kind = 0; kind < 2; kind = kind + 1) begin
        for (long_pulse = 0; long_pulse < 2; long_pulse = long_pulse + 1) begin
          for (point = 0; point < SWEEP_POINTS; point = point + 1) begin
            offset = 0.013 + span * point / SWEEP_POINTS;
            case (point % 3)
              0: addr = SCRATCH;
              1: addr = 12'h104;
              default: addr = 12'h20C;
            endcase
            reset_in_write(kind, offset, long_pulse ? 3.0 * (kind ? pclk_period : clk_period) + 1.7 : 2.0, addr);
          end
        end
      end

      for (kind = 0; kind < 2; kind = kind + 1) begin
        access_after_reset(kind, 2.0, 1'b1, SCRATCH);
        access_after_reset(kind, 2.0, 1'b0, ID);
        access_after_reset(kind, 3.0 * pclk_period, 1'b1, 12'h108);
        access_after_reset(kind, 3.0 * clk_period, 1'b0, SCRATCH);
      end

      register_map;
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  integer index;

  initial begin
    errors = 0;
    checks = 0;
    seed = 23;
    serial = 0;
    presetn_falls = 0;
    refused_writes = 0;
    stale_requests = 0;
    aborted_performed = 0;
    aborted_dropped = 0;
    first_cycle_accesses = 0;
    reply_limit = REPLY_LIMIT;
    clk_reset_kept = 0;
    clk_reset_cut_ack = 0;
    clk_reset_cut = 0;
    clk_reset_late = 0;
    clk_reset_hung = 0;
    reply_time = 0.0;
    last_rst_fall = 0.0;
    last_rst_rise = 0.0;
    last_pclk_rise = 0.0;
    last_clk_rise = 0.0;
    last_prst_fall = 0.0;
    held_change = 0.0;
    model_scratch = 32'd0;
    request_before = 1'b0;
    pready_before = 1'b0;
    back_to_back = 1'b0;
    presetn = 1'b0;
    rst_n = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'd0;
    pwdata = 32'd0;
    for (index = 0; index < TRANSFERS; index = index + 1) begin
      performed[index] = 0;
      refused[index] = 1'b0;
    end

    // pclk against clk: nominal, nearly equal, slow pclk, fast clk, fast pclk
    run_ratio(25.0, 13.333);
    run_ratio(13.6, 13.333);
    run_ratio(61.3, 13.333);
    run_ratio(25.0, 7.07);
    run_ratio(10.0, 13.333);

    checks = checks + 6;
    if (refused_writes == 0 || stale_requests == 0 || aborted_performed == 0 || aborted_dropped == 0
        || clk_reset_kept == 0 || clk_reset_cut == 0)
      fail("a reset case was never reached", 0);

    $display("transfers %0d, refused writes %0d, stale requests at release %0d, presetn-aborted writes performed %0d and dropped %0d, first-cycle accesses %0d",
             serial, refused_writes, stale_requests, aborted_performed, aborted_dropped, first_cycle_accesses);
    $display("clk-side reset pulses in a write: performed before %0d, acknowledge cut %0d, not performed %0d, after the reply %0d, hung %0d",
             clk_reset_kept, clk_reset_cut_ack, clk_reset_cut, clk_reset_late, clk_reset_hung);
    if (errors == 0)
      $display("PASS cal_apb_bridge_tb: %0d checks", checks);
    else
      $display("FAIL cal_apb_bridge_tb: %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #20_000_000;
    $display("FAIL cal_apb_bridge_tb: watchdog");
    $finish;
  end

endmodule

// ---------------------------------------------------------------------------
// Channel register page
// ---------------------------------------------------------------------------

module chan_model (
  input         clk,
  input         rst_n,
  input         request,
  input         write,
  input  [7:0]  offset,
  input  [31:0] wdata,
  output [31:0] rdata,
  output        error
);

  reg [31:0] word [0:15];
  integer    index;

  // Sixteen words, and a nonzero read on error that the decode must drop
  assign error = (offset[7:6] != 2'b00);
  assign rdata = error ? 32'hDEAD_BEEF : word[offset[5:2]];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (index = 0; index < 16; index = index + 1)
        word[index] <= 32'd0;
    end else if (request && write && !error) begin
      word[offset[5:2]] <= wdata;
    end
  end

endmodule
