module prach_fde_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_CAP_OFFSET = 12'h008;
  localparam logic [11:0] REG_START_BIN  = 12'h00C;
  localparam logic [11:0] REG_STATUS     = 12'h010;
  localparam logic [11:0] REG_EVENTS     = 12'h014;
  localparam logic [11:0] REG_CAPS       = 12'h018;
  localparam logic [11:0] REG_NCO_FREQ   = 12'h020;
  localparam logic [11:0] REG_MEM_ADDR   = 12'h040;
  localparam logic [11:0] REG_MEM_CMD    = 12'h044;
  localparam logic [11:0] REG_MEM_DATA   = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h50524631;

  localparam int STATUS_BUSY        = 0;
  localparam int STATUS_CORE_RST    = 1;
  localparam int STATUS_CFG_PENDING = 2;
  localparam int STATUS_FILT_RUN    = 3;
  localparam int STATUS_CFG_VALID   = 4;

  localparam int EVENT_STROBE_IGN = 0;
  localparam int EVENT_ID_ERR     = 1;
  localparam int EVENT_FILT_OVF   = 2;

  localparam int MACRO_HIST0   = 12;
  localparam int MACRO_HIST1   = 13;
  localparam int MACRO_TWIDDLE = 14;

  localparam int BEATS_PER_STREAM = 420;
  localparam int EXP_DEPTH        = 8192;
  localparam int APB_WAIT_LIMIT   = 3000;
  localparam int STATUS_POLL_LIMIT = 5000;
  localparam int XFORM_LIMIT      = 4600;    // per stream with two butterflies, twice that with one
  localparam int PACE_HUNDREDTHS  = 408;
  localparam int PRINT_LIMIT      = 60;
  localparam real POLL_NS         = 40.0;

  // CLOCKS, RESETS AND PINS
  real         period_ns = 1.0;
  real         pclk_phase_ns = 3.37;
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;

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
  string       test_name = "workload";
  int unsigned seed = 1;
  int          errors = 0;
  longint      cycle = 0;
  longint      watchdog_cycles = 2000000;
  bit          checks_on = 1'b0;
  bit          finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  // CHECKERS
  int axis_failures;
  int transit_failures;

  axis_checker u_axis_checker (
    .clk      (clk),
    .active   (checks_on && rst_n),
    .tdata    (m_axis_bin_tdata),
    .tkeep    (m_axis_bin_tkeep),
    .tuser    (m_axis_bin_tuser),
    .tlast    (m_axis_bin_tlast),
    .tvalid   (m_axis_bin_tvalid),
    .tready   (m_axis_bin_tready),
    .failures (axis_failures)
  );

  transit_checker u_transit_checker (
    .clk       (clk),
    .in_data   (txp_in_data),
    .in_valid  (txp_in_valid),
    .out_data  (txp_out_data),
    .out_valid (txp_out_valid),
    .failures  (transit_failures)
  );

  function automatic void finish_run();
    int total;
    if (finished)
      return;
    finished = 1'b1;
    total = errors + axis_failures + transit_failures;
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors (bench %0d, stream rules %0d, transit %0d)",
               total, errors, axis_failures, transit_failures);
      $error("%0d bench errors", total);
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
    if (!$value$plusargs("seed=%d", seed))
      seed = 1 + test_name.len() * 7919 + test_name.getc(0) * 104729;
    if ($value$plusargs("pclk_phase_ns=%s", text))
      pclk_phase_ns = text.atoreal();
    else
      pclk_phase_ns = 0.13 + 0.51 * ((seed * 7) % 19);
    void'($urandom(seed));
    $display("test %s, seed %0d, clk period %0.3f ns, pclk phase %0.2f ns",
             test_name, seed, period_ns, pclk_phase_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever begin
          pclk = 1'b1;
          #5.0;
          pclk = 1'b0;
          #5.0;
        end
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

  // Keep the transit bus busy in every cycle of every run, resets included.
  // One new random word a cycle is shifted in, so every bit changes within
  // eight cycles.
  always @(negedge clk) begin
    logic [31:0] word;
    word = $urandom;
    txp_in_valid <= word[31:30] != 2'b00;
    txp_in_data <= {txp_in_data[223:0], word};
  end

  // CONTROL OUTPUTS KNOWN
  logic rst_n_at_edge = 1'b0;

  always @(posedge clk) begin
    if (checks_on) begin
      if ($isunknown({m_axis_bin_tvalid, txp_out_valid}))
        fail("control output unknown after reset");
      if (!rst_n && !rst_n_at_edge
          && {m_axis_bin_tvalid, m_axis_bin_tlast, m_axis_bin_tkeep, m_axis_bin_tuser,
              m_axis_bin_tdata} !== '0)
        fail("bin stream outputs not low during core reset");
    end
    rst_n_at_edge <= rst_n;
  end

  logic presetn_at_edge = 1'b1;

  always @(posedge pclk) begin
    if (checks_on && presetn && $isunknown({apb_ready, apb_slverr}))
      fail("APB response unknown after reset");
    if (checks_on && !presetn && !presetn_at_edge
        && {apb_ready, apb_slverr, apb_rdata} !== {1'b1, 1'b0, 32'd0})
      fail("APB outputs not idle during presetn");
    presetn_at_edge <= presetn;
  end

  // CASE DATA
  logic [31:0] case_words [0:255];
  logic [87:0] expected_beats [0:EXP_DEPTH-1];
  logic [31:0] alternative_words [0:255];
  logic [87:0] alternative_beats [0:EXP_DEPTH-1];
  bit          use_alternative = 1'b0;
  int          case_mode = 0;
  int          case_streams = 8;
  int          case_occasions = 1;

  task automatic load_case(input string name);
    string path;
    for (int i = 0; i < 256; i++)
      case_words[i] = '0;
    path = {"tests/cases/", name, ".case.hex"};
    $readmemh(path, case_words);
    path = {"tests/cases/", name, ".exp.hex"};
    $readmemh(path, expected_beats);
    if (case_words[1] == 0 || case_words[4] == 0 || $isunknown(case_words[4])) begin
      fail({"case file missing or empty: ", name});
      finish_run();
    end
    case_mode = case_words[0];
    case_streams = (case_mode == 1) ? 4 : 8;
    case_occasions = case_words[3];
    if (case_words[5] != case_occasions * case_streams * BEATS_PER_STREAM
        || $isunknown(expected_beats[case_words[5] - 1])) begin
      fail({"expected beats missing or short: ", name});
      finish_run();
    end
    $display("case %s: mode %0d, %0d occasions, %0d beats, %0d expected beats",
             name, case_mode, case_occasions, case_words[4], case_words[5]);
  endtask

  task automatic load_alternative(input string name);
    string path;
    path = {"tests/cases/", name, ".case.hex"};
    $readmemh(path, alternative_words);
    path = {"tests/cases/", name, ".exp.hex"};
    $readmemh(path, alternative_beats);
    if (alternative_words[5] != case_words[5]
        || $isunknown(alternative_beats[alternative_words[5] - 1])) begin
      fail({"alternative case missing or of another size: ", name});
      finish_run();
    end
  endtask

  function automatic int occasion_word(input int occasion, input int field);
    return case_words[8 + 16 * occasion + field];
  endfunction

  // APB MASTER
  bit  apb_in_access = 1'b0;
  real apb_end_time = 0.0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error,
                            input bit at_once = 1'b0);
    int waits;
    if (!at_once)
      @(negedge pclk);
    apb_in_access = 1'b1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : $urandom;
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
    apb_in_access = 1'b0;
    apb_end_time = $realtime;
    if ($isunknown(error) || (!write && !error && $isunknown(read_data) && address < REG_MEM_DATA))
      fail($sformatf("unknown APB response from %03h", address));
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'($urandom);
  endtask

  task automatic apb_write_check(input logic [11:0] address, input logic [31:0] data,
                                 input bit error_expected = 1'b0);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (error !== error_expected)
      fail($sformatf("write %08h to %03h: PSLVERR %b, expected %b", data, address, error,
                     error_expected));
  endtask

  task automatic apb_read_check(input logic [11:0] address, output logic [31:0] data,
                                input bit error_expected = 1'b0);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== error_expected)
      fail($sformatf("read of %03h: PSLVERR %b, expected %b", address, error, error_expected));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] data;
    apb_read_check(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, data & mask,
                     value & mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    apb_read_check(REG_STATUS, status);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < STATUS_POLL_LIMIT; poll++) begin
      read_status(status);
      if ((status & mask) == (value & mask))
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
                | (32'h1 << STATUS_FILT_RUN) | (32'h1 << STATUS_CORE_RST),
                (32'h1 << STATUS_CFG_VALID) | (32'h1 << STATUS_FILT_RUN),
                "filters running with a valid copy");
  endtask

  // MEMORY ACCESS
  task automatic memory_write(input int macro, input int row, input logic [127:0] data,
                              output logic error);
    logic [31:0] unused;
    int          words;
    words = (macro < 12) ? 4 : 2;
    apb_write_check(REG_MEM_ADDR, {20'd0, macro[3:0], row[7:0]});
    for (int i = 0; i < words; i++)
      apb_write_check(REG_MEM_DATA + 12'(4 * i), data[32 * i +: 32]);
    apb_access(1'b1, REG_MEM_CMD, 32'd2, unused, error);
  endtask

  task automatic memory_read(input int macro, input int row, output logic [127:0] data,
                             output logic error);
    logic [31:0] unused;
    logic [31:0] word;
    apb_write_check(REG_MEM_ADDR, {20'd0, macro[3:0], row[7:0]});
    apb_access(1'b1, REG_MEM_CMD, 32'd1, unused, error);
    for (int i = 0; i < 4; i++) begin
      apb_read_check(REG_MEM_DATA + 12'(4 * i), word);
      data[32 * i +: 32] = word;
    end
  endtask

  task automatic memory_write_ok(input int macro, input int row, input logic [127:0] data);
    logic error;
    memory_write(macro, row, data, error);
    if (error !== 1'b0)
      fail($sformatf("memory write to macro %0d row %0d: PSLVERR %b", macro, row, error));
  endtask

  task automatic memory_read_expect(input int macro, input int row, input logic [127:0] value,
                                    input string what);
    logic [127:0] data;
    logic         error;
    memory_read(macro, row, data, error);
    if (macro >= 12)
      value[127:64] = '0;
    if (error !== 1'b0)
      fail($sformatf("%s: read of macro %0d row %0d: PSLVERR %b", what, macro, row, error));
    else if (data !== value)
      fail($sformatf("%s: macro %0d row %0d reads %032h, expected %032h", what, macro, row, data,
                     value));
  endtask

  task automatic memory_expect_error(input bit write, input int macro, input int row,
                                     input string what);
    logic [127:0] data;
    logic         error;
    if (write)
      memory_write(macro, row, {4{$urandom}}, error);
    else
      memory_read(macro, row, data, error);
    if (error !== 1'b1)
      fail($sformatf("%s: %s of macro %0d row %0d ended without PSLVERR", what,
                     write ? "write" : "read", macro, row));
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
    for (int m = 0; m < 128; m++)
      memory_write_ok(MACRO_TWIDDLE, m, {64'd0, twiddle_word(m)});
  endtask

  // CONFIGURATION
  logic [31:0] ctrl_value = '0;

  task automatic write_occasion_config(input int occasion);
    apb_write_check(REG_CAP_OFFSET, occasion_word(occasion, 2));
    apb_write_check(REG_START_BIN, occasion_word(occasion, 3));
    for (int s = 0; s < 8; s++)
      apb_write_check(REG_NCO_FREQ + 12'(4 * s), occasion_word(occasion, 4 + s));
    ctrl_value = {28'd0, 2'(occasion_word(occasion, 1)), case_mode[0], 1'b1};
    apb_write_check(REG_CTRL, ctrl_value);
  endtask

  task automatic expect_occasion_config(input int occasion, input string what);
    expect_register(REG_CTRL, 32'hF, ctrl_value, what);
    expect_register(REG_CAP_OFFSET, 32'hFFFF, occasion_word(occasion, 2), what);
    expect_register(REG_START_BIN, 32'h7FF, occasion_word(occasion, 3), what);
    for (int s = 0; s < 8; s++)
      expect_register(REG_NCO_FREQ + 12'(4 * s), 32'hFFFFFFFF, occasion_word(occasion, 4 + s),
                      what);
  endtask

  task automatic expect_reset_values(input string what);
    expect_register(REG_CTRL, 32'hF, 32'h0, what);
    expect_register(REG_CAP_OFFSET, 32'hFFFF, 32'h0, what);
    expect_register(REG_START_BIN, 32'h7FF, 32'h0, what);
    for (int s = 0; s < 8; s++)
      expect_register(REG_NCO_FREQ + 12'(4 * s), 32'hFFFFFFFF, 32'h0, what);
    expect_register(REG_MEM_ADDR, 32'hFFF, 32'h0, what);
    for (int i = 0; i < 4; i++)
      expect_register(REG_MEM_DATA + 12'(4 * i), 32'hFFFFFFFF, 32'h0, what);
  endtask

  // OCCASION BOOKKEEPING
  int     occasions_armed = 0;
  int     occasions_done = 0;
  bit     bins_armed = 1'b0;
  int     bins_occasion = 0;
  int     bins_beat = 0;
  int     bins_mismatches = 0;
  longint last_done_cycle = -1000;
  longint last_beat_cycle = -1;
  longint stream_first_cycle [0:7];
  bit     match_old = 1'b1;
  bit     match_new = 1'b1;
  bit     took_new [0:7];

  function automatic void arm_occasion(input int occasion);
    bins_occasion = occasion;
    bins_beat = 0;
    bins_armed = 1'b1;
    occasions_armed++;
  endfunction

  function automatic void abort_occasion();
    if (bins_armed)
      occasions_done = occasions_armed;
    bins_armed = 1'b0;
    last_done_cycle = cycle;
  endfunction

  // SAMPLE SOURCE
  logic [31:0] source_state = 32'h1;
  int          source_shift = 0;
  int          source_next = 0;
  int          source_end = 0;
  int          source_last = -1;
  bit          source_go = 1'b0;
  bit          source_stop = 1'b0;
  int          source_burst_max = 1;
  int          source_burst_left = 0;
  longint      source_due = 0;
  int          source_id_errors = 0;
  bit          source_id_error_due = 1'b0;
  int          source_flood = 0;
  int          source_flood_left = 0;
  int          source_mark = -1;
  bit          source_mark_hit = 1'b0;
  int          strobe_beat [0:1];
  bit          strobe_sent [0:1];
  int          strobe_position = 8;
  bit          strobe_with_beat = 1'b0;
  int          strobe_hold_occasion = -1;
  bit          strobe_waiting = 1'b0;
  longint      strobe_release_cycle = -1;
  longint      strobe_cycle [0:1];
  longint      last_input_cycle = -1;
  int          id_errors_sent = 0;
  bit          extra_strobe = 1'b0;
  longint      lone_strobe_cycle = -1;
  bit          reset_beats = 1'b0;
  bit          pause_after_strobe = 1'b0;
  bit          source_paused = 1'b0;

  // TWIN SOURCE
  // Every stream of a sample instant carries the same sample.
  int          twin_left = 0;
  int          twin_streams = 8;
  int          twin_index = 0;
  logic [31:0] twin_sample = '0;
  logic [31:0] twin_state = 32'h2545_F491;

  function automatic logic [31:0] next_sample();
    logic [31:0] state;
    logic [15:0] in_phase;
    logic [15:0] quadrature;
    state = source_state;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    source_state = state;
    in_phase = 16'($signed(state[15:0]) >>> source_shift);
    quadrature = 16'($signed(state[31:16]) >>> source_shift);
    return {quadrature, in_phase};
  endfunction

  task automatic source_restart();
    source_state = case_words[1];
    source_shift = case_words[2];
    source_next = 0;
    source_end = case_words[4] + source_flood;
    source_last = case_words[6 + case_occasions - 1];
    source_burst_left = 0;
    source_due = 0;
    source_flood_left = 0;
    source_id_error_due = 1'b0;
    if (strobe_with_beat && strobe_position > case_streams - 1)
      strobe_position = case_streams - 1;
    if (!strobe_with_beat && (strobe_position < 1 || strobe_position > case_streams))
      strobe_position = case_streams;
    for (int k = 0; k < 2; k++) begin
      strobe_beat[k] = (k < case_occasions)
                       ? occasion_word(k, 0) - case_streams + strobe_position : -1;
      strobe_sent[k] = 1'b0;
      strobe_cycle[k] = -1;
    end
    last_input_cycle = -1;
  endtask

  // The next occasion is strobed only once the previous one has left, so the
  // source holds its samples while the core is busy.
  function automatic bit strobe_step(input int occasion);
    if (occasions_armed != occasions_done || cycle - last_done_cycle < 20)
      return 1'b0;
    if (occasion == strobe_hold_occasion) begin
      strobe_waiting = 1'b1;
      if (strobe_release_cycle < 0 || cycle < strobe_release_cycle)
        return 1'b0;
      strobe_waiting = 1'b0;
    end
    strobe_sent[occasion] = 1'b1;
    strobe_cycle[occasion] = cycle;
    arm_occasion(occasion);
    if (occasion == strobe_hold_occasion && pause_after_strobe)
      source_paused = 1'b1;
    return 1'b1;
  endfunction

  function automatic bit source_step(output logic [2:0] stream, output logic [31:0] data,
                                     inout bit strobe);
    bit with_beat;
    stream = '0;
    data = '0;
    with_beat = 1'b0;
    if (source_paused)
      return 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (!strobe_sent[k] && source_next == strobe_beat[k]) begin
        if (!strobe_step(k))
          return 1'b0;
        strobe = 1'b1;
        if (!strobe_with_beat)
          return 1'b0;
        with_beat = 1'b1;
      end
    end

    if (!with_beat && source_flood_left == 0) begin
      if (source_burst_left == 0) begin
        if (cycle * 100 < source_due)
          return 1'b0;
        source_burst_left = 1 + $urandom_range(source_burst_max - 1);
        if (cycle * 100 > source_due + 1000)
          source_due = cycle * 100;
        source_due += source_burst_left * PACE_HUNDREDTHS;
      end
      source_burst_left--;
      if (source_id_error_due) begin
        source_id_error_due = 1'b0;
        id_errors_sent++;
        stream = 3'(4 + $urandom_range(3));
        data = $urandom;
        return 1'b1;
      end
    end

    stream = 3'(source_next % case_streams);
    data = next_sample();
    if (source_next == source_last) begin
      last_input_cycle = cycle;
      source_flood_left = source_flood;
      source_burst_left = 0;
    end else if (source_flood_left > 0) begin
      source_flood_left--;
    end
    if (source_next == source_mark)
      source_mark_hit = 1'b1;
    if (source_id_errors > 0 && $urandom_range(source_id_errors - 1) == 0)
      source_id_error_due = 1'b1;
    source_next++;
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    bit          valid;
    bit          strobe;
    logic [2:0]  stream;
    logic [31:0] data;
    valid = 1'b0;
    strobe = extra_strobe || cycle == lone_strobe_cycle;
    extra_strobe = 1'b0;
    data = $urandom;
    stream = data[18:16];
    if (reset_beats) begin
      valid = 1'b1;
      stream = '0;
    end else if (source_go) begin
      if (source_stop || source_next >= source_end)
        source_go = 1'b0;
      else
        valid = source_step(stream, data, strobe);
    end else if (twin_left > 0 && cycle % 5 == 0) begin
      if (twin_index == 0) begin
        twin_state ^= twin_state << 13;
        twin_state ^= twin_state >> 17;
        twin_state ^= twin_state << 5;
        twin_sample = twin_state;
      end
      valid = 1'b1;
      stream = 3'(twin_index);
      data = twin_sample;
      twin_index = (twin_index + 1) % twin_streams;
      twin_left--;
    end
    s_axis_smp_tvalid <= valid;
    s_axis_smp_tuser <= stream;
    s_axis_smp_tdata <= data;
    occ_strobe <= strobe;
  end

  task automatic source_halt();
    source_stop = 1'b1;
    while (source_go)
      #(POLL_NS);
    source_stop = 1'b0;
  endtask

  task automatic wait_source_beat(input int beat);
    source_mark_hit = 1'b0;
    source_mark = beat;
    while (!source_mark_hit && source_go)
      #(POLL_NS);
  endtask

  // BIN STREAM CHECK
  always @(posedge clk) begin
    if (checks_on && rst_n && m_axis_bin_tvalid === 1'b1 && m_axis_bin_tready) begin
      logic [83:0] seen;
      logic [83:0] want;
      int          index;
      int          position;
      seen = {m_axis_bin_tuser, 3'b000, m_axis_bin_tlast, m_axis_bin_tkeep, m_axis_bin_tdata};
      if (!bins_armed) begin
        fail("bin beat with no occasion running");
      end else begin
        index = bins_occasion * case_streams * BEATS_PER_STREAM + bins_beat;
        position = bins_beat / BEATS_PER_STREAM;
        want = expected_beats[index][83:0];
        if (bins_beat % BEATS_PER_STREAM == 0) begin
          stream_first_cycle[position] = cycle;
          match_old = 1'b1;
          match_new = 1'b1;
        end
        if (use_alternative) begin
          match_old &= (seen === want);
          match_new &= (seen === alternative_beats[index][83:0]);
          if (bins_beat % BEATS_PER_STREAM == BEATS_PER_STREAM - 1) begin
            took_new[position] = match_new && !match_old;
            if (!match_old && !match_new)
              fail($sformatf("occasion %0d stream %0d matches neither configuration",
                             bins_occasion, position));
          end
        end else if (seen !== want) begin
          bins_mismatches++;
          if (bins_mismatches <= 10)
            fail($sformatf("occasion %0d stream %0d beat %0d: got %021h, expected %021h",
                           bins_occasion, position, bins_beat % BEATS_PER_STREAM, seen, want));
          else
            errors++;
        end
        bins_beat++;
        last_beat_cycle = cycle;
        if (bins_beat == case_streams * BEATS_PER_STREAM) begin
          bins_armed = 1'b0;
          occasions_done++;
          last_done_cycle = cycle;
        end
      end
    end
  end

  // BIN STREAM READY
  int     ready_percent = 100;
  longint stall_from = -1;
  longint stall_to = -1;

  always @(negedge clk) begin
    if (cycle >= stall_from && cycle < stall_to)
      m_axis_bin_tready <= 1'b0;
    else if (ready_percent >= 100 || !bins_armed)
      m_axis_bin_tready <= 1'b1;
    else
      m_axis_bin_tready <= $urandom_range(99) < ready_percent;
  end

  // OCCASION HELPERS
  task automatic wait_cycles(input int count);
    #(count * period_ns);
  endtask

  task automatic wait_occasions_done(input int count);
    while (occasions_done < count)
      #(POLL_NS);
  endtask

  task automatic wait_bins(input int beats);
    while (bins_beat < beats && bins_armed)
      #(POLL_NS);
  endtask

  task automatic start_case(input bit configure);
    if (configure)
      write_occasion_config(0);
    wait_ready_to_strobe();
    source_restart();
    source_go = 1'b1;
  endtask

  task automatic finish_case();
    while (source_go)
      #(POLL_NS);
    wait_occasions_done(occasions_armed);
    wait_status(32'h1 << STATUS_BUSY, 32'h0, "the core idle");
  endtask

  task automatic check_events(input logic [2:0] expected, input string what);
    expect_register(REG_EVENTS, 32'h7, {29'd0, expected}, what);
  endtask

  task automatic clear_events(input logic [2:0] bits);
    apb_write_check(REG_EVENTS, {29'd0, bits});
    wait_copied();
  endtask

  // INITIAL RESET
  // Both resets start high and fall before the first clock edge, so the
  // asynchronous assertion acts on a random start state too.
  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(57.3 + 0.37 * (seed % 11));
    presetn = 1'b1;
    #(3.1 + 0.7 * (seed % 5));
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);
    checks_on = 1'b1;
    expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "power up");
    wait_status((32'h1 << STATUS_CORE_RST) | (32'h1 << STATUS_CFG_VALID)
                | (32'h1 << STATUS_CFG_PENDING),
                32'h1 << STATUS_CFG_VALID, "the first copy after reset");
  endtask

  // RESET PULSES
  real core_reset_time = 0.0;

  task automatic strobe_after(input int cycles);
    lone_strobe_cycle = cycle + cycles;
  endtask

  // The case's samples stop when the core reset asserts. Stream-0 beats go on
  // through the reset and into the first clk cycle after it, and must all be
  // dropped.
  task automatic reset_pulse(input bit core, input bit apb, input real length_ns);
    real started;
    #0.21;
    started = $realtime;
    if (core) begin
      rst_n = 1'b0;
      source_stop = 1'b1;
      abort_occasion();
      core_reset_time = started;
    end
    if (apb)
      presetn = 1'b0;
    if (core) begin
      while (source_go)
        #0.5;
      source_stop = 1'b0;
      reset_beats = 1'b1;
    end
    #(started + length_ns - $realtime);
    if (core) begin
      rst_n = 1'b1;
      fork
        begin
          @(posedge clk);
          #(period_ns / 4.0);
          reset_beats = 1'b0;
        end
      join_none
    end
    if (apb)
      presetn = 1'b1;
  endtask

  // An access in the first pclk cycle after a reset may meet the reset still
  // in the synchronizer, so only its end and a known, sensible response are
  // checked.
  task automatic first_cycle_id_read(input string what);
    logic [31:0] data;
    logic        error;
    apb_access(1'b0, REG_ID, '0, data, error, 1'b1);
    if (error === 1'b0 && data !== ID_VALUE && data !== 32'd0)
      fail($sformatf("%s: ID read in the first pclk cycle gave %08h", what, data));
  endtask

  task automatic expect_core_accepts_strobe(input string what);
    wait_ready_to_strobe();
    strobe_after(3);
    wait_cycles(100);
    expect_register(REG_STATUS, 32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY, what);
    check_events(3'b000, what);
  endtask

  // CORE RESET INSIDE A MEMORY HANDSHAKE
  bit  shot_fired = 1'b0;
  bit  shot_missed = 1'b0;

  task automatic shoot_core_reset(input int delay);
    int count;
    shot_fired = 1'b0;
    shot_missed = 1'b0;
    do
      @(posedge clk);
    while (!(apb_in_access && apb_sel && apb_write && apb_addr == REG_MEM_CMD));
    count = 0;
    while (count < delay && apb_in_access) begin
      @(posedge clk);
      count++;
    end
    if (!apb_in_access) begin
      shot_missed = 1'b1;
    end else begin
      #0.23;
      rst_n = 1'b0;
      core_reset_time = $realtime;
      shot_fired = 1'b1;
      #60.3;
      rst_n = 1'b1;
    end
  endtask

  task automatic handshake_sweep(input bit write);
    logic [127:0] content [0:1];
    logic [127:0] value;
    logic [127:0] data;
    logic [31:0]  unused;
    logic [31:0]  word;
    logic         error;
    int           misses;
    int           fired;
    int           macro;
    macro = 6;
    for (int i = 0; i < 2; i++) begin
      content[i] = {$urandom, $urandom, $urandom, $urandom};
      memory_write_ok(macro, 20 + i, content[i]);
    end
    misses = 0;
    fired = 0;
    for (int k = 0; k < 400 && misses < 2; k++) begin
      int row;
      row = k % 2;
      apb_write_check(REG_MEM_ADDR, {20'd0, 4'(macro), 8'(20 + row)});
      value = {$urandom, $urandom, $urandom, $urandom};
      if (write)
        for (int i = 0; i < 4; i++)
          apb_write_check(REG_MEM_DATA + 12'(4 * i), value[32 * i +: 32]);
      fork
        apb_access(1'b1, REG_MEM_CMD, write ? 32'd2 : 32'd1, unused, error);
        shoot_core_reset(k);
      join_any
      if (shot_fired && apb_end_time - core_reset_time > 50.0)
        fail($sformatf("pending access ended %0.1f ns after the core reset",
                       apb_end_time - core_reset_time));
      if (write) begin
        if (error === 1'b0)
          content[row] = value;
      end else if (error === 1'b0) begin
        for (int i = 0; i < 4; i++) begin
          apb_read_check(REG_MEM_DATA + 12'(4 * i), word);
          data[32 * i +: 32] = word;
        end
        if (data !== content[row])
          fail($sformatf("read ended OKAY with %032h, word holds %032h (reset at cycle %0d)", data,
                         content[row], k));
      end
      while (!shot_fired && !shot_missed)
        #1.0;
      if (shot_missed) begin
        misses++;
        if (error !== 1'b0)
          fail($sformatf("memory %s without reset ended with PSLVERR", write ? "write" : "read"));
        continue;
      end

      misses = 0;
      fired++;
      if (rst_n !== 1'b1)
        @(posedge rst_n);
      apb_access(1'b1, REG_MEM_CMD, 32'd1, unused, error, 1'b1);
      if (error === 1'b0) begin
        for (int i = 0; i < 4; i++) begin
          apb_read_check(REG_MEM_DATA + 12'(4 * i), word);
          data[32 * i +: 32] = word;
        end
        if (data !== content[row] && !(write && data === value))
          fail($sformatf("read in the first pclk cycle after reset ended OKAY with %032h", data));
      end
      wait_status((32'h1 << STATUS_CORE_RST) | (32'h1 << STATUS_CFG_PENDING), 32'h0,
                  "the core out of reset");
      memory_read(macro, 20 + row, data, error);
      if (error !== 1'b0)
        fail("memory read after the reset ended with PSLVERR");
      else if (data !== content[row] && !(write && data === value))
        fail($sformatf("word after a reset in a write holds %032h", data));
      else
        content[row] = data;
    end
    $display("%s handshake: core reset in %0d cycles of the handshake", write ? "write" : "read",
             fired);
    if (fired < 2)
      fail("the core reset never met a pending memory access");
  endtask

  // NCO WORDS AROUND THE STROBE
  int config_phase = 0;

  // Words 0 to 3 are written before the strobe and 4 to 7 after it, so every
  // stream takes its old or new word whole, and the new words taken lead in
  // write order.
  task automatic write_nco_around_strobe(input int occasion);
    while (!strobe_waiting)
      #(POLL_NS);
    for (int s = 0; s < 8; s++) begin
      apb_write_check(REG_NCO_FREQ + 12'(4 * s), alternative_words[8 + 16 * occasion + 4 + s]);
      if (s == 3)
        strobe_release_cycle = cycle + config_phase;
    end
  endtask

  task automatic check_new_words(input string what);
    int taken;
    taken = 0;
    for (int s = 0; s < case_streams; s++) begin
      if (took_new[s] && taken != s)
        fail($sformatf("%s: stream %0d took its new word after an earlier one was taken old", what,
                       s));
      if (took_new[s])
        taken++;
    end
    $display("%s: strobe %0d cycles after the fourth NCO write, %0d of %0d new words taken", what,
             config_phase, taken, case_streams);
  endtask

  // OCCASION RUNS
  task automatic play_case(input bit configure);
    start_case(configure);
    while (strobe_cycle[0] < 0)
      #(POLL_NS);
    wait_cycles(100);
    expect_register(REG_STATUS, 32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY, "after the strobe");
  endtask

  // The butterfly count is checked only where the run names it (+caps).
  function automatic void check_caps(input logic [31:0] value);
    int expected;
    if ($value$plusargs("caps=%d", expected) && value !== 32'(expected))
      fail($sformatf("CAPS reads %08h, expected %0d butterflies", value, expected));
  endfunction

  task automatic set_watchdog();
    watchdog_cycles = cycle + longint'(case_words[4]) * 6 + 400000;
  endtask

  task automatic test_workload();
    longint spacing;
    longint largest;
    longint limit;
    logic [31:0] caps;
    load_case("workload");
    load_twiddles();
    set_watchdog();
    source_burst_max = 1;
    strobe_position = case_streams;
    play_case(1'b1);
    finish_case();
    check_events(3'b000, "workload");

    largest = 0;
    for (int s = 1; s < case_streams; s++) begin
      spacing = stream_first_cycle[s] - stream_first_cycle[s - 1];
      if (spacing > largest)
        largest = spacing;
    end
    $display("FIGURE drain_cycles %0d", last_beat_cycle - last_input_cycle);
    apb_read_check(REG_CAPS, caps);
    limit = caps[1:0] == 2'd1 ? 2 * XFORM_LIMIT : XFORM_LIMIT;
    $display("FIGURE xform_cycles %0d", largest);
    if (caps[1:0] == 2'd0)
      fail("CAPS reads no butterfly count");
    check_caps(caps);
    if (largest > limit)
      fail($sformatf("transform spacing %0d cycles exceeds %0d with %0d butterflies", largest, limit, caps[1:0]));
  endtask

  task automatic test_back2back();
    load_case("back2back_old");
    load_alternative("back2back");
    use_alternative = 1'b1;
    load_twiddles();
    set_watchdog();
    source_burst_max = 8;
    ready_percent = 90;
    strobe_position = 3;
    strobe_hold_occasion = 1;
    pause_after_strobe = 1'b1;
    play_case(1'b1);

    wait_cycles(20000);
    write_occasion_config(1);
    wait_copied();
    expect_occasion_config(1, "second configuration");
    write_nco_around_strobe(1);

    // The occasion waits for its first beat while FORMAT, CAP_OFFSET and
    // START_BIN change, and must keep the values of its strobe.
    while (!source_paused)
      #(POLL_NS);
    apb_write_check(REG_CTRL, ctrl_value ^ 32'h4);
    apb_write_check(REG_CAP_OFFSET, occasion_word(1, 2) ^ 32'h3);
    apb_write_check(REG_START_BIN, occasion_word(1, 3) + 32'd100);
    wait_copied();
    source_paused = 1'b0;
    finish_case();
    if (occasions_done != 2)
      fail($sformatf("%0d occasions completed, expected 2", occasions_done));
    check_new_words("back2back");
    check_events(3'b000, "back2back");
  endtask

  task automatic test_format2();
    load_case("format2");
    load_twiddles();
    set_watchdog();
    source_burst_max = 8;
    ready_percent = 85;
    strobe_with_beat = 1'b1;
    strobe_position = 1;
    play_case(1'b1);
    finish_case();
    check_events(3'b000, "format2");
  endtask

  // The last stream is cut by a core reset in its output, after a long stall
  // in the second stream.
  task automatic test_tready();
    load_case("format1");
    load_twiddles();
    set_watchdog();
    source_burst_max = 8;
    ready_percent = 60;
    strobe_position = 5;
    play_case(1'b1);

    wait_bins(BEATS_PER_STREAM + 50);
    stall_from = cycle + 1;
    stall_to = cycle + 9001;
    wait_cycles(9001);
    wait_bins(7 * BEATS_PER_STREAM + 123);
    reset_pulse(1'b1, 1'b0, 40.3);
    first_cycle_id_read("after rst_n in the output");
    wait_cycles(500);
    if (m_axis_bin_tvalid !== 1'b0)
      fail("TVALID high after the core reset");
    expect_core_accepts_strobe("after rst_n in the output");
  endtask

  task automatic test_errors();
    logic [31:0] value;
    load_case("mode1");
    load_twiddles();
    set_watchdog();
    source_burst_max = 8;
    source_id_errors = 700;
    source_flood = 160;
    strobe_with_beat = 1'b1;
    strobe_position = 0;
    ready_percent = 85;
    write_occasion_config(0);
    wait_ready_to_strobe();
    memory_expect_error(1'b0, MACRO_HIST0, 3, "history read with filters on");
    play_case(1'b0);

    wait_source_beat(strobe_beat[0] + 30000);
    extra_strobe = 1'b1;
    memory_expect_error(1'b0, MACRO_HIST0, 5, "history read during capture");
    memory_expect_error(1'b1, MACRO_HIST1, 9, "history write during capture");
    memory_expect_error(1'b1, MACRO_HIST0, 40, "history write during capture");
    memory_expect_error(1'b1, 0, 0, "bank write during capture");
    memory_expect_error(1'b0, 5, 3, "bank read during capture");
    memory_expect_error(1'b1, MACRO_TWIDDLE, 7, "twiddle write during capture");
    memory_expect_error(1'b0, MACRO_TWIDDLE, 7, "twiddle read during capture");

    apb_write_check(REG_CTRL, ctrl_value | 32'hC, 1'b1);
    apb_write_check(REG_START_BIN, 32'd1536, 1'b1);
    apb_write_check(REG_START_BIN, 32'd2047, 1'b1);
    apb_write_check(REG_MEM_CMD, 32'd0, 1'b1);
    apb_write_check(REG_MEM_CMD, 32'd3, 1'b1);
    apb_write_check(REG_ID, 32'h0, 1'b1);
    apb_write_check(REG_STATUS, 32'h1F, 1'b1);
    apb_write_check(REG_CAPS, 32'h1, 1'b1);
    apb_read_check(12'h01C, value, 1'b1);
    apb_read_check(12'h060, value, 1'b1);
    apb_write_check(12'hFFC, 32'h1, 1'b1);
    expect_occasion_config(0, "after illegal writes");

    while (last_input_cycle < 0)
      #(POLL_NS);
    wait_cycles(3000);
    memory_expect_error(1'b1, MACRO_TWIDDLE, 7, "twiddle write during the transform");
    memory_expect_error(1'b1, 4, 100, "bank write during the transform");
    memory_expect_error(1'b0, MACRO_HIST1, 2, "history read during the transform");
    wait_bins(100);
    memory_expect_error(1'b1, MACRO_TWIDDLE, 8, "twiddle write during output");
    memory_expect_error(1'b0, 1, 77, "bank read during output");
    strobe_after(2);
    finish_case();
    if (id_errors_sent == 0)
      fail("no beat with a bad stream ID was sent");
    memory_read_expect(MACRO_TWIDDLE, 7, {64'd0, twiddle_word(7)}, "twiddle after refused writes");
    memory_read_expect(MACRO_TWIDDLE, 8, {64'd0, twiddle_word(8)}, "twiddle after refused writes");

    check_events(3'b111, "after the occasion");
    clear_events(3'b010);
    check_events(3'b101, "after clearing ID_ERR");
    clear_events(3'b000);
    check_events(3'b101, "after writing zero to EVENTS");
    clear_events(3'b101);
    check_events(3'b000, "after clearing all events");
  endtask

  // HISTORIES OF TWIN STREAMS
  // Every stream gets the same samples and NCO word from one occasion start,
  // so at the plan's history addresses (32 s + base + pointer mod size) each
  // stream's words must equal those of stream 0. The occasion is abandoned
  // once the filters have finished every pair.
  task automatic history_twins(input int mode, input int instants);
    int           streams;
    int           stages;
    int           stage_macro [0:4];
    int           stage_base [0:4];
    int           stage_size [0:4];
    logic [127:0] reference [0:15];
    logic [127:0] data;
    logic         error;
    bit           written;
    int           mismatches;
    string        what;
    what = $sformatf("twin streams in mode %0d", mode);
    streams = (mode == 1) ? 4 : 8;
    if (mode == 1) begin
      stages = 5;
      stage_macro = '{MACRO_HIST0, MACRO_HIST1, MACRO_HIST0, MACRO_HIST1, MACRO_HIST0};
      stage_base = '{0, 0, 4, 8, 16};
      stage_size = '{4, 4, 4, 8, 16};
    end else begin
      stages = 4;
      stage_macro = '{MACRO_HIST0, MACRO_HIST1, MACRO_HIST0, MACRO_HIST1, 0};
      stage_base = '{0, 0, 8, 16, 0};
      stage_size = '{4, 4, 8, 16, 0};
    end

    for (int s = 0; s < 8; s++)
      apb_write_check(REG_NCO_FREQ + 12'(4 * s), 32'h0C49_BA5E);
    ctrl_value = {30'd0, 1'(mode), 1'b1};
    apb_write_check(REG_CTRL, ctrl_value);
    wait_ready_to_strobe();
    strobe_after(3);
    wait_cycles(100);
    expect_register(REG_STATUS, 32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY, what);
    twin_streams = streams;
    twin_index = 0;
    twin_left = instants * streams;
    while (twin_left > 0)
      #(POLL_NS);
    wait_cycles(2000);
    ctrl_value = 32'h0;
    apb_write_check(REG_CTRL, ctrl_value);
    wait_status((32'h1 << STATUS_BUSY) | (32'h1 << STATUS_FILT_RUN), 32'h0,
                "the twin occasion abandoned");
    check_events(3'b000, what);

    mismatches = 0;
    for (int stage = 0; stage < stages; stage++) begin
      written = 1'b0;
      for (int s = 0; s < streams; s++)
        for (int w = 0; w < stage_size[stage]; w++) begin
          memory_read(stage_macro[stage], 32 * s + stage_base[stage] + w, data, error);
          if (error !== 1'b0) begin
            fail($sformatf("%s: history read ended with PSLVERR", what));
          end else if (s == 0) begin
            reference[w] = data;
            written |= data != '0;
          end else if (data !== reference[w]) begin
            mismatches++;
            if (mismatches <= 10)
              fail($sformatf("%s: stage %0d word %0d of stream %0d reads %016h, stream 0 %016h",
                             what, stage, w, s, data[63:0], reference[w][63:0]));
          end
        end
      if (!written)
        fail($sformatf("%s: stage %0d of stream 0 left no history", what, stage));
    end
  endtask

  task automatic test_memory();
    logic [127:0] pattern [0:11][0:2];
    logic [63:0]  history [0:1][0:2];
    int           rows [0:2];
    logic [31:0]  value;
    logic [11:0]  unlisted [0:6];
    logic         error;
    unlisted = '{12'h01C, 12'h064, 12'h048, 12'h04C, 12'h060, 12'h100, 12'hFFC};

    // REGISTERS
    expect_register(12'h003, 32'hFFFFFFFF, ID_VALUE, "ID at a byte address");
    expect_reset_values("after power up");
    apb_write_check(REG_CAP_OFFSET, 32'hA5A5);
    expect_register(REG_CAP_OFFSET, 32'hFFFF, 32'hA5A5, "CAP_OFFSET");
    apb_write_check(12'h00B, 32'h5A5A);
    expect_register(REG_CAP_OFFSET, 32'hFFFF, 32'h5A5A, "CAP_OFFSET through a byte address");
    apb_write_check(REG_START_BIN, 32'd1535);
    expect_register(REG_START_BIN, 32'h7FF, 32'd1535, "START_BIN");
    for (int s = 0; s < 8; s++)
      apb_write_check(REG_NCO_FREQ + 12'(4 * s), 32'h1357_9BDF ^ (32'h1111_1111 * s));
    for (int s = 0; s < 8; s++)
      expect_register(REG_NCO_FREQ + 12'(4 * s), 32'hFFFFFFFF, 32'h1357_9BDF ^ (32'h1111_1111 * s),
                      "NCO_FREQ");
    ctrl_value = 32'hA;
    apb_write_check(REG_CTRL, ctrl_value);
    expect_register(REG_CTRL, 32'hF, 32'hA, "CTRL");

    apb_write_check(REG_CTRL, 32'hC, 1'b1);
    apb_write_check(REG_CTRL, 32'hF, 1'b1);
    apb_write_check(REG_START_BIN, 32'd1536, 1'b1);
    apb_write_check(REG_START_BIN, 32'h7FF, 1'b1);
    apb_write_check(REG_ID, 32'h1, 1'b1);
    apb_write_check(REG_STATUS, 32'h0, 1'b1);
    apb_write_check(REG_CAPS, 32'h3, 1'b1);
    apb_read_check(REG_CAPS, value);
    if (value[31:2] !== 30'd0 || value[1:0] === 2'd0 || $isunknown(value))
      fail($sformatf("CAPS reads %08h, not a butterfly count of 1 to 3", value));
    check_caps(value);
    apb_write_check(REG_MEM_CMD, 32'd0, 1'b1);
    apb_write_check(REG_MEM_CMD, 32'd3, 1'b1);
    apb_write_check(REG_MEM_CMD, 32'h8000_0001, 1'b1);
    foreach (unlisted[i]) begin
      apb_write_check(unlisted[i], 32'hFFFF_FFFF, 1'b1);
      apb_read_check(unlisted[i], value, 1'b1);
    end
    expect_register(REG_CTRL, 32'hF, 32'hA, "CTRL after illegal writes");
    expect_register(REG_START_BIN, 32'h7FF, 32'd1535, "START_BIN after illegal writes");
    expect_register(REG_CAP_OFFSET, 32'hFFFF, 32'h5A5A, "CAP_OFFSET after illegal writes");
    ctrl_value = 32'h0;
    apb_write_check(REG_CTRL, ctrl_value);
    wait_copied();

    // TWIDDLES
    load_twiddles();
    for (int m = 0; m < 128; m++)
      memory_read_expect(MACRO_TWIDDLE, m, {64'd0, twiddle_word(m)}, "twiddle table");
    memory_expect_error(1'b0, MACRO_TWIDDLE, 128, "twiddle row 128");
    memory_expect_error(1'b1, MACRO_TWIDDLE, 255, "twiddle row 255");
    memory_expect_error(1'b0, 15, 0, "macro 15");
    memory_expect_error(1'b1, 15, 9, "macro 15");
    memory_read_expect(MACRO_TWIDDLE, 127, {64'd0, twiddle_word(127)}, "twiddle after refusals");

    // BANKS
    rows[0] = 0;
    rows[1] = 255;
    rows[2] = 1 + $urandom_range(253);
    for (int bank = 0; bank < 12; bank++)
      for (int r = 0; r < 3; r++) begin
        pattern[bank][r] = {$urandom, $urandom, $urandom, $urandom};
        memory_write_ok(bank, rows[r], pattern[bank][r]);
      end
    for (int bank = 0; bank < 12; bank++)
      for (int r = 0; r < 3; r++)
        memory_read_expect(bank, rows[r], pattern[bank][r], "bank");

    // ENABLE CUT SHORT
    // The disable lands while the histories are still being cleared, and the
    // history read written straight after it must find the filters stopped.
    apb_write_check(REG_MEM_ADDR, {20'd0, 4'(MACRO_HIST1), 8'd255});
    apb_write_check(REG_CTRL, 32'h1);
    apb_access(1'b1, REG_CTRL, 32'h0, value, error, 1'b1);
    if (error !== 1'b0)
      fail("disable written straight after the enable ended with PSLVERR");
    apb_access(1'b1, REG_MEM_CMD, 32'd1, value, error, 1'b1);
    if (error !== 1'b0)
      fail("history read after an enable cut short ended with PSLVERR");
    wait_cycles(400);
    expect_register(REG_STATUS, 32'h1 << STATUS_FILT_RUN, 32'h0, "after an enable cut short");

    // HISTORIES
    for (int h = 0; h < 2; h++)
      for (int r = 0; r < 3; r++)
        memory_write_ok(MACRO_HIST0 + h, rows[r], {64'd0, $urandom, $urandom});
    apb_write_check(REG_MEM_ADDR, {20'd0, 4'(MACRO_HIST0), rows[2][7:0]});
    ctrl_value = 32'h1;
    apb_write_check(REG_CTRL, ctrl_value);
    apb_access(1'b1, REG_MEM_CMD, 32'd1, value, error, 1'b1);
    if (error !== 1'b1)
      fail("history read straight after the enable write ended without PSLVERR");
    memory_expect_error(1'b0, MACRO_HIST1, rows[2], "history read right after enable");
    wait_ready_to_strobe();

    // An occasion armed with no samples is abandoned by the disable.
    strobe_after(3);
    wait_cycles(100);
    expect_register(REG_STATUS, 32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY, "armed with no samples");
    ctrl_value = 32'h0;
    apb_write_check(REG_CTRL, ctrl_value);
    wait_status(32'h1 << STATUS_BUSY, 32'h0, "the armed occasion abandoned");
    memory_read_expect(MACRO_HIST0, rows[0], '0, "history cleared by the enable");
    memory_read_expect(MACRO_HIST1, rows[1], '0, "history cleared by the enable");
    memory_read_expect(MACRO_HIST0, 200, '0, "history cleared by the enable");
    for (int h = 0; h < 2; h++)
      for (int r = 0; r < 3; r++) begin
        history[h][r] = {$urandom, $urandom};
        memory_write_ok(MACRO_HIST0 + h, rows[r], {64'd0, history[h][r]});
      end
    memory_read_expect(0, rows[1], pattern[0][1], "bank before a history read");
    for (int h = 0; h < 2; h++)
      for (int r = 0; r < 3; r++)
        memory_read_expect(MACRO_HIST0 + h, rows[r], {64'd0, history[h][r]}, "history");

    // CONTENTS THROUGH RESETS
    fork
      reset_pulse(1'b1, 1'b0, 300.0);
      begin
        wait_cycles(60);
        expect_register(REG_STATUS, 32'h1 << STATUS_CORE_RST, 32'h1 << STATUS_CORE_RST,
                        "during a core reset");
      end
    join
    wait_status(32'h1 << STATUS_CORE_RST, 32'h0, "the core reset released");
    for (int kind = 0; kind < 3; kind++) begin
      string what;
      what = (kind == 0) ? "after rst_n" : (kind == 1) ? "after presetn" : "after both resets";
      apb_write_check(REG_CAP_OFFSET, 32'h1234);
      reset_pulse(kind != 1, kind != 0, 40.3);
      first_cycle_id_read(what);
      wait_status((32'h1 << STATUS_CORE_RST) | (32'h1 << STATUS_CFG_PENDING)
                  | (32'h1 << STATUS_CFG_VALID), 32'h1 << STATUS_CFG_VALID, "the copy after reset");
      expect_register(REG_CAP_OFFSET, 32'hFFFF, (kind == 0) ? 32'h1234 : 32'h0, what);
      if (kind != 0)
        expect_reset_values(what);
      for (int bank = kind; bank < 12; bank += 3)
        memory_read_expect(bank, rows[kind], pattern[bank][kind], what);
      memory_read_expect(MACRO_HIST0 + kind % 2, rows[kind], {64'd0, history[kind % 2][kind]},
                         what);
      memory_read_expect(MACRO_TWIDDLE, 5 + 40 * kind, {64'd0, twiddle_word(5 + 40 * kind)}, what);
    end

    // HISTORIES OF TWIN STREAMS
    // No pair count below is a multiple of its ring size, so a pointer that
    // keeps its count through a disable shifts its ring in a later occasion.
    history_twins(0, 84);
    history_twins(1, 180);
    history_twins(0, 52);
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] unused;
    logic        error;
    load_case("mode1");
    load_twiddles();
    handshake_sweep(1'b0);
    handshake_sweep(1'b1);
    set_watchdog();
    watchdog_cycles += longint'(case_words[4]) * 6;
    source_burst_max = 8;
    strobe_position = 2;

    // STROBE DURING PRESETN
    // The core drops its copy at once, so the strobe is ignored even though
    // the filters were running.
    write_occasion_config(0);
    wait_ready_to_strobe();
    fork
      reset_pulse(1'b0, 1'b1, 40.3);
      begin
        wait_cycles(20);
        strobe_after(1);
      end
    join
    first_cycle_id_read("after presetn with a strobe");
    wait_status((32'h1 << STATUS_CFG_PENDING) | (32'h1 << STATUS_CFG_VALID) | (32'h1 << STATUS_BUSY),
                32'h1 << STATUS_CFG_VALID, "the copy after presetn");
    check_events(3'b001, "strobe during presetn");
    clear_events(3'b001);

    // BOTH RESETS DURING CAPTURE
    play_case(1'b1);
    wait_source_beat(strobe_beat[0] + 2400);
    reset_pulse(1'b1, 1'b1, 40.3);
    first_cycle_id_read("after both resets");
    expect_reset_values("after both resets");

    // APB RESET DURING CAPTURE
    play_case(1'b1);
    wait_source_beat(strobe_beat[0] + 3000);
    abort_occasion();
    reset_pulse(1'b0, 1'b1, 40.3);
    first_cycle_id_read("after presetn during capture");
    wait_status((32'h1 << STATUS_BUSY) | (32'h1 << STATUS_FILT_RUN) | (32'h1 << STATUS_CFG_VALID),
                32'h1 << STATUS_CFG_VALID, "the occasion abandoned after presetn");
    source_halt();

    // CORE RESET DURING CAPTURE
    play_case(1'b1);
    wait_source_beat(strobe_beat[0] + 4000);
    apb_write_check(REG_NCO_FREQ + 12'd12, ~occasion_word(0, 4 + 3));
    reset_pulse(1'b1, 1'b0, 40.3);
    strobe_after(6);
    apb_access(1'b1, REG_NCO_FREQ + 12'd12, occasion_word(0, 4 + 3), unused, error, 1'b1);
    if (error !== 1'b0)
      fail("configuration write in the first pclk cycle after rst_n ended with PSLVERR");
    expect_occasion_config(0, "after rst_n alone");
    wait_ready_to_strobe();
    check_events(3'b001, "strobe before the copy");
    clear_events(3'b001);
    check_events(3'b000, "after clearing");

    // CORE RESET WITH NO WRITE AFTER IT
    // The next occasion runs on the copy that the end of the reset starts.
    reset_pulse(1'b1, 1'b0, 40.3);
    wait_ready_to_strobe();

    // APB RESET DURING OUTPUT
    play_case(1'b0);
    wait_bins(BEATS_PER_STREAM + 11);
    reset_pulse(1'b0, 1'b1, 40.3);
    first_cycle_id_read("after presetn alone");
    expect_reset_values("after presetn alone");
    wait_status((32'h1 << STATUS_FILT_RUN) | (32'h1 << STATUS_CFG_VALID),
                32'h1 << STATUS_CFG_VALID, "the filters stopped after presetn");
    read_status(status);
    if (!status[STATUS_BUSY])
      fail("occasion stopped by presetn alone");
    finish_case();
    check_events(3'b000, "resets");
  endtask

  task automatic test_config(input bit sweep);
    int first;
    int last;
    load_case("config_old");
    load_alternative("config_new");
    use_alternative = 1'b1;
    load_twiddles();
    first = sweep ? 1 : config_phase;
    last = sweep ? 80 : config_phase;
    source_burst_max = 8;
    strobe_hold_occasion = 0;
    for (config_phase = first; config_phase <= last; config_phase++) begin
      set_watchdog();

      // The NCO phases run on between occasions, so each repeat of the case
      // starts from a core reset as the model does.
      if (config_phase != first) begin
        reset_pulse(1'b1, 1'b0, 40.3);
        wait_status(32'h1 << STATUS_CFG_VALID, 32'h1 << STATUS_CFG_VALID, "the copy after reset");
      end
      write_occasion_config(0);
      strobe_release_cycle = -1;
      start_case(1'b0);
      write_nco_around_strobe(0);
      finish_case();
      check_new_words("config");
    end
  endtask

  initial begin : main
    #0.01;
    if (!$value$plusargs("phase=%d", config_phase))
      config_phase = 1 + seed % 80;
    power_up();
    case (test_name)
      "workload":  test_workload();
      "back2back": test_back2back();
      "format2":   test_format2();
      "tready":    test_tready();
      "errors":    test_errors();
      "memory":    test_memory();
      "resets":    test_resets();
      "config":    test_config(0);
      "config_sweep": test_config(1);
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
