// ---------------------------------------------------------------------------
// katowice_cal_tb.sv  --  self-checking top-level testbench
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module katowice_cal_tb;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------
  localparam integer STREAM_MAX = 16384;
  localparam integer REF_MAX    = 1024;
  localparam integer GAP_MAX    = 256;
  localparam integer EVENT_MAX  = 512;
  localparam integer SET_MAX    = 64;
  localparam integer OUT_MAX    = 1024;
  localparam integer HISTORY    = 32;
  localparam integer LATENCY    = 10;
  localparam integer SLOT       = 32;
  localparam integer ERROR_STOP = 20;

  localparam [31:0] END_MARK    = 32'hFFFF_FFFF;
  localparam [31:0] ID_BASE     = 32'h4B43_0100;
  localparam [31:0] CONFIG_INIT = 32'h001E_5040;

  localparam [11:0] ADDR_ID      = 12'h000;
  localparam [11:0] ADDR_TIME    = 12'h004;
  localparam [11:0] ADDR_SCRATCH = 12'h008;
  localparam [11:0] ADDR_CAPS    = 12'h00C;

  localparam [7:0] OP_WRITE       = 8'd1;
  localparam [7:0] OP_READ        = 8'd2;
  localparam [7:0] OP_POLL        = 8'd3;
  localparam [7:0] OP_UPDATE_TIME = 8'd4;
  localparam [7:0] OP_CALL        = 8'd5;
  localparam [7:0] OP_COUNT_START = 8'd6;
  localparam [7:0] OP_COUNT_STOP  = 8'd7;
  localparam [7:0] OP_TIME        = 8'd8;
  localparam [7:0] OP_END         = 8'd9;
  localparam [7:0] OP_WATCH       = 8'd10;

  localparam integer CHECK_NORMAL  = 0;
  localparam integer CHECK_LOOSE   = 1;
  localparam integer CHECK_INVALID = 2;

  // -------------------------------------------------------------------------
  // Run settings
  // -------------------------------------------------------------------------
  string  test_name;
  string  stream_name;
  integer seed;
  real    clk_period;
  real    pclk_period;
  real    pclk_phase;
  integer stages;
  integer errors = 0;
  bit     finished = 1'b0;
  bit     settings_done = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 13.333;
    pclk_period = 25.0;
    pclk_phase = 3.7 + 0.61 * (seed % 29);
    stages = 0;
    if (test_name == "fullscale")
      stream_name = "fullscale";
    else if (test_name == "quiet_strong")
      stream_name = "quiet";
    else
      stream_name = "normal";
    settings_done = 1'b1;
  end

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  reg      clk;
  reg      pclk;
  realtime clk_rise_time;

  initial begin
    clk = 1'b0;
    clk_rise_time = 0.0;
    wait (settings_done);
    #(2.0);
    forever begin
      clk = 1'b1;
      clk_rise_time = $realtime;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  initial begin
    pclk = 1'b0;
    wait (settings_done);
    #(pclk_phase);
    forever begin
      pclk = 1'b1;
      #(pclk_period / 2.0);
      pclk = 1'b0;
      #(pclk_period / 2.0);
    end
  end

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  reg         rst_n;
  reg         presetn;
  reg         adc_i_valid;
  reg  [19:0] adc_i_code;
  reg         ref_i_valid;
  reg  [15:0] ref_i_code;
  reg         adc_q_valid;
  reg  [19:0] adc_q_code;
  reg         ref_q_valid;
  reg  [15:0] ref_q_code;
  wire        out_i_valid;
  wire [13:0] out_i_data;
  wire        out_q_valid;
  wire [13:0] out_q_data;
  reg         apb_psel;
  reg         apb_penable;
  reg         apb_pwrite;
  reg  [11:0] apb_paddr;
  reg  [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  reg         test_mode;
  reg         scan_en;
  reg  [8:0]  scan_in;
  wire [8:0]  scan_out;

  katowice_cal dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .adc_i_valid (adc_i_valid),
    .adc_i_code  (adc_i_code),
    .ref_i_valid (ref_i_valid),
    .ref_i_code  (ref_i_code),
    .adc_q_valid (adc_q_valid),
    .adc_q_code  (adc_q_code),
    .ref_q_valid (ref_q_valid),
    .ref_q_code  (ref_q_code),
    .out_i_valid (out_i_valid),
    .out_i_data  (out_i_data),
    .out_q_valid (out_q_valid),
    .out_q_data  (out_q_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Reporting
  // -------------------------------------------------------------------------
  integer edge_count;
  integer sidx;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= ERROR_STOP)
      $display("BENCH FAIL %s: %s (edge %0d, index %0d, %0.3f ns)",
               test_name, message, edge_count, sidx, $realtime);
    if (errors == ERROR_STOP)
      finish_run();
  endtask

  task automatic finish_run();
    if (!finished) begin
      finished = 1;
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $finish;
    end
  endtask

  // Pseudo-random words for don't-care inputs, seeded per run
  reg [63:0] noise_state;

  function automatic [31:0] noise_word();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 7);
    noise_state = noise_state ^ (noise_state << 17);
    return noise_state[47:16];
  endfunction

  // -------------------------------------------------------------------------
  // Case files
  // -------------------------------------------------------------------------
  reg [41:0] stream_mem [0:STREAM_MAX-1];
  reg [31:0] ref_mem    [0:2*REF_MAX-1];
  reg [31:0] gap_mem    [0:2*GAP_MAX-1];
  reg [31:0] event_mem  [0:5*EVENT_MAX-1];
  reg [31:0] set_mem    [0:12*SET_MAX-1];
  reg [31:0] out_mem    [0:2*OUT_MAX-1];

  reg        gap_bit   [0:1][0:STREAM_MAX-1];
  reg        ref_bit   [0:1][0:STREAM_MAX-1];
  reg [15:0] ref_value [0:1][0:STREAM_MAX-1];
  integer    stream_length;
  integer    end_index = -1;

  task automatic load_shared();
    integer k;
    integer ch;
    integer n;
    for (n = 0; n < STREAM_MAX; n = n + 1)
      stream_mem[n] = 42'd0;
    for (ch = 0; ch < 2; ch = ch + 1)
      for (n = 0; n < STREAM_MAX; n = n + 1) begin
        gap_bit[ch][n] = 1'b0;
        ref_bit[ch][n] = 1'b0;
        ref_value[ch][n] = 16'd0;
      end
    $readmemh($sformatf("tests/cases/stream_%s.hex", stream_name), stream_mem);
    $readmemh($sformatf("tests/cases/%s.refs.hex", test_name), ref_mem);
    $readmemh($sformatf("tests/cases/%s.gaps.hex", test_name), gap_mem);

    stream_length = 0;
    for (n = 0; n < STREAM_MAX; n = n + 1)
      if (stream_mem[n][20] === 1'b1)
        stream_length = n + 1;
    if (stream_length == 0)
      fail("stream file missing or empty");

    for (k = 0; k < REF_MAX; k = k + 1) begin
      if (ref_mem[2*k] === END_MARK)
        break;
      if (k == REF_MAX - 1)
        fail("reference list has no end mark");
      ch = ref_mem[2*k][27:24];
      n = ref_mem[2*k][23:0];
      ref_bit[ch][n] = 1'b1;
      ref_value[ch][n] = ref_mem[2*k+1][15:0];
    end

    for (k = 0; k < GAP_MAX; k = k + 1) begin
      if (gap_mem[2*k] === END_MARK)
        break;
      if (k == GAP_MAX - 1)
        fail("gap list has no end mark");
      ch = gap_mem[2*k][27:24];
      for (n = gap_mem[2*k][23:0]; n < gap_mem[2*k+1]; n = n + 1)
        gap_bit[ch][n] = 1'b1;
    end
  endtask

  task automatic load_staged();
    integer k;
    string folder;
    folder = $sformatf("tests/cases/s%0d", stages);
    for (k = 0; k < 5*EVENT_MAX; k = k + 1)
      event_mem[k] = END_MARK;
    for (k = 0; k < 12*SET_MAX; k = k + 1)
      set_mem[k] = END_MARK;
    for (k = 0; k < 2*OUT_MAX; k = k + 1)
      out_mem[k] = END_MARK;
    $readmemh($sformatf("%s/%s.events.hex", folder, test_name), event_mem);
    $readmemh($sformatf("%s/%s.sets.hex", folder, test_name), set_mem);
    $readmemh($sformatf("%s/%s.outputs.hex", folder, test_name), out_mem);
    end_index = -1;
    for (k = 0; k < EVENT_MAX; k = k + 1)
      if (event_mem[5*k] !== END_MARK && event_mem[5*k][31:24] == OP_END)
        end_index = event_mem[5*k+1];
    if (end_index < 0)
      fail("event list missing or without an end");
    if (set_mem[0] === END_MARK)
      fail("parameter sets missing");
  endtask

  // -------------------------------------------------------------------------
  // Reference correction
  // -------------------------------------------------------------------------
  longint par_w  [0:1][1:5];
  longint par_g  [0:1];
  longint par_c0 [0:1];
  longint par_c3 [0:1];
  integer set_next [0:1];
  integer reset_parameters_from [0:1];

  function automatic longint sext(input [31:0] value);
    return longint'($signed(value));
  endfunction

  function automatic integer correct_sample(input [19:0] code, input longint w [1:5],
                                            input longint g, input longint c0, input longint c3);
    longint linear;
    longint back_end;
    longint x;
    longint residue;
    longint cubic;
    longint y;
    integer k;
    integer decision [1:8];
    for (k = 1; k <= 8; k = k + 1) begin
      if (code[21-2*k])
        decision[k] = 1;
      else if (code[20-2*k])
        decision[k] = 0;
      else
        decision[k] = -1;
    end
    x = longint'(code[3:0]) - 8;
    back_end = x;
    linear = c0;
    for (k = 1; k <= 8; k = k + 1) begin
      x = x + decision[k] * (longint'(1) <<< (12 - k));
      if (k > stages)
        back_end = back_end + decision[k] * (longint'(1) <<< (12 - k));
      else if (decision[k] == 1)
        linear = linear + w[k];
      else if (decision[k] == -1)
        linear = linear - w[k];
    end
    residue = x - decision[1] * 2048;
    cubic = (((c3 * residue) >>> 11) * (residue * residue)) >>> 23;
    y = (linear + ((g * back_end) >>> 8) + cubic + 128) >>> 8;
    if (y > 8191)
      y = 8191;
    if (y < -8192)
      y = -8192;
    return integer'(y);
  endfunction

  task automatic load_reset_parameters(input integer ch);
    integer k;
    for (k = 1; k <= 5; k = k + 1)
      par_w[ch][k] = (k <= stages) ? (longint'(1) <<< (21 - k)) : 0;
    par_g[ch] = 131072;
    par_c0[ch] = 0;
    par_c3[ch] = 0;
  endtask

  task automatic load_set(input integer ch, input integer entry);
    integer k;
    for (k = 1; k <= 5; k = k + 1)
      par_w[ch][k] = sext(set_mem[12*entry+1+k]);
    par_g[ch] = sext(set_mem[12*entry+7]);
    par_c0[ch] = sext(set_mem[12*entry+8]);
    par_c3[ch] = sext(set_mem[12*entry+9]);
  endtask

  // Select the parameter set in force for stream index n (n never decreases)
  task automatic advance_set(input integer ch, input integer n);
    integer entry;
    if (n >= reset_parameters_from[ch]) begin
      load_reset_parameters(ch);
      return;
    end
    for (entry = set_next[ch]; entry < SET_MAX; entry = entry + 1) begin
      if (set_mem[12*entry] === END_MARK)
        break;
      if (set_mem[12*entry] != ch)
        continue;
      if (set_mem[12*entry+1] > n)
        break;
      load_set(ch, entry);
      set_next[ch] = entry + 1;
    end
  endtask

  // The bench's correction against the model's own outputs, before any clock
  task automatic check_reference_function();
    integer k;
    integer entry;
    integer ch;
    integer n;
    integer expected;
    integer got;
    integer best;
    longint w [1:5];
    integer checked;
    checked = 0;
    for (k = 0; k < OUT_MAX; k = k + 1) begin
      if (out_mem[2*k] === END_MARK)
        break;
      ch = out_mem[2*k][27:24];
      n = out_mem[2*k][23:0];
      expected = integer'(sext(out_mem[2*k+1]));
      best = -1;
      for (entry = 0; entry < SET_MAX; entry = entry + 1) begin
        if (set_mem[12*entry] === END_MARK)
          break;
        if (set_mem[12*entry] == ch && set_mem[12*entry+1] <= n)
          best = entry;
      end
      if (best < 0) begin
        fail("model output before any parameter set");
        continue;
      end
      for (entry = 1; entry <= 5; entry = entry + 1)
        w[entry] = sext(set_mem[12*best+1+entry]);
      got = correct_sample(ch == 0 ? stream_mem[n][19:0] : stream_mem[n][40:21], w,
                           sext(set_mem[12*best+7]), sext(set_mem[12*best+8]),
                           sext(set_mem[12*best+9]));
      if (got != expected)
        fail($sformatf("reference function gives %0d, model %0d (channel %0d, index %0d)",
                       got, expected, ch, n));
      checked = checked + 1;
    end
    if (checked == 0)
      fail("no model outputs to check the reference function");
  endtask

  // -------------------------------------------------------------------------
  // Sample stream and output check
  // -------------------------------------------------------------------------
  bit     streaming = 1'b0;
  bit     monitor_outputs = 1'b0;
  integer next_index;

  integer    hist_index [0:1][0:HISTORY-1];
  reg        hist_valid [0:1][0:HISTORY-1];
  reg [19:0] hist_code  [0:1][0:HISTORY-1];

  bit     rst_fell = 1'b0;
  integer last_reset_edge;

  bit     enable_state   [0:1];
  bit     enable_pending [0:1];
  bit     enable_next    [0:1];
  integer enable_low     [0:1];
  integer enable_high    [0:1];

  integer first_capture [0:1];
  integer first_output  [0:1];
  bit     counting = 1'b0;
  integer count_edges;
  bit     first_armed   [0:1];
  integer first_counted [0:1];
  integer count_valid [0:1];
  integer checked_samples [0:1];

  always @(negedge rst_n)
    rst_fell = 1;

  // A sample captured while rst_n was low, or caught in the pipeline by a later
  // reset, must never appear. For four edges after the release the reset
  // synchronizer may or may not have let a sample in.
  function automatic integer classify(input integer capture_edge);
    if (last_reset_edge >= capture_edge)
      return CHECK_INVALID;
    if (capture_edge - last_reset_edge <= 4)
      return CHECK_LOOSE;
    return CHECK_NORMAL;
  endfunction

  task automatic check_channel(input integer ch, input bit valid, input [13:0] data);
    integer capture_edge;
    integer slot;
    integer n;
    integer mode;
    bit     expect_valid;
    integer expected;
    capture_edge = edge_count - LATENCY;
    slot = capture_edge % HISTORY;
    n = hist_index[ch][slot];
    mode = classify(capture_edge);
    expect_valid = 0;
    expected = 0;

    if (n >= 0) begin
      if (enable_pending[ch] && n > enable_high[ch]) begin
        enable_state[ch] = enable_next[ch];
        enable_pending[ch] = 0;
      end
      if (enable_pending[ch] && n >= enable_low[ch] && mode == CHECK_NORMAL)
        mode = CHECK_LOOSE;
      if (hist_valid[ch][slot] && (enable_state[ch] || enable_pending[ch])) begin
        advance_set(ch, n);
        expect_valid = 1;
        expected = correct_sample(hist_code[ch][slot], par_w[ch], par_g[ch], par_c0[ch],
                                  par_c3[ch]);
      end
      if (!enable_state[ch] && !enable_pending[ch])
        mode = CHECK_INVALID;
    end

    if (!valid && data !== 14'd0)
      fail($sformatf("channel %0d data %h while valid is low", ch, data));
    if (valid !== 1'b0 && valid !== 1'b1)
      fail($sformatf("channel %0d valid unknown", ch));
    case (mode)
      CHECK_INVALID:
        if (valid)
          fail($sformatf("channel %0d valid where no sample may appear (capture edge %0d)",
                         ch, capture_edge));
      CHECK_LOOSE:
        if (valid && (!expect_valid || data !== expected[13:0]))
          fail($sformatf("channel %0d sample %0d near a reset or enable change: got %0d, %s %0d",
                         ch, n, $signed(data), expect_valid ? "expected" : "no sample,", expected));
      default: begin
        if (valid !== expect_valid)
          fail($sformatf("channel %0d sample %0d valid %b, expected %b", ch, n, valid,
                         expect_valid));
        else if (valid && data !== expected[13:0])
          fail($sformatf("channel %0d sample %0d got %0d, expected %0d", ch, n, $signed(data),
                         expected));
      end
    endcase
    if (valid && expect_valid && data === expected[13:0])
      checked_samples[ch] = checked_samples[ch] + 1;

    if (valid && first_output[ch] < 0)
      first_output[ch] = edge_count;
    if (valid && first_armed[ch]) begin
      first_armed[ch] = 0;
      first_counted[ch] = capture_edge;
      if (hist_valid[ch][(capture_edge - 1) % HISTORY] !== 1'b1)
        fail($sformatf("channel %0d input invalid ahead of its first counted sample", ch));
    end
    if (counting && valid)
      count_valid[ch] = count_valid[ch] + 1;
  endtask

  task automatic drive_channel(input integer ch, input integer slot);
    bit        valid;
    reg [19:0] code;
    bit        reference;
    reg [15:0] ref_code;
    integer    n;
    n = streaming ? next_index : -1;
    valid = 0;
    code = noise_word();
    reference = 0;
    ref_code = noise_word();
    if (n >= 0 && n < stream_length) begin
      valid = (ch == 0 ? stream_mem[n][20] : stream_mem[n][41]) && !gap_bit[ch][n];
      if (valid)
        code = ch == 0 ? stream_mem[n][19:0] : stream_mem[n][40:21];
      reference = ref_bit[ch][n];
      if (reference)
        ref_code = ref_value[ch][n];
    end
    hist_index[ch][slot] = n;
    hist_valid[ch][slot] = valid;
    hist_code[ch][slot] = code;
    if (valid && first_capture[ch] < 0)
      first_capture[ch] = edge_count + 1;
    if (ch == 0) begin
      adc_i_valid = valid;
      adc_i_code = code;
      ref_i_valid = reference;
      ref_i_code = ref_code;
    end else begin
      adc_q_valid = valid;
      adc_q_code = code;
      ref_q_valid = reference;
      ref_q_code = ref_code;
    end
  endtask

  initial begin : sample_process
    integer slot;
    integer ch;
    edge_count = 0;
    sidx = -1;
    next_index = 0;
    streaming = 0;
    monitor_outputs = 0;
    rst_fell = 0;
    last_reset_edge = 0;
    counting = 0;
    for (ch = 0; ch < 2; ch = ch + 1) begin
      enable_state[ch] = 1;
      enable_pending[ch] = 0;
      first_capture[ch] = -1;
      first_output[ch] = -1;
      first_armed[ch] = 0;
      first_counted[ch] = -1;
      checked_samples[ch] = 0;
      count_valid[ch] = 0;
      for (slot = 0; slot < HISTORY; slot = slot + 1) begin
        hist_index[ch][slot] = -1;
        hist_valid[ch][slot] = 0;
        hist_code[ch][slot] = 0;
      end
    end
    forever begin
      @(posedge clk);
      edge_count = edge_count + 1;
      if (rst_fell || !rst_n)
        last_reset_edge = edge_count;
      rst_fell = 0;
      #(0.5);
      if (monitor_outputs) begin
        check_channel(0, out_i_valid, out_i_data);
        check_channel(1, out_q_valid, out_q_data);
      end
      if (counting)
        count_edges = count_edges + 1;
      slot = (edge_count + 1) % HISTORY;
      drive_channel(0, slot);
      drive_channel(1, slot);
      if (streaming) begin
        sidx = next_index;
        next_index = next_index + 1;
      end
    end
  end

  // Outputs change only at rising clock edges
  always @(out_i_valid or out_i_data or out_q_valid or out_q_data)
    if (monitor_outputs && $realtime - clk_rise_time > 0.001)
      fail($sformatf("out_* changed %0.3f ns after the clock edge", $realtime - clk_rise_time));

  // -------------------------------------------------------------------------
  // APB master
  // -------------------------------------------------------------------------
  bit      apb_monitor = 1'b0;
  realtime apb_done_time;

  // prdata is zero outside pready, and pready is low while presetn is low
  always @(negedge pclk)
    if (apb_monitor) begin
      if (apb_pready !== 1'b1 && apb_prdata !== 32'd0)
        fail($sformatf("prdata %h without pready", apb_prdata));
      if (!presetn && apb_pready !== 1'b0)
        fail("pready while presetn is low");
    end

  task automatic apb_idle();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
  endtask

  // One transfer, setup from just after a pclk edge (the current one when aligned).
  // aborted is set when presetn falls before pready is seen.
  task automatic apb_transfer(input bit write, input [11:0] addr, input [31:0] wdata,
                              output [31:0] rdata, output bit error, output bit aborted,
                              input bit aligned = 0);
    integer wait_cycles;
    rdata = 0;
    error = 0;
    aborted = 0;
    if (!aligned)
      @(posedge pclk);
    #(1.0);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #(1.0);
    apb_penable = 1;
    wait_cycles = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        aborted = 1;
        apb_idle();
        return;
      end
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        apb_done_time = $realtime;
        #(1.0);
        apb_idle();
        return;
      end
      wait_cycles = wait_cycles + 1;
      if (wait_cycles > 400) begin
        fail($sformatf("no pready for the access to %h", addr));
        apb_idle();
        return;
      end
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
        #(1.0);
        apb_idle();
        return;
      end
    end
  endtask

  task automatic apb_write(input [11:0] addr, input [31:0] data, input bit expect_error);
    reg [31:0] rdata;
    bit error;
    bit aborted;
    apb_transfer(1, addr, data, rdata, error, aborted);
    if (aborted)
      fail($sformatf("write to %h abandoned", addr));
    else if (error !== expect_error)
      fail($sformatf("write %h to %h: pslverr %b, expected %b", data, addr, error, expect_error));
  endtask

  task automatic apb_read(input [11:0] addr, output [31:0] data, output bit error);
    bit aborted;
    apb_transfer(0, addr, 0, data, error, aborted);
    if (aborted)
      fail($sformatf("read of %h abandoned", addr));
  endtask

  task automatic apb_check(input [11:0] addr, input [31:0] expected, input [31:0] mask,
                           input bit expect_error);
    reg [31:0] data;
    bit error;
    apb_read(addr, data, error);
    if (error !== expect_error)
      fail($sformatf("read of %h: pslverr %b, expected %b", addr, error, expect_error));
    else if (expect_error && data !== 32'd0)
      fail($sformatf("read of %h with pslverr returned %h", addr, data));
    else if (!expect_error && (data & mask) !== (expected & mask))
      fail($sformatf("read of %h: %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  // -------------------------------------------------------------------------
  // Event list
  // -------------------------------------------------------------------------
  bit     update_time_seen [0:1];
  reg [31:0] update_time_last [0:1];
  integer time_edge_last;
  reg [31:0] time_last;
  bit     time_seen;

  // A CTRL write lands at an unknown edge inside its access, and a disable may
  // drop the samples in flight, so samples captured from 12 cycles before the
  // access to its end may or may not be delivered.
  task automatic note_enable_write(input [11:0] addr, input [31:0] data, input integer low,
                                   input integer high);
    integer ch;
    if (addr == 12'h100)
      ch = 0;
    else if (addr == 12'h200)
      ch = 1;
    else
      return;
    if (enable_pending[ch])
      enable_state[ch] = enable_next[ch];
    enable_pending[ch] = 1;
    enable_next[ch] = data[0];
    enable_low[ch] = low - LATENCY - 2;
    enable_high[ch] = high + 1;
  endtask

  task automatic tighten_enable_window(input [11:0] addr, input integer high);
    if (addr == 12'h100 && enable_pending[0])
      enable_high[0] = high + 1;
    if (addr == 12'h200 && enable_pending[1])
      enable_high[1] = high + 1;
  endtask

  task automatic apb_write_noted(input [11:0] addr, input [31:0] data, input bit expect_error);
    if (!expect_error)
      note_enable_write(addr, data, sidx, sidx + SLOT);
    apb_write(addr, data, expect_error);
    if (!expect_error)
      tighten_enable_window(addr, sidx);
  endtask

  task automatic run_events();
    integer    k;
    reg [31:0] head;
    reg [7:0]  op;
    bit        expect_error;
    integer    ch;
    reg [11:0] addr;
    integer    index;
    reg [31:0] data;
    reg [31:0] mask;
    integer    aux;
    reg [31:0] value;
    bit        error;
    integer    difference;
    real       figure;
    for (k = 0; k < EVENT_MAX && !finished; k = k + 1) begin
      head = event_mem[5*k];
      if (head === END_MARK) begin
        fail("event list ended without an end event");
        return;
      end
      op = head[31:24];
      expect_error = head[16];
      ch = head[15:12];
      addr = head[11:0];
      index = event_mem[5*k+1];
      data = event_mem[5*k+2];
      mask = event_mem[5*k+3];
      aux = event_mem[5*k+4];
      wait (sidx >= index);
      case (op)
        OP_WRITE:
          apb_write_noted(addr, data, expect_error);
        OP_READ:
          apb_check(addr, data, mask, expect_error);
        OP_POLL: begin
          forever begin
            apb_read(addr, value, error);
            if (!error && (value & mask) == data)
              break;
            if (sidx > index + aux) begin
              fail($sformatf("poll of %h for %h (mask %h) ends at %h", addr, data, mask, value));
              break;
            end
          end
        end
        OP_WATCH: begin
          forever begin
            apb_read(addr, value, error);
            if (!error && (value & mask) == data)
              break;
            if (!error && (value & mask) == mask)
              fail($sformatf("read of %h gives %h, with every bit of %h set", addr, value, mask));
            if (sidx > index + aux || finished) begin
              fail($sformatf("watch of %h for %h (mask %h) ends at %h", addr, data, mask, value));
              break;
            end
          end
        end
        OP_UPDATE_TIME: begin
          apb_read(addr, value, error);
          if (error)
            fail("UPDATE_TIME read with pslverr");
          if (update_time_seen[ch]) begin
            difference = value - update_time_last[ch];
            if (data != 0 && difference != data)
              fail($sformatf("UPDATE_TIME moved by %0d, expected %0d", difference, data));
            if (aux != 0)
              $display("FIGURE update_interval_cycles %0d", difference);
          end
          update_time_seen[ch] = 1;
          update_time_last[ch] = value;
        end
        OP_CALL: begin
          if (data == 1)
            reset_sample_sweep();
          else if (data == 2)
            reset_apb_sweep();
          else if (data == 3)
            fill_edges();
          else
            fail("unknown task in the event list");
        end
        OP_COUNT_START: begin
          count_edges = 0;
          count_valid[0] = 0;
          count_valid[1] = 0;
          counting = 1;
        end
        OP_COUNT_STOP: begin
          counting = 0;
          if (count_edges == 0)
            fail("empty sample count window");
          else begin
            figure = (count_valid[0] < count_valid[1] ? count_valid[0] : count_valid[1]);
            figure = figure / count_edges;
            $display("FIGURE samples_per_cycle %0.4f", figure);
          end
        end
        OP_TIME: begin
          apb_read(ADDR_TIME, value, error);
          if (error)
            fail("TIME read with pslverr");
          if (time_seen) begin
            difference = (value - time_last) - (edge_count - time_edge_last);
            if (difference > aux || difference < -aux)
              fail($sformatf("TIME moved by %0d over %0d clock edges", value - time_last,
                             edge_count - time_edge_last));
          end
          time_seen = 1;
          time_last = value;
          time_edge_last = edge_count;
        end
        OP_END: begin
          report_end();
          return;
        end
        default:
          fail($sformatf("unknown event %0d", op));
      endcase
      if (op == OP_CALL)
        $display("task %0d took %0d of %0d cycles", data, sidx - index, aux);
      if (op == OP_POLL || op == OP_WATCH || op == OP_CALL) begin
        if (sidx > index + aux)
          fail($sformatf("event %0d overran its budget (%0d cycles)", k, sidx - index));
      end else if (op != OP_COUNT_START && op != OP_COUNT_STOP) begin
        if (sidx > index + SLOT)
          fail($sformatf("event %0d overran its slot (%0d cycles)", k, sidx - index));
      end
    end
  endtask

  task automatic report_end();
    integer ch;
    integer latency;
    latency = -1;
    for (ch = 0; ch < 2; ch = ch + 1) begin
      if (first_capture[ch] >= 0 && first_output[ch] >= 0 &&
          first_output[ch] - first_capture[ch] > latency)
        latency = first_output[ch] - first_capture[ch];
      if (checked_samples[ch] == 0)
        fail($sformatf("no corrected sample of channel %0d was checked", ch));
    end
    if (test_name == "workload") begin
      if (latency < 0)
        fail("latency not measured");
      else
        $display("FIGURE latency_cycles %0d", latency);
    end
    $display("checked samples: I %0d, Q %0d", checked_samples[0], checked_samples[1]);
  endtask

  // -------------------------------------------------------------------------
  // Sample-domain reset sweep
  // -------------------------------------------------------------------------
  integer rst_release_edge;

  task automatic rst_pulse(input real width);
    rst_n = 0;
    #(width);
    rst_n = 1;
    rst_release_edge = edge_count;
  endtask

  task automatic check_after_reset();
    integer ch;
    integer k;
    reg [11:0] base;
    apb_check(ADDR_SCRATCH, 0, 32'hFFFF_FFFF, 0);
    for (ch = 0; ch < 2; ch = ch + 1) begin
      base = ch == 0 ? 12'h100 : 12'h200;
      apb_check(base + 12'h00, 32'h1, 32'hFFFF_FFFF, 0);
      apb_check(base + 12'h04, 32'h1, 32'hFFFF_FFFF, 0);
      apb_check(base + 12'h08, CONFIG_INIT, 32'hFFFF_FFFF, 0);
      for (k = 0; k < 6; k = k + 1)
        apb_check(base + 12'h0C + 4 * k, 0, 32'hFFFF_FFFF, 0);
      for (k = 1; k <= 5; k = k + 1)
        apb_check(base + 12'h3C + 4 * k, 32'h1 << (21 - k), 32'hFFFF_FFFF, k > stages);
      apb_check(base + 12'h60, 32'h2_0000, 32'hFFFF_FFFF, 0);
      apb_check(base + 12'h64, 0, 32'hFFFF_FFFF, 0);
      apb_check(base + 12'h68, 0, 32'hFFFF_FFFF, 0);
      apb_check(base + 12'h6C, 0, 32'hFFFF_FFFF, 0);
    end
  endtask

  task automatic reset_sample_sweep();
    integer    k;
    real       duration;
    realtime   started;
    realtime   reset_time;
    real       offset;
    real       width;
    reg [31:0] value;
    reg [31:0] rdata;
    bit        error;
    bit        aborted;
    bit        write;
    integer    release_edge;

    // access length
    started = $realtime;
    apb_write(ADDR_SCRATCH, 32'h0000_5A5A, 0);
    duration = apb_done_time - started;

    // 14 points across the whole access, then 2 ns pulses in fine steps over
    // the request's first crossing, where a stale request could be taken
    for (k = 0; k < 34 && !finished; k = k + 1) begin
      value = noise_word() | 32'h1;
      apb_write(ADDR_SCRATCH, value, 0);
      apb_check(ADDR_SCRATCH, value, 32'hFFFF_FFFF, 0);
      if (k < 14) begin
        offset = 0.5 + (duration + 20.0) * k / 13.0;
        width = (k % 3 == 0) ? 2.0 : ((k % 3 == 1) ? 9.7 : 41.3);
        write = k % 4 != 3;
      end else begin
        offset = 0.5 + 3.1 * (k - 14);
        width = 2.0;
        write = 1;
      end
      reset_time = 0.0;
      @(posedge pclk);
      started = $realtime;
      fork
        apb_transfer(write, write ? ADDR_SCRATCH : 12'h108, ~value, rdata, error, aborted, 1);
        begin
          #(1.0 + offset);
          reset_time = $realtime;
          if (reset_parameters_from[0] > sidx + 1) begin
            reset_parameters_from[0] = sidx + 1;
            reset_parameters_from[1] = sidx + 1;
          end
          rst_pulse(width);
        end
      join
      if (aborted)
        fail("access abandoned during rst_n");
      // A reset within the setup cycle or the first access cycle comes before
      // the request can reach the sample side, so the access must err. A
      // later one may find the access already performed, and then a read
      // returns the value from before the reset.
      if (reset_time - started < 2.0 * pclk_period && error !== 1'b1)
        fail($sformatf("access %0d: rst_n %0.1f ns into it, pready at %0.1f ns, no pslverr",
                       k, offset, apb_done_time - reset_time + offset));
      if (reset_time < apb_done_time - pclk_period) begin
        if (error === 1'b1 && !write && rdata !== 32'd0)
          fail($sformatf("access %0d: read refused during rst_n returned %h", k, rdata));
        if (error !== 1'b1 && !write && rdata !== CONFIG_INIT)
          fail($sformatf("access %0d: read completed around rst_n returned %h", k, rdata));
      end
      // past the APB side's view of the reset
      repeat (5) @(posedge pclk);
      apb_check(12'h108, CONFIG_INIT, 32'hFFFF_FFFF, 0);
      apb_check(ADDR_SCRATCH, 0, 32'hFFFF_FFFF, 0);
    end

    // rst_n at several phases of the clock cycle
    for (k = 0; k < 5 && !finished; k = k + 1) begin
      repeat (40) @(posedge clk);
      #((0.1 + 0.2 * k) * clk_period);
      rst_pulse((3.7 + k) * clk_period);
      // first pclk cycle after the release: the APB side still sees the
      // reset, so the access is refused and has no effect
      apb_write(ADDR_SCRATCH, 32'h0000_0F0F, 1);
      repeat (5) @(posedge pclk);
      apb_check(ADDR_SCRATCH, 0, 32'hFFFF_FFFF, 0);
      apb_check(ADDR_ID, ID_BASE + stages, 32'hFFFF_FFFF, 0);
    end

    // registers back at their reset values
    repeat (30) @(posedge clk);
    apb_read(ADDR_TIME, value, error);
    release_edge = edge_count - rst_release_edge;
    if (error || value > release_edge || value + 40 < release_edge)
      fail($sformatf("TIME %0d after reset, %0d edges since the release", value, release_edge));
    check_after_reset();
  endtask

  // -------------------------------------------------------------------------
  // FILL boundaries after rst_n and after an enable
  // -------------------------------------------------------------------------
  // The reference captured with the (D + 7)-th counted sample is dropped as
  // FILL and the one with the (D + 8)-th is taken. first is the capture edge
  // of the first counted sample.
  task automatic place_fill_pair(input integer ch, input integer first, input integer ref_delay);
    integer k;
    integer capture;
    integer n;
    @(posedge clk);
    #(1.0);
    for (k = 0; k < 2; k = k + 1) begin
      capture = first + ref_delay + 6 + k;
      if (capture < edge_count + 2) begin
        fail($sformatf("channel %0d FILL boundary at edge %0d already passed", ch, capture));
        return;
      end
      n = sidx + capture - (edge_count + 1);
      ref_bit[ch][n] = 1'b1;
      ref_value[ch][n] = noise_word();
    end
  endtask

  task automatic check_fill_counters(input integer expected);
    integer ch;
    reg [11:0] base;
    for (ch = 0; ch < 2; ch = ch + 1) begin
      base = ch == 0 ? 12'h100 : 12'h200;
      apb_check(base + 12'h14, expected, 32'hFFFF_FFFF, 0);
      apb_check(base + 12'h18, expected, 32'hFFFF_FFFF, 0);
      apb_check(base + 12'h1C, 0, 32'hFFFF_FFFF, 0);
      apb_check(base + 12'h20, 0, 32'hFFFF_FFFF, 0);
    end
  endtask

  task automatic fill_edges();
    integer    ch;
    integer    ref_delay [0:1];
    integer    release_edge;
    integer    start_edge;
    integer    access_edge;
    reg [31:0] value;
    bit        error;

    ref_delay[0] = 64;
    ref_delay[1] = 100;

    // rst_n rises mid-cycle, so the two-flop synchronizer releases the
    // sample domain exactly at the second edge after it
    @(posedge clk);
    #(0.3 * clk_period);
    if (reset_parameters_from[0] > sidx + 1) begin
      reset_parameters_from[0] = sidx + 1;
      reset_parameters_from[1] = sidx + 1;
    end
    rst_n = 0;
    @(posedge clk);
    #(1.0);
    first_armed[0] = 1;
    first_armed[1] = 1;
    repeat (2) @(posedge clk);
    #(0.5 * clk_period);
    rst_n = 1;
    release_edge = edge_count + 2;

    repeat (5) @(posedge pclk);
    for (ch = 0; ch < 2; ch = ch + 1) begin
      if (ch == 1)
        apb_write(12'h208, (CONFIG_INIT & ~32'h1FF) | ref_delay[1], 0);
      apb_write(ch == 0 ? 12'h100 : 12'h200, 32'h3, 0);
      if (first_armed[ch] || first_counted[ch] != release_edge + 1)
        fail($sformatf("channel %0d first sample after rst_n at edge %0d, release at %0d", ch,
                       first_counted[ch], release_edge));
      place_fill_pair(ch, release_edge + 1, ref_delay[ch]);
    end

    // TIME counts the edges after the release, as seen at the access edge
    start_edge = edge_count;
    apb_read(ADDR_TIME, value, error);
    access_edge = release_edge + value + 1;
    if (error || access_edge <= start_edge || access_edge > edge_count)
      fail($sformatf("TIME %0d places the access at edge %0d, outside %0d..%0d", value,
                     access_edge, start_edge + 1, edge_count));

    wait (edge_count > release_edge + ref_delay[1] + 200);
    check_fill_counters(1);

    // enable again, with the first counted sample taken from the outputs
    apb_write_noted(12'h100, 32'h2, 0);
    apb_write_noted(12'h200, 32'h2, 0);
    repeat (LATENCY + 16) @(posedge clk);
    #(1.0);
    first_armed[0] = 1;
    first_armed[1] = 1;
    apb_write_noted(12'h100, 32'h3, 0);
    apb_write_noted(12'h200, 32'h3, 0);
    for (ch = 0; ch < 2; ch = ch + 1) begin
      start_edge = edge_count;
      wait (!first_armed[ch] || edge_count > start_edge + 64);
      if (first_armed[ch]) begin
        fail($sformatf("channel %0d delivers no sample after the enable", ch));
        first_armed[ch] = 0;
      end else begin
        place_fill_pair(ch, first_counted[ch], ref_delay[ch]);
      end
    end
    wait (edge_count > first_counted[1] + ref_delay[1] + 200);
    check_fill_counters(2);
  endtask

  // -------------------------------------------------------------------------
  // APB-domain reset sweep
  // -------------------------------------------------------------------------
  task automatic reset_apb_sweep();
    integer    k;
    integer    taken_count;
    real       duration;
    realtime   started;
    real       offset;
    reg [31:0] previous;
    reg [31:0] value;
    reg [31:0] bogus;
    reg [31:0] rdata;
    bit        error;
    bit        aborted;
    bit        taken;
    bit        completed;

    started = $realtime;
    apb_write(ADDR_SCRATCH, 32'h0000_A5A5, 0);
    duration = apb_done_time - started;
    taken_count = 0;

    for (k = 0; k < 20 && !finished; k = k + 1) begin
      previous = noise_word();
      value = previous ^ 32'h00FF_FF00;
      bogus = previous ^ 32'hFF00_00FF;
      apb_write(ADDR_SCRATCH, previous, 0);
      offset = 0.5 + (duration + 10.0) * k / 19.0;
      completed = 0;
      @(posedge pclk);
      fork
        apb_transfer(1, ADDR_SCRATCH, value, rdata, error, aborted, 1);
        begin
          #(1.0 + offset);
          presetn = 0;
        end
      join
      completed = !aborted;
      if (completed && error)
        fail("write answered with pslverr around presetn");

      // no access is taken while presetn is low
      @(posedge pclk);
      #(1.0);
      apb_psel = 1;
      apb_pwrite = 1;
      apb_paddr = ADDR_SCRATCH;
      apb_pwdata = bogus;
      @(posedge pclk);
      #(1.0);
      apb_penable = 1;
      repeat (2) @(posedge pclk);
      #(1.0);
      apb_idle();
      #(7.3 + 1.1 * k);
      presetn = 1;

      // first pclk cycle after the release
      apb_read(ADDR_SCRATCH, rdata, error);
      if (error)
        fail("first access after presetn answered with pslverr");
      taken = rdata === value;
      if (rdata !== previous && rdata !== value)
        fail($sformatf("SCRATCH %h after presetn, expected %h or %h", rdata, previous, value));
      if (completed && !taken)
        fail("write completed previous presetn but did not stand");
      if (offset < pclk_period - 2.0 && taken)
        fail("write taken although presetn came previous its first pclk edge");
      if (taken)
        taken_count = taken_count + 1;
      repeat (3) @(posedge pclk);
    end
    if (taken_count == 0 || taken_count == 20)
      fail($sformatf("presetn sweep took %0d of 20 writes, so it missed the capture points",
                     taken_count));
  endtask

  // -------------------------------------------------------------------------
  // Main sequence
  // -------------------------------------------------------------------------
  task automatic identify();
    reg [31:0] id;
    reg [31:0] caps;
    bit error;
    apb_read(ADDR_ID, id, error);
    if (error)
      fail("ID read with pslverr");
    apb_read(ADDR_CAPS, caps, error);
    if (error)
      fail("CAPS read with pslverr");
    if (id[31:8] !== ID_BASE[31:8] || id[7:0] < 3 || id[7:0] > 5)
      fail($sformatf("ID %h", id));
    stages = id[3:0];
    if (caps[3:0] != stages || caps[7:4] != stages + 4)
      fail($sformatf("CAPS %h with ID %h", caps, id));
  endtask

  initial begin : watchdog
    real limit;
    wait (end_index > 0);
    limit = (end_index + 4000) * clk_period + 20000.0;
    #(limit);
    fail("watchdog: the run did not end");
    finish_run();
  end

  initial begin : main
    integer ch;
    wait (settings_done);
    noise_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'd1 + seed);
    end_index = -1;
    apb_monitor = 0;
    time_seen = 0;
    for (ch = 0; ch < 2; ch = ch + 1) begin
      set_next[ch] = 0;
      reset_parameters_from[ch] = 32'h7FFF_FFFF;
      update_time_seen[ch] = 0;
      update_time_last[ch] = 0;
    end
    rst_n = 0;
    presetn = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    adc_i_valid = 0;
    adc_i_code = 0;
    ref_i_valid = 0;
    ref_i_code = 0;
    adc_q_valid = 0;
    adc_q_code = 0;
    ref_q_valid = 0;
    ref_q_code = 0;
    apb_idle();

    load_shared();
    #(97.3);
    presetn = 1;
    #(11.9);
    rst_n = 1;
    repeat (4) @(posedge pclk);
    apb_monitor = 1;
    identify();
    if (stages != 0) begin
      load_staged();
      check_reference_function();
      advance_set(0, 0);
      advance_set(1, 0);
      repeat (2) @(posedge clk);
      monitor_outputs = 1;
      @(posedge clk);
      streaming = 1;
      run_events();
    end
    repeat (LATENCY + 4) @(posedge clk);
    finish_run();
  end

endmodule
