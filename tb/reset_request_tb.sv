`timescale 1ns/1ps

module reset_request_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_CAP_OFFSET = 12'h008;
  localparam logic [11:0] REG_START_BIN  = 12'h00C;
  localparam logic [11:0] REG_STATUS     = 12'h010;
  localparam logic [11:0] REG_EVENTS     = 12'h014;
  localparam logic [11:0] REG_NCO_FREQ   = 12'h020;
  localparam logic [11:0] REG_MEM_ADDR   = 12'h040;
  localparam logic [11:0] REG_MEM_CMD    = 12'h044;
  localparam logic [11:0] REG_MEM_DATA   = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h5052_4631;

  localparam int STATUS_BUSY        = 0;
  localparam int STATUS_CORE_RST    = 1;
  localparam int STATUS_CFG_PENDING = 2;
  localparam int STATUS_FILT_RUN    = 3;
  localparam int STATUS_CFG_VALID   = 4;

  localparam int EVENT_STROBE_IGN = 0;

  localparam int  APB_WAIT_LIMIT    = 3000;
  localparam int  STATUS_POLL_LIMIT = 2000;
  localparam int  PRINT_LIMIT       = 60;
  localparam int  OFFSET_STEPS      = 10;
  localparam real STEP_CLK_SHARE    = 0.3;      // offset step in clk periods
  localparam real RESET_EXTRA_NS    = 0.3;      // over four pclk cycles
  localparam int  QUIET_CYCLES      = 1000;     // FILT_RUN watched this long after the copy

  // A copy of the reset values leaves pclk at release edge 4 at the
  // earliest, and CFG_VALID returns through two pclk stages, so a STATUS
  // read set up at edge 5 or earlier still shows the reset's CFG_VALID of 0.
  localparam int CFG_VALID_QUIET_EDGE = 5;

  // Patterns of the memory trials
  localparam int            TARGET_MACRO = 5;
  localparam int            TARGET_ROW   = 7;
  localparam logic [127:0]  ZERO_ROW_WORD   = 128'h0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0;
  localparam logic [127:0]  TARGET_OLD_WORD = 128'h1357_9BDF_2468_ACE0_FDB9_7531_0ECA_8642;
  localparam logic [127:0]  TARGET_NEW_WORD = 128'hA5A5_5A5A_C3C3_3C3C_9696_6969_F00F_0FF0;

  // Values of the core copy test
  localparam int  MACRO_TWIDDLE  = 14;
  localparam int  BIN_BEFORE     = 100;     // copied before the core reset
  localparam int  BIN_CUT        = 200;     // its copy cut by the core reset
  localparam int  BIN_IN_RESET   = 300;     // written during the core reset
  localparam int  TONE_BIN       = 350;     // DFT index of the input tone
  localparam real TONE_AMPLITUDE = 8000.0;
  localparam real BEAT_NS        = 1000.0 / 245.76;
  localparam int  STROBE_CYCLES  = 16;
  localparam int  STREAM_BINS    = 839;
  localparam int  OCCASION_LIMIT = 1200000; // clk cycles from the release to the last bin
  localparam real CORE_FALL_NS   = 1.0;     // rst_n after the end of the cut write
  localparam int  EVENT_ID_ERR   = 1;
  localparam int  EVENT_FILT_OVF = 2;

  // CLOCKS, RESETS AND PINS
  real          period_ns = 1.0;
  real          pclk_ns = 10.0;
  real          pclk_phase_ns = 3.25;
  real          reset_ns = -1.0;
  realtime      pclk_rise_ns = -1.0;
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;

  logic [31:0]  s_axis_smp_tdata = '0;
  logic         s_axis_smp_tvalid = 1'b0;
  logic [2:0]   s_axis_smp_tuser = '0;
  logic         occ_strobe = 1'b0;
  logic [63:0]  m_axis_bin_tdata;
  logic [7:0]   m_axis_bin_tkeep;
  logic [7:0]   m_axis_bin_tuser;
  logic         m_axis_bin_tlast;
  logic         m_axis_bin_tvalid;
  logic         m_axis_bin_tready = 1'b1;
  logic [255:0] txp_in_data = '0;
  logic         txp_in_valid = 1'b0;
  logic [255:0] txp_out_data;
  logic         txp_out_valid;
  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  prach_fde dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_smp_tdata  (s_axis_smp_tdata),
    .s_axis_smp_tvalid (s_axis_smp_tvalid),
    .s_axis_smp_tuser  (s_axis_smp_tuser),
    .occ_strobe        (occ_strobe),
    .m_axis_bin_tdata  (m_axis_bin_tdata),
    .m_axis_bin_tkeep  (m_axis_bin_tkeep),
    .m_axis_bin_tuser  (m_axis_bin_tuser),
    .m_axis_bin_tlast  (m_axis_bin_tlast),
    .m_axis_bin_tvalid (m_axis_bin_tvalid),
    .m_axis_bin_tready (m_axis_bin_tready),
    .txp_in_data       (txp_in_data),
    .txp_in_valid      (txp_in_valid),
    .txp_out_data      (txp_out_data),
    .txp_out_valid     (txp_out_valid),
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_addr          (apb_addr),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // RUN STATE
  string  test_name = "";
  int     errors = 0;
  int     trials = 0;
  longint cycle = 0;
  longint watchdog_cycles = 2000000;
  bit     finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d trials, %0d clk cycles", test_name, trials, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d bench errors", errors);
    end
    $finish;
  endfunction

  // PLUSARGS AND CLOCKS
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    if ($value$plusargs("pclk_ns=%s", text))
      pclk_ns = text.atoreal();
    if ($value$plusargs("pclk_phase_ns=%s", text))
      pclk_phase_ns = text.atoreal();
    if ($value$plusargs("reset_ns=%s", text))
      reset_ns = text.atoreal();
    if ($value$plusargs("test=%s", text))
      test_name = text;

    // The minimum length, four pclk cycles and at least 40 ns, unless given
    if (reset_ns < 0.0)
      reset_ns = (4.0 * pclk_ns > 40.0 ? 4.0 * pclk_ns : 40.0) + RESET_EXTRA_NS;
    $display("test %s, clk period %0.3f ns, pclk period %0.2f ns, pclk phase %0.2f ns, presetn low %0.2f ns",
             test_name, period_ns, pclk_ns, pclk_phase_ns, reset_ns);
    // Each edge is placed at its own time, so that rounding to the time
    // precision does not pile up over a run.
    fork
      for (longint half = 1; ; half++) begin
        #(0.5 * period_ns * real'(half) - $realtime);
        clk = ~clk;
      end
      for (longint half = 0; ; half++) begin
        #(pclk_phase_ns + 0.5 * pclk_ns * real'(half) - $realtime);
        pclk = ~pclk;
        if (pclk)
          pclk_rise_ns = $realtime;
      end
    join_none
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
  end

  // Rising pclk edges fall at pclk_phase_ns + k pclk_ns, so an edge's index
  // follows from its time.
  function automatic longint pclk_index(input realtime at);
    return longint'($floor((at - pclk_phase_ns) / pclk_ns + 0.5));
  endfunction

  function automatic realtime pclk_edge_time(input longint index);
    return pclk_phase_ns + pclk_ns * real'(index);
  endfunction

  function automatic longint edge_after(input realtime at);
    return pclk_index(at) + (pclk_edge_time(pclk_index(at)) < at ? 1 : 0);
  endfunction

  // Distance from a time to the nearest clk or pclk edge
  function automatic real edge_distance(input realtime at);
    real clk_frac;
    real pclk_frac;
    clk_frac = at - 0.5 * period_ns * $floor(at / (0.5 * period_ns));
    if (0.5 * period_ns - clk_frac < clk_frac)
      clk_frac = 0.5 * period_ns - clk_frac;
    pclk_frac = at - pclk_edge_time(pclk_index(at));
    if (pclk_frac < 0.0)
      pclk_frac = -pclk_frac;
    return clk_frac < pclk_frac ? clk_frac : pclk_frac;
  endfunction

  // SAMPLE SOURCE AND STROBE
  // The tone source sends one beat of each of the eight streams per sample
  // instant at 245.76 Msps in time, whatever the clk period. Every stream
  // carries the same tone, which lies exactly on DFT index TONE_BIN.
  longint  strobe_edge = -1;
  bit      strobes_on = 1'b0;
  longint  strobe_from = 0;
  bit      tone_on = 1'b0;
  longint  beat_count = 0;
  realtime next_beat_ns = 0.0;

  always @(negedge clk)
    occ_strobe <= cycle == strobe_edge || (strobes_on && (cycle - strobe_from) % STROBE_CYCLES == 0);

  always @(negedge clk) begin
    real angle;
    s_axis_smp_tvalid <= 1'b0;
    if (tone_on && $realtime >= next_beat_ns) begin
      angle = 2.0 * 3.141592653589793 * real'(((beat_count / 8) * TONE_BIN) % 24576) / 24576.0;
      s_axis_smp_tdata <= {16'($rtoi($floor(TONE_AMPLITUDE * $sin(angle) + 0.5))),
                           16'($rtoi($floor(TONE_AMPLITUDE * $cos(angle) + 0.5)))};
      s_axis_smp_tuser <= 3'(beat_count % 8);
      s_axis_smp_tvalid <= 1'b1;
      beat_count++;
      next_beat_ns += BEAT_NS;
    end
  end

  // BIN STREAM
  // The largest bin of each stream is kept, and strobes stop at the first beat
  int     stream_bins [8];
  int     peak_bin [8];
  longint peak_power [8];
  bit     bins_unknown = 1'b0;

  initial
    for (int stream = 0; stream < 8; stream++) begin
      stream_bins[stream] = 0;
      peak_bin[stream] = -1;
      peak_power[stream] = -1;
    end

  always @(posedge clk)
    if (m_axis_bin_tvalid === 1'b1 && m_axis_bin_tready) begin
      int stream;
      stream = int'(m_axis_bin_tuser[2:0]);
      strobes_on <= 1'b0;
      if ($isunknown({m_axis_bin_tdata, m_axis_bin_tuser, m_axis_bin_tlast}))
        bins_unknown = 1'b1;
      for (int half = 0; half < 2; half++)
        if (stream_bins[stream] < STREAM_BINS) begin
          logic signed [15:0] real_part;
          logic signed [15:0] imaginary;
          longint             power;
          real_part = m_axis_bin_tdata[32 * half +: 16];
          imaginary = m_axis_bin_tdata[32 * half + 16 +: 16];
          power = longint'(real_part) * longint'(real_part) + longint'(imaginary) * longint'(imaginary);
          if (power > peak_power[stream]) begin
            peak_power[stream] = power;
            peak_bin[stream] = stream_bins[stream];
          end
          stream_bins[stream]++;
        end
    end

  // RESPONSE TIMING
  // PREADY and PSLVERR come from registers, so they may change only at a
  // rising pclk edge, and PSLVERR is high only beside a high PREADY.
  bit responses_checked = 1'b0;

  always @(apb_ready or apb_slverr)
    if (responses_checked && $realtime != pclk_rise_ns)
      fail($sformatf("PREADY %b, PSLVERR %b changed between pclk edges", apb_ready, apb_slverr));

  always @(negedge pclk)
    if (responses_checked && apb_slverr !== 1'b0 && apb_ready !== 1'b1)
      fail($sformatf("PSLVERR %b while PREADY is %b", apb_slverr, apb_ready));

  // APB MASTER
  // One process drives the bus. In abandon mode it drops a transfer that is
  // still waiting when presetn falls, as a master in the same reset does;
  // otherwise it waits for PREADY whatever presetn does.
  bit          abandon_mode = 1'b0;
  bit          request_pending = 1'b0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic        response_error;
  bit          response_abandoned;
  realtime     setup_time = 0.0;
  realtime     end_time = 0.0;

  initial begin : apb_master
    int waits;
    forever begin
      wait (request_pending);
      @(negedge pclk);
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = request_write;
      apb_addr = request_address;
      apb_wdata = request_write ? request_data : 32'd0;
      @(posedge pclk);
      setup_time = $realtime;
      @(negedge pclk);
      apb_enable = 1'b1;
      @(posedge pclk);
      waits = 0;
      response_abandoned = 1'b0;
      while (apb_ready !== 1'b1) begin
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("PREADY stuck low on access to %03h", request_address));
          finish_run();
        end
        if (abandon_mode && presetn !== 1'b1) begin
          response_abandoned = 1'b1;
          break;
        end
        @(posedge pclk);
      end
      response_data = apb_rdata;
      response_error = apb_slverr;
      end_time = $realtime;
      if (!response_abandoned && $isunknown({response_error, response_data}))
        fail($sformatf("unknown APB response from %03h", request_address));
      @(negedge pclk);
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'b0;
      request_pending = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    request_write = write;
    request_address = address;
    request_data = data;
    request_pending = 1'b1;
    wait (!request_pending);
    read_data = response_data;
    error = response_error;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write %08h to %03h ended with PSLVERR", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %03h ended with PSLVERR", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== value)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data, value));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int poll = 0; poll < STATUS_POLL_LIMIT; poll++) begin
      read_register(REG_STATUS, data);
      if ((data & mask) == (value & mask))
        return;
    end
    fail({"STATUS never showed ", what});
    finish_run();
  endtask

  task automatic wait_idle();
    wait_status((32'h1 << STATUS_CFG_PENDING) | (32'h1 << STATUS_BUSY), 32'h0, "the core idle");
  endtask

  task automatic wait_cycles(input longint count);
    longint end_cycle;
    end_cycle = cycle + count;
    while (cycle < end_cycle)
      @(negedge clk);
  endtask

  // MEMORY ACCESS
  task automatic memory_write(input int macro, input int row, input logic [127:0] word);
    write_register(REG_MEM_ADDR, {20'd0, 4'(macro), 8'(row)});
    for (int lane = 0; lane < 4; lane++)
      write_register(REG_MEM_DATA + 12'(4 * lane), word[32 * lane +: 32]);
    write_register(REG_MEM_CMD, 32'd2);
  endtask

  task automatic memory_read(input int macro, input int row, output logic [127:0] word);
    logic [31:0] data;
    write_register(REG_MEM_ADDR, {20'd0, 4'(macro), 8'(row)});
    write_register(REG_MEM_CMD, 32'd1);
    for (int lane = 0; lane < 4; lane++) begin
      read_register(REG_MEM_DATA + 12'(4 * lane), data);
      word[32 * lane +: 32] = data;
    end
  endtask

  // PRESETN
  // The pin falls at fall_ns and stays low for reset_ns. Both edges are kept
  // clear of clk and pclk edges, where their order against the pin would
  // rest on the simulator, and the low time only grows.
  realtime fall_time = 0.0;
  realtime release_time = 0.0;
  bit      released = 1'b1;

  task automatic presetn_pulse(input realtime fall_ns);
    real low_ns;
    released = 1'b0;
    while (edge_distance(fall_ns) < 0.05)
      fall_ns += 0.07;
    low_ns = reset_ns;
    while (edge_distance(fall_ns + low_ns) < 0.05)
      low_ns += 0.07;
    #(fall_ns - $realtime);
    presetn = 1'b0;
    fall_time = $realtime;
    #(low_ns);
    presetn = 1'b1;
    release_time = $realtime;
    released = 1'b1;
  endtask

  // Release edge of a setup time, edge 1 being the first after the rise
  function automatic longint release_edge(input realtime at);
    return pclk_index(at) - edge_after(release_time) + 1;
  endfunction

  // STATUS FROM THE RELEASE
  // Polls STATUS from the release until the copy of the reset values is done.
  // CFG_VALID must read 0 up to CFG_VALID_QUIET_EDGE, and FILT_RUN must stay 0.
  task automatic watch_release(input string what);
    logic [31:0] data;
    longint      edge_number;
    wait (released);
    if (apb_ready !== 1'b1 || apb_slverr !== 1'b0)
      fail($sformatf("%s: PREADY %b, PSLVERR %b at the release", what, apb_ready, apb_slverr));
    for (int poll = 0; poll < STATUS_POLL_LIMIT; poll++) begin
      read_register(REG_STATUS, data);
      edge_number = release_edge(setup_time);
      if (data[STATUS_CFG_VALID] === 1'b1 && edge_number <= CFG_VALID_QUIET_EDGE)
        fail($sformatf("%s: STATUS set up at release edge %0d reads %05b, CFG_VALID before the copy of the reset values",
                       what, edge_number, data[4:0]));
      if (data[STATUS_FILT_RUN] !== 1'b0)
        fail($sformatf("%s: STATUS set up at release edge %0d reads %05b, filters running after presetn",
                       what, edge_number, data[4:0]));
      if (data[STATUS_CFG_VALID] === 1'b1 && data[STATUS_CFG_PENDING] === 1'b0
          && data[STATUS_CORE_RST] === 1'b0)
        return;
    end
    fail($sformatf("%s: STATUS never showed the copy after presetn", what));
    finish_run();
  endtask

  // RESET VALUES
  task automatic expect_reset_values(input string what);
    expect_register(REG_CTRL, 32'd0, what);
    expect_register(REG_CAP_OFFSET, 32'd0, what);
    expect_register(REG_START_BIN, 32'd0, what);
    for (int s = 0; s < 8; s++)
      expect_register(REG_NCO_FREQ + 12'(4 * s), 32'd0, what);
    expect_register(REG_MEM_ADDR, 32'd0, what);
    for (int lane = 0; lane < 4; lane++)
      expect_register(REG_MEM_DATA + 12'(4 * lane), 32'd0, what);
    expect_register(REG_EVENTS, 32'd0, what);
    expect_register(REG_ID, ID_VALUE, what);
  endtask

  // The core acts on the reset values: the filters stay off, and a strobe
  // is ignored.
  task automatic expect_reset_behaviour(input string what);
    logic [31:0] data;
    longint      end_cycle;
    end_cycle = cycle + QUIET_CYCLES;
    while (cycle < end_cycle) begin
      read_register(REG_STATUS, data);
      if (data[STATUS_FILT_RUN] !== 1'b0 || data[STATUS_BUSY] !== 1'b0)
        fail($sformatf("%s: STATUS reads %05b after the copy of the reset values", what, data[4:0]));
    end
    strobe_edge = cycle + 3;
    wait_cycles(100);
    read_register(REG_EVENTS, data);
    if (data[EVENT_STROBE_IGN] !== 1'b1)
      fail($sformatf("%s: EVENTS reads %04b after a strobe, STROBE_IGN expected", what, data[3:0]));
    write_register(REG_EVENTS, 32'hF);
    wait_idle();
    expect_register(REG_EVENTS, 32'd0, {what, ", events cleared"});
  endtask

  // RST_N
  // Same placement as presetn, clear of clk and pclk edges
  task automatic core_reset_pulse(input realtime fall_ns);
    real low_ns;
    released = 1'b0;
    while (edge_distance(fall_ns) < 0.05)
      fall_ns += 0.07;
    low_ns = reset_ns;
    while (edge_distance(fall_ns + low_ns) < 0.05)
      low_ns += 0.07;
    #(fall_ns - $realtime);
    rst_n = 1'b0;
    fall_time = $realtime;
    #(low_ns);
    rst_n = 1'b1;
    release_time = $realtime;
    released = 1'b1;
  endtask

  // TWIDDLES
  function automatic logic [63:0] twiddle_word(input int m);
    logic [63:0] word;
    real         angle;
    int          cosine;
    int          sine;
    word = '0;
    for (int half = 0; half < 2; half++) begin
      angle = 2.0 * 3.141592653589793 * real'(2 * m + half) / 512.0;
      cosine = $rtoi($floor(32767.0 * $cos(angle) + 0.5));
      sine = $rtoi($floor(32767.0 * $sin(angle) + 0.5));
      word[32 * half +: 32] = {sine[15:0], cosine[15:0]};
    end
    return word;
  endfunction

  task automatic load_twiddles();
    logic [63:0] word;
    for (int m = 0; m < 128; m++) begin
      word = twiddle_word(m);
      write_register(REG_MEM_ADDR, {20'd0, 4'(MACRO_TWIDDLE), 8'(m)});
      write_register(REG_MEM_DATA, word[31:0]);
      write_register(REG_MEM_DATA + 12'd4, word[63:32]);
      write_register(REG_MEM_CMD, 32'd2);
    end
  endtask

  // Offset k of the sweep, in steps of a fraction of a clk period from just
  // after a pclk edge
  function automatic real sweep_offset(input int step);
    return 0.15 + STEP_CLK_SHARE * period_ns * real'(step);
  endfunction

  // MEMORY TRIALS
  // MEM_CMD is set up at edge S and mem_req rises at S + 1. presetn falls
  // just after edge S - 1, S or S + 1, with the sweep's offset.
  int written_count = 0;
  int unwritten_count = 0;
  int answered_count = 0;

  task automatic memory_trial(input int anchor, input int step, input bit write_command);
    logic [31:0]  unused;
    logic         error;
    logic [127:0] word;
    realtime      fall_ns;
    longint       setup_edge;
    bit           answered;
    string        what;

    trials++;
    what = $sformatf("%s command, presetn %0d edge%s %s setup plus %0.2f ns, master %s",
                     write_command ? "write" : "read", anchor < 0 ? -anchor : anchor,
                     anchor == 1 || anchor == -1 ? "" : "s", anchor < 0 ? "before" : "after",
                     sweep_offset(step), abandon_mode ? "abandons" : "waits");
    wait_idle();
    memory_write(0, 0, ZERO_ROW_WORD);
    memory_write(TARGET_MACRO, TARGET_ROW, TARGET_OLD_WORD);
    write_register(REG_MEM_ADDR, {20'd0, 4'(TARGET_MACRO), 8'(TARGET_ROW)});
    for (int lane = 0; lane < 4; lane++)
      write_register(REG_MEM_DATA + 12'(4 * lane), TARGET_NEW_WORD[32 * lane +: 32]);
    wait_idle();

    // The command, with presetn timed from its setup edge
    @(posedge pclk);
    setup_edge = pclk_index($realtime) + 1;
    fall_ns = pclk_edge_time(setup_edge + anchor) + sweep_offset(step);
    released = 1'b0;
    fork
      presetn_pulse(fall_ns);
    join_none
    apb_access(1'b1, REG_MEM_CMD, write_command ? 32'd2 : 32'd1, unused, error);
    if (pclk_index(setup_time) != setup_edge)
      fail($sformatf("%s: MEM_CMD set up at edge %0d, planned %0d", what, pclk_index(setup_time),
                     setup_edge));
    answered = !response_abandoned && error === 1'b0;

    // A waiting command that the core has not answered ends with PSLVERR at
    // N + 3, N being the first edge that samples presetn low.
    if (!response_abandoned && !answered && pclk_index(end_time) != edge_after(fall_time) + 3)
      fail($sformatf("%s: command ended with PSLVERR at edge %0d, presetn sampled low first at edge %0d",
                     what, pclk_index(end_time), edge_after(fall_time)));
    watch_release(what);

    // Bank 0 row 0 keeps its pattern, and the target row holds its old
    // pattern or, after an answered write, the written word.
    expect_reset_values(what);
    memory_read(0, 0, word);
    if (word !== ZERO_ROW_WORD)
      fail($sformatf("%s: bank 0 row 0 reads %032h after presetn", what, word));
    memory_read(TARGET_MACRO, TARGET_ROW, word);
    if (write_command && answered ? word !== TARGET_NEW_WORD
        : word !== TARGET_OLD_WORD && (word !== TARGET_NEW_WORD || !write_command))
      fail($sformatf("%s: macro %0d row %0d reads %032h, command %s", what, TARGET_MACRO, TARGET_ROW,
                     word, answered ? "answered" : "not answered"));
    if (write_command && word === TARGET_NEW_WORD)
      written_count++;
    else if (write_command)
      unwritten_count++;
    if (answered)
      answered_count++;
  endtask

  // CONFIGURATION TRIALS
  // The write is set up at edge S and lands at S + 1, and the copy request
  // rises at S + 2. presetn falls just after edge S + 1 or S + 2, with the
  // sweep's offset.
  typedef enum int {
    TARGET_CTRL,
    TARGET_NCO,
    TARGET_START_BIN
  } target_t;

  task automatic config_trial(input int anchor, input int step, input target_t target);
    logic [31:0] unused;
    logic        error;
    logic [11:0] address;
    logic [31:0] data;
    realtime     fall_ns;
    longint      setup_edge;
    string       what;

    trials++;
    case (target)
      TARGET_CTRL:      {address, data} = {REG_CTRL, 32'h1};
      TARGET_NCO:       {address, data} = {REG_NCO_FREQ + 12'd12, 32'h2345_6789};
      default:          {address, data} = {REG_START_BIN, 32'd1200};
    endcase
    what = $sformatf("write %08h to %03h, presetn %0d edges after setup plus %0.2f ns", data, address,
                     anchor, sweep_offset(step));
    wait_idle();

    @(posedge pclk);
    setup_edge = pclk_index($realtime) + 1;
    fall_ns = pclk_edge_time(setup_edge + anchor) + sweep_offset(step);
    released = 1'b0;
    fork
      presetn_pulse(fall_ns);
    join_none
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0 || pclk_index(setup_time) != setup_edge)
      fail($sformatf("%s: set up at edge %0d (planned %0d), PSLVERR %b", what, pclk_index(setup_time),
                     setup_edge, error));
    watch_release(what);

    expect_reset_values(what);
    expect_reset_behaviour(what);
  endtask

  // TESTS
  task automatic test_memory();
    for (int mode = 0; mode < 2; mode++) begin
      abandon_mode = mode == 1;
      for (int anchor = -1; anchor <= 1; anchor++)
        for (int step = 0; step < OFFSET_STEPS; step++)
          memory_trial(anchor, step, (step + mode) % 4 != 3);
    end
    abandon_mode = 1'b0;

    // The sweep must straddle the core's take of the request, or it would
    // not try a request that is still pending at the reset.
    $display("write commands: %0d reached the row, %0d did not; %0d commands answered",
             written_count, unwritten_count, answered_count);
    if (written_count == 0 || unwritten_count == 0)
      fail("the offsets do not straddle the take of the write command");
  endtask

  task automatic test_config();
    for (int anchor = 1; anchor <= 2; anchor++)
      for (int step = 0; step < OFFSET_STEPS; step++)
        config_trial(anchor, step, target_t'((step + anchor) % 3));
  endtask

  // CORE RESET DURING A COPY
  // The START_BIN write of BIN_CUT lands at edge S + 1 and its copy request
  // rises at S + 2, after rst_n has fallen 1 ns past S + 1. BIN_IN_RESET is
  // written during the core reset, and strobes come every STROBE_CYCLES clk
  // cycles from the release. The first accepted occasion must carry the
  // copy that follows the reset, so the tone must peak at output bin
  // TONE_BIN - BIN_IN_RESET in every stream.
  task automatic test_core_copy();
    logic [31:0] data;
    longint      setup_edge;
    longint      end_cycle;
    int          start_seen;

    trials++;
    load_twiddles();
    write_register(REG_CTRL, 32'h1);
    tone_on = 1'b1;
    next_beat_ns = $realtime;
    write_register(REG_START_BIN, BIN_BEFORE);
    wait_status((32'h1 << STATUS_CFG_PENDING) | (32'h1 << STATUS_FILT_RUN), 32'h1 << STATUS_FILT_RUN,
                "the filters running");

    @(posedge pclk);
    setup_edge = pclk_index($realtime) + 1;
    fork
      core_reset_pulse(pclk_edge_time(setup_edge + 1) + CORE_FALL_NS);
    join_none
    write_register(REG_START_BIN, BIN_CUT);
    if (pclk_index(setup_time) != setup_edge || pclk_index(end_time) != setup_edge + 1)
      fail($sformatf("START_BIN write of %0d set up at edge %0d and ended at %0d, planned %0d and %0d",
                     BIN_CUT, pclk_index(setup_time), pclk_index(end_time), setup_edge, setup_edge + 1));
    write_register(REG_START_BIN, BIN_IN_RESET);
    if (released || rst_n !== 1'b0)
      fail($sformatf("START_BIN write of %0d ended at %0.3f ns, after the core reset", BIN_IN_RESET,
                     end_time));

    wait (released);
    @(negedge clk);
    strobe_from = cycle;
    strobes_on = 1'b1;
    end_cycle = cycle + OCCASION_LIMIT;
    while (stream_bins[7] < STREAM_BINS && cycle < end_cycle)
      wait_cycles(1000);
    strobes_on = 1'b0;

    if (bins_unknown)
      fail("unknown bin stream");
    for (int stream = 0; stream < 8; stream++) begin
      start_seen = TONE_BIN - peak_bin[stream];
      if (stream_bins[stream] != STREAM_BINS)
        fail($sformatf("stream %0d sent %0d bins", stream, stream_bins[stream]));
      else if (start_seen != BIN_IN_RESET)
        fail($sformatf("stream %0d peaks at bin %0d, START_BIN %0d in the occasion, %0d written during the core reset",
                       stream, peak_bin[stream], start_seen, BIN_IN_RESET));
    end
    $display("first occasion: tone at bin %0d of stream 0, START_BIN %0d", peak_bin[0],
             TONE_BIN - peak_bin[0]);

    wait_idle();
    expect_register(REG_START_BIN, BIN_IN_RESET, "after the occasion");
    read_register(REG_EVENTS, data);
    if (data[EVENT_ID_ERR] !== 1'b0 || data[EVENT_FILT_OVF] !== 1'b0)
      fail($sformatf("EVENTS reads %04b after the occasion", data[3:0]));
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(reset_ns + 17.0);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_status((32'h1 << STATUS_CORE_RST) | (32'h1 << STATUS_CFG_PENDING)
                | (32'h1 << STATUS_CFG_VALID), 32'h1 << STATUS_CFG_VALID, "the copy after power-up");
    responses_checked = 1'b1;
    expect_register(REG_ID, ID_VALUE, "power up");
  endtask

  initial begin : main
    #0.01;
    power_up();
    case (test_name)
      "memory": test_memory();
      "config": test_config();
      "core_copy": test_core_copy();
      default:  fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
