`timescale 1ns/1ps

module occ_done_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_CAP_OFFSET = 12'h008;
  localparam logic [11:0] REG_STATUS     = 12'h010;
  localparam logic [11:0] REG_EVENTS     = 12'h014;
  localparam logic [11:0] REG_NCO_FREQ   = 12'h020;
  localparam logic [11:0] REG_MEM_ADDR   = 12'h040;
  localparam logic [11:0] REG_MEM_CMD    = 12'h044;
  localparam logic [11:0] REG_MEM_DATA   = 12'h050;

  localparam int STATUS_BUSY        = 0;
  localparam int STATUS_CORE_RST    = 1;
  localparam int STATUS_CFG_PENDING = 2;
  localparam int STATUS_FILT_RUN    = 3;
  localparam int STATUS_CFG_VALID   = 4;

  localparam int EVENT_STROBE_IGN = 0;
  localparam int EVENT_OCC_DONE   = 3;

  localparam logic [3:0] EVENTS_NONE     = 4'b0000;
  localparam logic [3:0] EVENTS_DONE     = 4'b1000;
  localparam logic [3:0] EVENTS_IGNORED  = 4'b0001;
  localparam logic [3:0] EVENTS_BOTH     = 4'b1001;

  localparam int    MACRO_TWIDDLE     = 14;
  localparam int    BEATS_PER_STREAM  = 420;
  localparam int    APB_WAIT_LIMIT    = 3000;
  localparam int    STATUS_POLL_LIMIT = 20000;
  localparam int    ORDER_POLL_LIMIT  = 200;
  localparam int    PACE_HUNDREDTHS   = 407;
  localparam int    PRINT_LIMIT       = 60;
  localparam real   POLL_NS           = 40.0;
  localparam real   PCLK_NS           = 10.0;
  localparam real   RESET_NS          = 40.3;
  localparam int    CLEAR_SWEEP_FIRST = -8;
  localparam int    CLEAR_SWEEP_LAST  = 160;
  localparam int    STALL_CYCLES      = 50;
  localparam int    LONG_STALL_CYCLES = 20000;
  localparam real   TRANSIT_DELAY_NS  = 0.2;
  localparam longint OCCASION_CYCLES  = 1300000;

  // CLOCKS, RESETS AND PINS
  real          period_ns = 1.0;
  real          pclk_phase_ns = 3.25;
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
  string       test_name = "";
  int unsigned seed = 1;
  int          edge_offset = 0;
  int          errors = 0;
  longint      cycle = 0;
  longint      watchdog_cycles = 400000;
  bit          checks_on = 1'b0;
  bit          finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d clk cycles", test_name, cycle);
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
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("pclk_phase_ns=%s", text))
      pclk_phase_ns = text.atoreal();
    if (!$value$plusargs("offset=%d", edge_offset))
      edge_offset = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 7 + test_name.len() * 7919 + edge_offset * 131;
    void'($urandom(seed));
    $display("test %s, offset %0d, seed %0d, clk period %0.3f ns, pclk phase %0.2f ns", test_name,
             edge_offset, seed, period_ns, pclk_phase_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever begin
          pclk = 1'b1;
          #(PCLK_NS / 2.0);
          pclk = 1'b0;
          #(PCLK_NS / 2.0);
        end
      end
    join_none
  end

  // Each posedge block reads cycle as the index of its own edge. A signal
  // driven at the negedge where cycle is N is sampled at edge N.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
  end

  // SAMPLE SOURCE
  // One beat per stream and sample instant, stream 0 first, at 4.07 cycles a
  // beat on average. The count of streams changes only while the filters are
  // stopped, and then starts again from stream 0.
  bit          source_on = 1'b1;
  int          source_streams = 8;
  int          source_streams_next = 8;
  int          source_stream = 0;
  longint      source_due = 0;
  logic [15:0] source_count = '0;
  longint      strobe_edge = -1;

  always @(negedge clk) begin
    bit valid;
    valid = 1'b0;
    if (source_on && cycle * 100 >= source_due) begin
      if (source_stream == 0 && source_streams_next != source_streams)
        source_streams = source_streams_next;
      valid = 1'b1;
      s_axis_smp_tuser <= 3'(source_stream);
      s_axis_smp_tdata <= {source_count ^ 16'h5A5A, source_count};
      if (source_stream == source_streams - 1) begin
        source_stream = 0;
        source_count = source_count + 16'd37;
      end else begin
        source_stream++;
      end
      source_due = (cycle * 100 > source_due + 1000) ? cycle * 100 + PACE_HUNDREDTHS
                                                     : source_due + PACE_HUNDREDTHS;
    end
    s_axis_smp_tvalid <= valid;
    occ_strobe <= cycle == strobe_edge;
  end

  // BIN SINK
  bit     bins_expected = 1'b0;
  int     bins_streams = 8;
  int     bins_seen = 0;
  int     ready_percent = 100;
  longint release_edge = -1;
  longint last_transfer_edge = -1;
  int     stall_cycles = 0;
  longint stall_end = -1;
  bit     held_before = 1'b0;
  logic [80:0] held_payload = '0;

  function automatic void begin_bins(input int streams);
    bins_streams = streams;
    bins_seen = 0;
    bins_expected = 1'b1;
  endfunction

  // The last beat of every occasion is held until the test releases it. With
  // stall_cycles set, TREADY also drops from the edge after each other stream's
  // last beat, so the next stream's first reads land with TVALID low.
  always @(negedge clk) begin
    if (cycle == release_edge)
      m_axis_bin_tready <= 1'b1;
    else if (bins_expected && bins_seen == bins_streams * BEATS_PER_STREAM - 1)
      m_axis_bin_tready <= 1'b0;
    else if (cycle < stall_end)
      m_axis_bin_tready <= 1'b0;
    else if (ready_percent < 100)
      m_axis_bin_tready <= $urandom_range(99) < ready_percent;
    else
      m_axis_bin_tready <= 1'b1;
  end

  always @(posedge clk) begin
    logic [80:0] payload;
    int          stream;
    int          beat;
    payload = {m_axis_bin_tlast, m_axis_bin_tuser, m_axis_bin_tkeep, m_axis_bin_tdata};
    if (checks_on && rst_n && held_before
        && (m_axis_bin_tvalid !== 1'b1 || payload !== held_payload))
      fail("bin beat withdrawn or changed before it was accepted");
    if (checks_on && m_axis_bin_tvalid === 1'b1 && !bins_expected)
      fail("bin TVALID high with no occasion sending");
    if (m_axis_bin_tvalid === 1'b1 && m_axis_bin_tready === 1'b1 && bins_expected) begin
      stream = bins_seen / BEATS_PER_STREAM;
      beat = bins_seen % BEATS_PER_STREAM;
      if (m_axis_bin_tuser[2:0] !== 3'(stream) || m_axis_bin_tlast !== (beat == BEATS_PER_STREAM - 1)
          || m_axis_bin_tkeep !== ((beat == BEATS_PER_STREAM - 1) ? 8'h0F : 8'hFF))
        fail($sformatf("bin beat %0d: stream %0d, TLAST %b, TKEEP %02h; expected stream %0d beat %0d",
                       bins_seen, m_axis_bin_tuser[2:0], m_axis_bin_tlast, m_axis_bin_tkeep, stream,
                       beat));
      bins_seen++;
      last_transfer_edge = cycle;
      if (stall_cycles > 0 && beat == BEATS_PER_STREAM - 1 && stream < bins_streams - 1)
        stall_end = cycle + 1 + stall_cycles;
      if (bins_seen == bins_streams * BEATS_PER_STREAM)
        bins_expected = 1'b0;
    end
    held_before = rst_n && m_axis_bin_tvalid === 1'b1 && m_axis_bin_tready !== 1'b1;
    held_payload = payload;
  end

  // Outputs low from the first clk edge of a core reset
  bit rst_n_at_edge = 1'b1;

  always @(posedge clk) begin
    if (checks_on && !rst_n && !rst_n_at_edge
        && {m_axis_bin_tvalid, m_axis_bin_tlast, m_axis_bin_tkeep, m_axis_bin_tuser,
            m_axis_bin_tdata} !== '0)
      fail("bin stream outputs not low during a core reset");
    rst_n_at_edge <= rst_n;
  end

  // TRANSIT BUS
  // Words change every cycle, 0.2 ns after the rising edge (inside the 550 ps
  // input budget), so a stage clocked on the wrong edge passes a word one cycle
  // early. Valid is high three cycles in four.
  bit           transit_on = 1'b0;
  logic [63:0]  transit_state = 64'h9E37_79B9_7F4A_7C15;
  logic [255:0] transit_data [2];
  logic         transit_valid [2];
  logic [255:0] transit_held;
  bit           transit_loaded = 1'b0;
  int           transit_edges = 0;

  function automatic logic [63:0] xorshift(input logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  always @(posedge clk) begin
    if (transit_on || txp_in_valid) begin
      #(TRANSIT_DELAY_NS);
      for (int part = 0; part < 4; part++) begin
        transit_state = xorshift(transit_state);
        txp_in_data[64 * part +: 64] = transit_state;
      end
      txp_in_valid = transit_on && transit_state[1:0] != 2'b00;
    end
  end

  // Output against the input two edges before, in every cycle. Data seen with
  // valid low must be the last word delivered.
  always @(posedge clk) begin
    if (transit_edges == 2) begin
      if (txp_out_valid !== transit_valid[1])
        fail($sformatf("transit valid %b, sent %b two cycles before", txp_out_valid,
                       transit_valid[1]));
      else if (transit_valid[1] && txp_out_data !== transit_data[1])
        fail($sformatf("transit data %h, sent %h two cycles before", txp_out_data,
                       transit_data[1]));
      else if (!transit_valid[1] && transit_loaded && txp_out_data !== transit_held)
        fail("transit data changed with valid low");
      if (transit_valid[1]) begin
        transit_held = transit_data[1];
        transit_loaded = 1'b1;
      end
    end else begin
      transit_edges++;
    end
    transit_data[1] = transit_data[0];
    transit_valid[1] = transit_valid[0];
    transit_data[0] = txp_in_data;
    transit_valid[0] = txp_in_valid;
  end

  // APB MASTER
  longint access_end_cycle = 0;
  real    access_end_time = 0.0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error,
                            input bit at_once = 1'b0);
    int waits;
    if (!at_once)
      @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 32'd0;
    @(posedge pclk);
    @(negedge pclk);
    apb_enable = 1'b1;
    @(posedge pclk);
    waits = 0;
    while (apb_ready !== 1'b1) begin
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("PREADY stuck low on access to %03h", address));
        finish_run();
      end
      @(posedge pclk);
    end
    read_data = apb_rdata;
    error = apb_slverr;
    access_end_cycle = cycle;
    access_end_time = $realtime;
    if ($isunknown({error, read_data}))
      fail($sformatf("unknown APB response from %03h", address));
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write %08h to %03h ended with PSLVERR", data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input bit at_once = 1'b0);
    logic error;
    apb_access(1'b0, address, '0, data, error, at_once);
    if (error !== 1'b0)
      fail($sformatf("read of %03h ended with PSLVERR", address));
  endtask

  task automatic expect_events(input logic [3:0] value, input string what);
    logic [31:0] data;
    read_register(REG_EVENTS, data);
    if (data[3:0] !== value)
      fail($sformatf("%s: EVENTS reads %04b, expected %04b", what, data[3:0], value));
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value,
                               input string what);
    logic [31:0] data;
    read_register(REG_STATUS, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: STATUS reads %05b, expected %05b under mask %05b", what, data[4:0],
                     value[4:0], mask[4:0]));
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

  task automatic wait_copied();
    wait_status(32'h1 << STATUS_CFG_PENDING, 32'h0, "the copy done");
  endtask

  task automatic wait_ready_to_strobe();
    wait_status((32'h1 << STATUS_CFG_PENDING) | (32'h1 << STATUS_CFG_VALID)
                | (32'h1 << STATUS_FILT_RUN) | (32'h1 << STATUS_CORE_RST)
                | (32'h1 << STATUS_BUSY),
                (32'h1 << STATUS_CFG_VALID) | (32'h1 << STATUS_FILT_RUN),
                "the core idle with the filters running");
  endtask

  task automatic clear_events(input logic [3:0] bits);
    write_register(REG_EVENTS, {28'd0, bits});
    wait_copied();
  endtask

  task automatic wait_cycles(input longint count);
    longint end_cycle;
    end_cycle = cycle + count;
    while (cycle < end_cycle)
      #(POLL_NS);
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

  // RESETS
  // The first access after a reset starts its setup phase at the first pclk
  // edge. A core reset must leave EVENTS, BUSY and CFG_VALID at 0. After
  // presetn alone the registers may still answer 0, so OCC_DONE may read 0
  // or the value it keeps.
  task automatic reads_after_reset(input bit core, input bit done_kept, input string what);
    logic [31:0] events;
    logic [31:0] status;
    logic        error;
    apb_access(1'b0, REG_EVENTS, '0, events, error, 1'b1);
    if (error !== 1'b0)
      fail($sformatf("%s: EVENTS read in the first pclk cycle ended with PSLVERR", what));
    else if (core && events[3:0] !== 4'd0)
      fail($sformatf("%s: EVENTS reads %04b in the first pclk cycle", what, events[3:0]));
    else if (!core && events[EVENT_OCC_DONE] && !done_kept)
      fail($sformatf("%s: OCC_DONE reads 1 in the first pclk cycle", what));
    apb_access(1'b0, REG_STATUS, '0, status, error);
    if (error !== 1'b0)
      fail($sformatf("%s: STATUS read after the reset ended with PSLVERR", what));
    else if (core && (status[STATUS_BUSY] || status[STATUS_CFG_VALID]))
      fail($sformatf("%s: STATUS reads %05b just after the core reset", what, status[4:0]));
  endtask

  task automatic reset_pulse(input bit core, input bit apb, input bit done_kept, input string what);
    real started;
    started = $realtime;
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    if (core) begin
      @(posedge clk);
      #(period_ns / 4.0);
      bins_expected = 1'b0;
    end
    #(started + RESET_NS - $realtime);
    rst_n = 1'b1;
    presetn = 1'b1;
    reads_after_reset(core, done_kept, what);
  endtask

  // rst_n rises a quarter period after an edge, so the first edge after it is
  // the current cycle. The core leaves reset at the second edge, and its first
  // copy of the configuration comes tens of cycles later.
  task automatic strobe_after_core_reset(input int edge_number, input logic [3:0] events,
                                         input string what);
    rst_n = 1'b0;
    #(RESET_NS);
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    strobe_edge = cycle + edge_number - 1;
    wait_status((32'h1 << STATUS_CORE_RST) | (32'h1 << STATUS_CFG_VALID)
                | (32'h1 << STATUS_CFG_PENDING),
                32'h1 << STATUS_CFG_VALID, "the copy after the core reset");
    expect_status(32'h1 << STATUS_BUSY, 32'h0, what);
    expect_events(events, what);
    if (events != EVENTS_NONE) begin
      clear_events(events);
      expect_events(EVENTS_NONE, {what, ", cleared"});
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #57.3;
    presetn = 1'b1;
    #3.1;
    rst_n = 1'b1;
    checks_on = 1'b1;
    reads_after_reset(1'b1, 1'b0, "power up");
    wait_status((32'h1 << STATUS_CORE_RST) | (32'h1 << STATUS_CFG_VALID)
                | (32'h1 << STATUS_CFG_PENDING),
                32'h1 << STATUS_CFG_VALID, "the first copy after reset");
    expect_events(EVENTS_NONE, "power up");
    load_twiddles();
  endtask

  // OCCASIONS
  int mode = 0;

  function automatic int streams_of(input int rate_mode);
    return (rate_mode == 1) ? 4 : 8;
  endfunction

  task automatic enable_filters(input int rate_mode);
    mode = rate_mode;
    source_streams_next = streams_of(rate_mode);
    for (int s = 0; s < 8; s++)
      write_register(REG_NCO_FREQ + 12'(4 * s), 32'h0123_4567 * (s + 1));
    write_register(REG_CTRL, {30'd0, 1'(rate_mode), 1'b1});
    wait_ready_to_strobe();
  endtask

  task automatic stop_filters();
    write_register(REG_CTRL, {30'd0, 1'(mode), 1'b0});
    wait_copied();
  endtask

  task automatic strobe_at(input longint edge_index);
    strobe_edge = edge_index;
    while (cycle <= edge_index)
      #(period_ns);
  endtask

  // A strobe that was not taken leaves nothing to wait for, so the run ends.
  task automatic expect_accepted(input logic [3:0] events, input string what);
    logic [31:0] status;
    wait_cycles(100);
    read_register(REG_STATUS, status);
    expect_events(events, what);
    if (!status[STATUS_BUSY]) begin
      fail($sformatf("%s: strobe not accepted, STATUS reads %05b", what, status[4:0]));
      finish_run();
    end
  endtask

  task automatic start_occasion(input logic [3:0] events, input string what);
    strobe_at(cycle + 3);
    begin_bins(streams_of(mode));
    expect_accepted(events, what);
  endtask

  task automatic expect_abandoned(input logic [3:0] events, input string what);
    wait_status(32'h1 << STATUS_BUSY, 32'h0, {"the core idle, ", what});
    bins_expected = 1'b0;
    wait_cycles(5000);
    expect_status(32'h1 << STATUS_BUSY, 32'h0, what);
    expect_events(events, what);
  endtask

  task automatic wait_bins(input int beats);
    while (bins_expected && bins_seen < beats)
      #(POLL_NS);
  endtask

  // The last beat is offered and held, with the flag still clear.
  task automatic wait_last_offered(input logic [3:0] events, input string what);
    int last;
    last = bins_streams * BEATS_PER_STREAM - 1;
    while (!(bins_seen == last && m_axis_bin_tvalid === 1'b1 && m_axis_bin_tready === 1'b0))
      #(POLL_NS);
    if (m_axis_bin_tlast !== 1'b1 || m_axis_bin_tuser[2:0] !== 3'(bins_streams - 1))
      fail($sformatf("%s: held beat is not the last of stream %0d", what, bins_streams - 1));
    wait_cycles(200);
    expect_events(events, {what, ", last beat held"});
    expect_status(32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY, {what, ", last beat held"});
  endtask

  task automatic expect_taken_at(input longint edge_index, input string what);
    if (bins_expected || last_transfer_edge != edge_index)
      fail($sformatf("%s: last beat taken at edge %0d, expected edge %0d (%0d of %0d beats)", what,
                     last_transfer_edge, edge_index, bins_seen, bins_streams * BEATS_PER_STREAM));
  endtask

  // Until the last beat is offered, the flag must stay clear and the core busy.
  task automatic watch_to_last_offered(input string what);
    logic [31:0] events;
    logic [31:0] status;
    int          last;
    last = bins_streams * BEATS_PER_STREAM - 1;
    while (!(bins_seen == last && m_axis_bin_tvalid === 1'b1 && m_axis_bin_tready === 1'b0)) begin
      read_register(REG_EVENTS, events);
      read_register(REG_STATUS, status, 1'b1);
      if (events[EVENT_OCC_DONE] || !status[STATUS_BUSY]) begin
        fail($sformatf("%s: EVENTS %04b, STATUS %05b after %0d of %0d beats", what, events[3:0],
                       status[4:0], bins_seen, last + 1));
        finish_run();
      end
    end
  endtask

  // ORDER OF BUSY AND OCC_DONE
  // STATUS and EVENTS are read in turn, in back-to-back transfers 20 ns
  // apart, while the last beat is released. Once STATUS shows the core idle
  // with no copy pending, OCC_DONE must read 1, and BUSY may trail OCC_DONE by
  // one pclk cycle at most. With a strobe accepted right after the occasion
  // BUSY need never read 0.
  task automatic release_with_order_check(input bit strobe_next, input string what);
    logic [31:0] status;
    logic [31:0] events;
    longint      taken;
    bit          idle_seen;
    bit          done_seen;
    real         done_time;
    longint      done_cycle;
    longint      idle_cycle;
    int          reads_after;
    taken = cycle + 100 + $urandom_range($rtoi(PCLK_NS / period_ns) - 1);
    release_edge = taken;
    if (strobe_next)
      strobe_edge = taken + 1;
    idle_seen = 1'b0;
    done_seen = 1'b0;
    done_time = 0.0;
    done_cycle = -1;
    idle_cycle = -1;
    reads_after = 0;
    for (int poll = 0; poll < ORDER_POLL_LIMIT && reads_after < 4; poll++) begin
      read_register(REG_STATUS, status, poll > 0);
      if (!status[STATUS_BUSY] && access_end_cycle <= taken + 1)
        fail($sformatf("%s: BUSY read 0 before the last beat was taken", what));
      if (status[STATUS_BUSY] && done_seen && !strobe_next
          && access_end_time >= done_time + 2.0 * PCLK_NS)
        fail($sformatf("%s: BUSY still reads 1 %0.1f ns after OCC_DONE read 1", what,
                       access_end_time - done_time));
      if (!status[STATUS_BUSY] && !status[STATUS_CFG_PENDING] && access_end_cycle > taken) begin
        if (!idle_seen)
          idle_cycle = access_end_cycle;
        idle_seen = 1'b1;
      end

      read_register(REG_EVENTS, events, 1'b1);
      if (events[EVENT_OCC_DONE]) begin
        if (access_end_cycle <= taken + 1)
          fail($sformatf("%s: OCC_DONE read 1 before the edge after the last beat", what));
        if (!done_seen) begin
          done_time = access_end_time;
          done_cycle = access_end_cycle;
        end
        done_seen = 1'b1;
      end else if (idle_seen) begin
        fail($sformatf("%s: OCC_DONE reads 0 after STATUS showed the core idle", what));
      end
      if (events[EVENT_STROBE_IGN])
        fail($sformatf("%s: STROBE_IGN set at the end of the occasion", what));
      if (done_seen && (idle_seen || strobe_next))
        reads_after++;
    end
    $display("%s: last beat taken at edge %0d, OCC_DONE first read 1 after edge %0d, %s", what,
             taken, done_cycle - 1,
             idle_seen ? $sformatf("BUSY after edge %0d", idle_cycle - 1) : "BUSY never read 0");
    expect_taken_at(taken, what);
    if (!done_seen)
      fail($sformatf("%s: OCC_DONE never read 1", what));
    if (!idle_seen && !strobe_next)
      fail($sformatf("%s: STATUS never showed the core idle", what));
  endtask

  // CLEAR AGAINST A SETTING EDGE
  // An EVENTS write of bits 0 and 3 ends at a pclk edge W, and a strobe is
  // sampled at clk edge W + offset while the core is busy, so STROBE_IGN is set
  // at W + offset + 1. The flag ends 0 only if it was set before the clear
  // landed. With the last beat also taken at W + offset, OCC_DONE is set at the
  // same edge as STROBE_IGN and must end with the same value.
  // Time of the last clk rise and the step between rises, as the simulator
  // rounds the half period to its time precision
  real last_rise_ns = 0.0;
  real rise_step_ns = 0.0;

  always @(posedge clk) begin
    if (last_rise_ns > 0.0)
      rise_step_ns = $realtime - last_rise_ns;
    last_rise_ns = $realtime;
  end

  // clk rises after the last one and before time to_ns
  function automatic longint rises_before(input real to_ns);
    return longint'($floor((to_ns - last_rise_ns) / rise_step_ns));
  endfunction

  task automatic clear_trial(input int offset, input bit with_last_beat, output logic [3:0] events);
    logic [31:0] unused;
    logic [31:0] data;
    logic        error;
    longint      write_end;
    wait_copied();
    @(negedge pclk);
    // The write ends at the pclk edge one and a half pclk periods later, which
    // is no whole number of clk periods unless the ratio of the periods is.
    write_end = cycle + rises_before($realtime + 1.5 * PCLK_NS);
    strobe_edge = write_end + offset;
    if (with_last_beat)
      release_edge = write_end + offset;
    apb_access(1'b1, REG_EVENTS, {28'd0, EVENTS_BOTH}, unused, error, 1'b1);
    if (error !== 1'b0)
      fail("EVENTS write ended with PSLVERR");
    if (access_end_cycle != write_end)
      fail($sformatf("EVENTS write ended after clk edge %0d, expected %0d", access_end_cycle,
                     write_end));
    while (cycle <= write_end + offset + 60)
      #(POLL_NS);
    wait_copied();
    read_register(REG_EVENTS, data);
    events = data[3:0];
  endtask

  // The clear's latency is found from STROBE_IGN alone, during capture.
  task automatic find_clear_edge(output int first_set);
    logic [3:0] events;
    first_set = CLEAR_SWEEP_LAST + 1;
    for (int offset = CLEAR_SWEEP_FIRST; offset <= CLEAR_SWEEP_LAST; offset++) begin
      clear_trial(offset, 1'b0, events);
      if (events[3:1] !== 3'd0)
        fail($sformatf("sweep offset %0d: EVENTS reads %04b during capture", offset, events));
      if (events[EVENT_STROBE_IGN] && first_set > CLEAR_SWEEP_LAST)
        first_set = offset;
      if (!events[EVENT_STROBE_IGN] && first_set <= CLEAR_SWEEP_LAST)
        fail($sformatf("sweep offset %0d: STROBE_IGN cleared after a later strobe had kept it",
                       offset));
      if (first_set <= CLEAR_SWEEP_LAST && offset >= first_set + 8)
        break;
    end
    if (first_set > CLEAR_SWEEP_LAST || first_set == CLEAR_SWEEP_FIRST)
      fail($sformatf("sweep found no clear edge between offsets %0d and %0d", CLEAR_SWEEP_FIRST,
                     CLEAR_SWEEP_LAST));
    $display("clear lands %0d clk edges after the EVENTS write's pclk edge", first_set + 1);
  endtask

  // CONFIGURATION COPY
  // The acknowledge needs two pclk edges to come back, so the transfer right
  // after a write still sees the copy it started.
  task automatic expect_pending_after(input logic [11:0] address, input logic [31:0] data,
                                      input bit pending, input string what);
    logic [31:0] status;
    write_register(address, data);
    read_register(REG_STATUS, status, 1'b1);
    if (status[STATUS_CFG_PENDING] !== pending)
      fail($sformatf("%s: CFG_PENDING reads %b right after the write, expected %b", what,
                     status[STATUS_CFG_PENDING], pending));
  endtask

  // TESTS
  task automatic test_back2back();
    watchdog_cycles = 2 * OCCASION_CYCLES + 200000;
    stall_cycles = STALL_CYCLES;
    enable_filters(0);
    start_occasion(EVENTS_NONE, "first occasion");

    // Two transforms' time with TREADY low in stream 0, so the engine gets
    // ahead and the next streams start inside the stalls at their boundaries
    wait_bins(BEATS_PER_STREAM / 2);
    stall_end = cycle + LONG_STALL_CYCLES;
    wait_last_offered(EVENTS_NONE, "first occasion");
    release_with_order_check(1'b1, "first occasion");

    // Strobe at the edge after the last transfer
    begin_bins(8);
    expect_accepted(EVENTS_DONE, "strobe one edge after the last beat");

    clear_events(EVENTS_DONE);
    expect_events(EVENTS_NONE, "cleared between occasions");

    // Filters stopped after the first bin
    ready_percent = 80;
    wait_bins(1);
    stop_filters();
    expect_status((32'h1 << STATUS_BUSY) | (32'h1 << STATUS_FILT_RUN), 32'h1 << STATUS_BUSY,
                  "FILT_EN cleared in the output");
    expect_events(EVENTS_NONE, "FILT_EN cleared in the output");

    // Filters on again in rate mode 1 while the occasion still sends 8 streams
    source_streams_next = streams_of(1);
    mode = 1;
    write_register(REG_CTRL, 32'h3);
    wait_copied();
    watch_to_last_offered("second occasion, rate mode 1 enabled");
    wait_last_offered(EVENTS_NONE, "second occasion");
    release_with_order_check(1'b0, "second occasion");
    expect_events(EVENTS_DONE, "after the second occasion");
  endtask

  task automatic test_mode1();
    logic [31:0] data;
    watchdog_cycles = OCCASION_CYCLES + 300000;

    // Writes that start a copy and writes that do not
    wait_copied();
    expect_pending_after(REG_CAP_OFFSET, 32'd40, 1'b1, "CAP_OFFSET");
    wait_copied();
    read_register(REG_CAP_OFFSET, data);
    if (data !== 32'd40)
      fail($sformatf("CAP_OFFSET reads %08h after writing 40", data));
    expect_pending_after(REG_CAP_OFFSET, 32'd0, 1'b1, "CAP_OFFSET back to 0");
    wait_copied();
    expect_pending_after(REG_MEM_ADDR, {20'd0, 4'(MACRO_TWIDDLE), 8'd5}, 1'b0, "MEM_ADDR");
    expect_pending_after(REG_MEM_DATA, 32'h1234_5678, 1'b0, "MEM_DATA0");
    expect_pending_after(REG_MEM_DATA + 12'd12, 32'h9ABC_DEF0, 1'b0, "MEM_DATA3");
    expect_status(32'h1 << STATUS_CFG_PENDING, 32'h0, "after the memory register writes");

    // Abandoned while armed
    enable_filters(1);
    source_on = 1'b0;
    start_occasion(EVENTS_NONE, "armed");
    stop_filters();
    expect_abandoned(EVENTS_NONE, "FILT_EN cleared while armed");
    source_on = 1'b1;

    // Abandoned while capturing
    enable_filters(1);
    start_occasion(EVENTS_NONE, "capture");
    wait_cycles(6000);
    stop_filters();
    expect_abandoned(EVENTS_NONE, "FILT_EN cleared while capturing");

    // Abandoned by presetn while capturing
    enable_filters(1);
    start_occasion(EVENTS_NONE, "capture");
    wait_cycles(6000);
    reset_pulse(1'b0, 1'b1, 1'b0, "presetn while capturing");
    expect_abandoned(EVENTS_NONE, "presetn while capturing");

    // presetn in the output of a rate mode 1 occasion
    enable_filters(1);
    ready_percent = 70;
    start_occasion(EVENTS_NONE, "rate mode 1");
    wait_bins(1);
    reset_pulse(1'b0, 1'b1, 1'b0, "presetn in the output");
    wait_status((32'h1 << STATUS_CFG_PENDING) | (32'h1 << STATUS_CFG_VALID)
                | (32'h1 << STATUS_FILT_RUN),
                32'h1 << STATUS_CFG_VALID, "the copy after presetn");
    expect_status(32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY, "presetn in the output");
    wait_bins(3 * BEATS_PER_STREAM);
    expect_events(EVENTS_NONE, "stream 3 started");
    wait_last_offered(EVENTS_NONE, "rate mode 1");
    release_with_order_check(1'b0, "rate mode 1");
    expect_events(EVENTS_DONE, "after the rate mode 1 occasion");

    // presetn keeps a set flag
    ready_percent = 100;
    enable_filters(1);
    start_occasion(EVENTS_DONE, "capture with OCC_DONE set");
    wait_cycles(6000);
    reset_pulse(1'b0, 1'b1, 1'b1, "presetn with OCC_DONE set");
    expect_abandoned(EVENTS_DONE, "presetn with OCC_DONE set");

    // A core reset clears it
    enable_filters(1);
    start_occasion(EVENTS_DONE, "capture with OCC_DONE set");
    wait_cycles(6000);
    reset_pulse(1'b1, 1'b0, 1'b0, "core reset with OCC_DONE set");
    wait_ready_to_strobe();
    expect_events(EVENTS_NONE, "core reset with OCC_DONE set");
  endtask

  task automatic test_core_reset();
    longint taken;
    watchdog_cycles = 2 * OCCASION_CYCLES + 200000;
    enable_filters(0);

    // Strobes in the first edges after a core reset, with transit traffic
    transit_on = 1'b1;
    strobe_after_core_reset(1, EVENTS_NONE, "strobe at the first edge after rst_n");
    strobe_after_core_reset(2, EVENTS_NONE, "strobe at the second edge after rst_n");
    strobe_after_core_reset(3, EVENTS_IGNORED, "strobe at the third edge after rst_n");
    transit_on = 1'b0;
    wait_ready_to_strobe();

    // Core reset in mid-occasion
    start_occasion(EVENTS_NONE, "capture");
    wait_cycles(6000);
    reset_pulse(1'b1, 1'b0, 1'b0, "core reset while capturing");
    wait_ready_to_strobe();
    expect_events(EVENTS_NONE, "core reset while capturing");

    // Core reset from the last beat's transfer edge
    start_occasion(EVENTS_NONE, "occasion cut by a core reset");
    wait_last_offered(EVENTS_NONE, "occasion cut by a core reset");
    taken = cycle + 50 + $urandom_range($rtoi(PCLK_NS / period_ns) - 1);
    release_edge = taken;
    while (cycle < taken)
      @(negedge clk);

    // rst_n falls just before the transfer edge, so that edge is its first.
    #(period_ns * 0.3);
    reset_pulse(1'b1, 1'b0, 1'b0, "core reset at the last beat");
    expect_taken_at(taken, "core reset at the last beat");
    wait_ready_to_strobe();
    wait_cycles(2000);
    expect_events(EVENTS_NONE, "core reset at the last beat");
    if (m_axis_bin_tvalid !== 1'b0)
      fail("bin TVALID high after the core reset");

    // The next occasion sets it again
    start_occasion(EVENTS_NONE, "occasion after the core reset");
    wait_last_offered(EVENTS_NONE, "occasion after the core reset");
    release_with_order_check(1'b0, "occasion after the core reset");
    expect_events(EVENTS_DONE, "after the occasion after the core reset");
  endtask

  task automatic test_clear_edge();
    logic [3:0] events;
    logic [3:0] expected;
    int         first_set;
    string      what;
    watchdog_cycles = OCCASION_CYCLES + 200000;
    if (edge_offset < 0)
      watchdog_cycles += OCCASION_CYCLES;
    what = $sformatf("last beat %0d edges from the clear", edge_offset);
    enable_filters(0);
    start_occasion(EVENTS_NONE, "sweep occasion");
    wait_cycles(20000);
    find_clear_edge(first_set);
    clear_events(EVENTS_IGNORED);
    expect_events(EVENTS_NONE, "after the sweep");

    // Last beat and strobe at first_set + offset, clear landing at first_set + 1
    wait_last_offered(EVENTS_NONE, what);
    clear_trial(first_set + edge_offset, 1'b1, events);
    expected = (edge_offset >= 0) ? EVENTS_BOTH : EVENTS_NONE;
    expect_taken_at(strobe_edge, what);
    if (events[EVENT_OCC_DONE] !== events[EVENT_STROBE_IGN])
      fail($sformatf("%s: OCC_DONE %b and STROBE_IGN %b differ", what, events[EVENT_OCC_DONE],
                     events[EVENT_STROBE_IGN]));
    if (events !== expected)
      fail($sformatf("%s: EVENTS reads %04b, expected %04b", what, events, expected));
    wait_cycles(3000);
    expect_status(32'h1 << STATUS_BUSY, 32'h0, {what, ", strobe ignored"});
    expect_events(expected, what);
    if (expected != EVENTS_NONE) begin
      clear_events(EVENTS_BOTH);
      expect_events(EVENTS_NONE, {what, ", cleared again"});
    end

    // Core reset in the output of a later occasion, in one run of the three
    if (edge_offset < 0) begin
      start_occasion(EVENTS_NONE, "occasion cut in its output");
      wait_bins(4 * BEATS_PER_STREAM + 100);
      reset_pulse(1'b1, 1'b0, 1'b0, "core reset in the output");
      wait_ready_to_strobe();
      wait_cycles(60000);
      expect_events(EVENTS_NONE, "core reset in the output");
      expect_status(32'h1 << STATUS_BUSY, 32'h0, "core reset in the output");
    end
  endtask

  initial begin : main
    #0.01;
    power_up();
    case (test_name)
      "back2back":  test_back2back();
      "mode1":      test_mode1();
      "core_reset": test_core_reset();
      "clear_edge": test_clear_edge();
      default:      fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
