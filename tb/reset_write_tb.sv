`timescale 1ns/1ps

module reset_write_tb;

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

  localparam int MACRO_HIST0 = 12;

  localparam int    APB_WAIT_LIMIT    = 3000;
  localparam int    STATUS_POLL_LIMIT = 2000;
  localparam int    PACE_HUNDREDTHS   = 407;
  localparam int    PRINT_LIMIT       = 60;
  localparam real   PCLK_NS           = 10.0;
  localparam real   RESET_NS          = 57.3;    // over the five pclk cycles of the minimum
  localparam int    CLEAR_CYCLES      = 400;     // history clear after FILT_EN, with margin
  localparam int    MIX_CYCLES        = 1500;    // well over four pairs of every stream
  localparam logic [15:0] SAMPLE_I    = 16'sd6000;
  localparam logic [15:0] SAMPLE_Q    = 16'sd2000;

  // Values written in the trials, none of them a reset value
  localparam logic [31:0] CTRL_VALUE = 32'h9;              // FILT_EN, rate mode 0, format 2
  localparam logic [31:0] NCO_VALUE  = 32'h2345_6789;
  localparam logic [127:0] BANK_WORD = 128'h0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0;

  // CLOCKS, RESETS AND PINS
  real          period_ns = 1.0;
  real          pclk_phase_ns = 3.25;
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
  longint pclk_edge = 0;
  longint watchdog_cycles = 200000;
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
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("pclk_phase_ns=%s", text))
      pclk_phase_ns = text.atoreal();
    $display("test %s, clk period %0.3f ns, pclk phase %0.2f ns", test_name, period_ns,
             pclk_phase_ns);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(pclk_phase_ns);
        forever begin
          pclk_rise_ns = $realtime;
          pclk = 1'b1;
          #(PCLK_NS / 2.0);
          pclk = 1'b0;
          #(PCLK_NS / 2.0);
        end
      end
    join_none
  end

  // Each posedge block reads cycle and pclk_edge as the index of its own edge.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_run();
    end
  end

  always @(posedge pclk)
    pclk_edge <= pclk_edge + 1;

  // SAMPLE SOURCE
  // Every stream carries one constant sample, so the mixer output of a stream
  // whose NCO word is 0 is the same at every sample instant.
  longint source_due = 0;
  int     source_stream = 0;
  longint strobe_edge = -1;

  always @(negedge clk) begin
    bit valid;
    valid = 1'b0;
    if (cycle * 100 >= source_due) begin
      valid = 1'b1;
      s_axis_smp_tuser <= 3'(source_stream);
      s_axis_smp_tdata <= {SAMPLE_Q, SAMPLE_I};
      source_stream = (source_stream + 1) % 8;
      source_due = source_due + PACE_HUNDREDTHS;
    end
    s_axis_smp_tvalid <= valid;
    occ_strobe <= cycle == strobe_edge;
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

  // IDLE RESPONSE
  // PSLVERR and PRDATA return to 0 at the edge that ends an access and stay
  // there until a setup phase is sampled. The bus inputs are read at the
  // rising edge and the outputs half a cycle later, clear of the update.
  bit ready_before_edge = 1'b0;
  bit response_due = 1'b0;

  always @(posedge pclk)
    response_due = apb_sel && (!apb_enable || !ready_before_edge);

  always @(negedge pclk) begin
    if (responses_checked && !response_due && (apb_slverr !== 1'b0 || apb_rdata !== 32'd0))
      fail($sformatf("PSLVERR %b, PRDATA %08h between accesses", apb_slverr, apb_rdata));
    ready_before_edge = apb_ready === 1'b1;
  end

  // APB MASTER
  // One process drives the bus, and every access is handed to it, so that
  // the bus cycles exist once however many places ask for an access.
  bit          request_pending = 1'b0;
  bit          request_write;
  bit          request_at_once;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic        response_error;
  longint      access_end_edge = 0;

  initial begin : apb_master
    int waits;
    forever begin
      wait (request_pending);
      if (!request_at_once)
        @(negedge pclk);
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = request_write;
      apb_addr = request_address;
      apb_wdata = request_write ? request_data : 32'd0;
      @(posedge pclk);
      @(negedge pclk);
      apb_enable = 1'b1;
      @(posedge pclk);
      waits = 0;
      while (apb_ready !== 1'b1) begin
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("PREADY stuck low on access to %03h", request_address));
          finish_run();
        end
        @(posedge pclk);
      end
      response_data = apb_rdata;
      response_error = apb_slverr;
      access_end_edge = pclk_edge;
      if ($isunknown({response_error, response_data}))
        fail($sformatf("unknown APB response from %03h", request_address));
      @(negedge pclk);
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'b0;
      request_pending = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error,
                            input bit at_once = 1'b0);
    request_write = write;
    request_address = address;
    request_data = data;
    request_at_once = at_once;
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

  task automatic expect_status_bit(input int bit_index, input logic value, input string what);
    logic [31:0] data;
    read_register(REG_STATUS, data);
    if (data[bit_index] !== value)
      fail($sformatf("%s: STATUS reads %05b, bit %0d expected %b", what, data[4:0], bit_index,
                     value));
  endtask

  task automatic expect_strobe_ign(input logic value, input string what);
    logic [31:0] data;
    read_register(REG_EVENTS, data);
    if (data[EVENT_STROBE_IGN] !== value)
      fail($sformatf("%s: EVENTS reads %04b, STROBE_IGN expected %b", what, data[3:0], value));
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

  task automatic wait_valid_copy();
    wait_status((32'h1 << STATUS_CORE_RST) | (32'h1 << STATUS_CFG_PENDING)
                | (32'h1 << STATUS_CFG_VALID), 32'h1 << STATUS_CFG_VALID,
                "the copy after the reset");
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

  task automatic give_strobe();
    strobe_edge = cycle + 3;
    wait_cycles(100);
  endtask

  // MEMORY ACCESS
  task automatic memory_write(input int macro, input int row, input logic [127:0] word);
    write_register(REG_MEM_ADDR, {20'd0, 4'(macro), 8'(row)});
    for (int lane = 0; lane < 4; lane++)
      write_register(REG_MEM_DATA + 12'(4 * lane), word[32 * lane +: 32]);
    write_register(REG_MEM_CMD, 32'd2);
  endtask

  task automatic read_data_registers(output logic [127:0] word);
    logic [31:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      read_register(REG_MEM_DATA + 12'(4 * lane), data);
      word[32 * lane +: 32] = data;
    end
  endtask

  task automatic memory_read(input int macro, input int row, output logic [127:0] word);
    write_register(REG_MEM_ADDR, {20'd0, 4'(macro), 8'(row)});
    write_register(REG_MEM_CMD, 32'd1);
    read_data_registers(word);
  endtask

  // RESET VALUES
  // Every writable register but the trial's own must hold its reset value
  // after the trial.
  task automatic expect_reset_values(input logic [11:0] except, input string what);
    if (except != REG_CTRL)
      expect_register(REG_CTRL, 32'd0, what);
    expect_register(REG_CAP_OFFSET, 32'd0, what);
    expect_register(REG_START_BIN, 32'd0, what);
    for (int s = 0; s < 8; s++)
      if (except != REG_NCO_FREQ + 12'(4 * s))
        expect_register(REG_NCO_FREQ + 12'(4 * s), 32'd0, what);
    expect_register(REG_MEM_ADDR, 32'd0, what);
    if (except != REG_MEM_DATA)
      for (int lane = 0; lane < 4; lane++)
        expect_register(REG_MEM_DATA + 12'(4 * lane), 32'd0, what);
    expect_register(REG_ID, ID_VALUE, what);
  endtask

  // FILTERS AND THE NCO
  task automatic filters_on();
    write_register(REG_CTRL, 32'h1);
    wait_status((32'h1 << STATUS_CFG_PENDING) | (32'h1 << STATUS_FILT_RUN),
                32'h1 << STATUS_FILT_RUN, "the filters running");
  endtask

  task automatic filters_off_idle();
    write_register(REG_CTRL, 32'h0);
    wait_idle();
    expect_status_bit(STATUS_FILT_RUN, 1'b0, "filters stopped");
  endtask

  // Stage 0 of a stream keeps its last four input pairs in hist0 rows 32 s
  // to 32 s + 3, one pair a word. With a constant sample the two mixer
  // outputs of a pair are equal exactly when the stream's NCO word is 0.
  task automatic expect_rotation(input int stream, input bit rotating, input string what);
    logic [127:0] word;
    for (int row = 0; row < 4; row++) begin
      memory_read(MACRO_HIST0, 32 * stream + row, word);
      if ($isunknown(word[63:0]) || word[63:0] == 64'd0)
        fail($sformatf("%s: hist0 row %0d holds %016h", what, 32 * stream + row, word[63:0]));
      else if ((word[31:0] != word[63:32]) != rotating)
        fail($sformatf("%s: hist0 row %0d holds %08h and %08h, stream %0d %s", what,
                       32 * stream + row, word[31:0], word[63:32], stream,
                       rotating ? "not mixed" : "mixed with a nonzero NCO word"));
    end
  endtask

  // One occasion is started and abandoned, so the strobe's snapshot of the
  // NCO words acts on the histories.
  task automatic run_occasion(input string what);
    filters_on();
    give_strobe();
    expect_status_bit(STATUS_BUSY, 1'b1, {what, ", strobe"});
    wait_cycles(MIX_CYCLES);
    filters_off_idle();
  endtask

  // TRIALS
  typedef enum int {
    TARGET_CTRL,
    TARGET_NCO,
    TARGET_EVENTS,
    TARGET_MEM_WRITE,
    TARGET_MEM_READ,
    TARGET_ID_WRITE,
    TARGET_ID_READ
  } target_t;

  int nco_stream = 2;
  int release_step = 0;

  function automatic string target_name(input target_t target);
    case (target)
      TARGET_CTRL:      return "CTRL write";
      TARGET_NCO:       return $sformatf("NCO_FREQ%0d write", nco_stream);
      TARGET_EVENTS:    return "EVENTS clear";
      TARGET_MEM_WRITE: return "MEM_CMD write command";
      TARGET_MEM_READ:  return "MEM_CMD read command";
      TARGET_ID_WRITE:  return "ID write";
      default:          return "ID read";
    endcase
  endfunction

  // The resets fall, and rise together a varying time after a pclk edge P, so
  // that edge 1 is P + 20 ns and edge 0 is the last edge before the release.
  // The access starts 4 ns before the edge that samples its setup phase.
  task automatic reset_access(input bit core, input bit strobe, input int setup_edge,
                              input bit write,
                              input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error,
                              output int ended_at);
    real    release_ns;
    real    clear_of_edges;
    longint edge_one;
    release_ns = 0.7 + 0.9 * real'(release_step % 10) + 0.013 * real'(release_step % 7);
    release_step++;

    // Kept clear of clk edges, where the order of the release and the edge
    // would rest on the simulator
    clear_of_edges = pclk_phase_ns + release_ns;
    clear_of_edges -= 0.5 * period_ns * $floor(clear_of_edges / (0.5 * period_ns));
    if (clear_of_edges < 0.05 || clear_of_edges > 0.5 * period_ns - 0.05)
      release_ns += 0.11;
    presetn = 1'b0;
    if (core)
      rst_n = 1'b0;
    #(RESET_NS);
    @(posedge pclk);
    edge_one = pclk_edge + 2;
    fork
      begin
        #(PCLK_NS + release_ns);
        presetn = 1'b1;
        rst_n = 1'b1;
        if (strobe)
          strobe_edge = cycle + 5;
      end
    join_none
    #(PCLK_NS * (setup_edge + 1) - 4.0);
    apb_access(write, address, data, read_data, error, 1'b1);
    ended_at = int'(access_end_edge - edge_one) + 1;
  endtask

  task automatic trial(input bit core, input int setup_edge, input target_t target);
    logic [31:0]  read_data;
    logic         error;
    int           ended_at;
    int           expect_end;
    bit           refusal;
    bit           expect_error;
    bit           landed;
    bit           memory;
    logic [11:0]  address;
    logic [31:0]  data;
    logic [127:0] word;
    string        what;

    trials++;
    what = $sformatf("%s set up at edge %0d after %s", target_name(target), setup_edge,
                     core ? "both resets" : "presetn");

    // Set-up before the reset
    wait_idle();
    case (target)
      TARGET_EVENTS: begin
        if (!core) begin
          give_strobe();
          expect_strobe_ign(1'b1, {what, ", set-up"});
        end
      end
      TARGET_MEM_WRITE, TARGET_MEM_READ: begin
        memory_write(0, 0, BANK_WORD);
      end
      default: ;
    endcase

    // The access across the release
    address = REG_ID;
    data = 32'd0;
    case (target)
      TARGET_CTRL:      {address, data} = {REG_CTRL, CTRL_VALUE};
      TARGET_NCO:       {address, data} = {REG_NCO_FREQ + 12'(4 * nco_stream), NCO_VALUE};
      TARGET_EVENTS:    {address, data} = {REG_EVENTS, 32'h1};
      TARGET_MEM_WRITE: {address, data} = {REG_MEM_CMD, 32'd2};
      TARGET_MEM_READ:  {address, data} = {REG_MEM_CMD, 32'd1};
      TARGET_ID_WRITE:  {address, data} = {REG_ID, 32'hFFFF_FFFF};
      default: ;
    endcase
    reset_access(core, core && target == TARGET_EVENTS, setup_edge, target != TARGET_ID_READ,
                 address, data, read_data, error, ended_at);

    // prst_next holds at setup edges 0 to 2, so every write set up there is
    // refused at once, memory commands included
    refusal = setup_edge <= 2;
    memory = target == TARGET_MEM_WRITE || target == TARGET_MEM_READ;
    case (target)
      TARGET_ID_READ:  expect_error = 1'b0;
      TARGET_ID_WRITE: expect_error = 1'b1;
      default:         expect_error = refusal;
    endcase
    landed = !expect_error && target != TARGET_ID_READ;

    if (error !== expect_error)
      fail($sformatf("%s: PSLVERR %b, expected %b", what, error, expect_error));
    if (target == TARGET_ID_READ && read_data !== ID_VALUE)
      fail($sformatf("%s: PRDATA %08h, expected %08h", what, read_data, ID_VALUE));

    // Only a command that runs waits for the core
    expect_end = setup_edge + 1;
    if ((memory && landed) ? ended_at <= expect_end : ended_at != expect_end)
      fail($sformatf("%s: ended at edge %0d, expected %s%0d", what, ended_at,
                     (memory && landed) ? "after " : "", expect_end));

    // The effect, first by read-back and then through the core
    wait_valid_copy();
    expect_reset_values(target == TARGET_MEM_READ && landed ? REG_MEM_DATA : address, what);
    case (target)
      TARGET_CTRL: begin
        expect_register(REG_CTRL, landed ? CTRL_VALUE : 32'd0, what);
        wait_cycles(CLEAR_CYCLES);
        expect_status_bit(STATUS_FILT_RUN, landed, what);
        give_strobe();
        expect_status_bit(STATUS_BUSY, landed, {what, ", strobe"});
        expect_strobe_ign(!landed, {what, ", strobe"});
        filters_off_idle();
        write_register(REG_EVENTS, 32'hF);
        wait_copied();
      end
      TARGET_NCO: begin
        expect_register(address, landed ? NCO_VALUE : 32'd0, what);
        run_occasion(what);

        // The next stream keeps its NCO word of 0 in every case
        for (int offset = 0; offset < 2; offset++)
          expect_rotation((nco_stream + offset) % 8, landed && offset == 0,
                          $sformatf("%s, stream %0d", what, (nco_stream + offset) % 8));
      end
      TARGET_EVENTS: begin
        expect_strobe_ign(!landed, what);
        write_register(REG_CAP_OFFSET, 32'd0);
        wait_copied();
        expect_strobe_ign(!landed, {what, ", after a later copy"});
        write_register(REG_EVENTS, 32'hF);
        wait_copied();
      end
      TARGET_MEM_WRITE: begin
        memory_read(0, 0, word);
        if (word !== (landed ? 128'd0 : BANK_WORD))
          fail($sformatf("%s: bank 0 row 0 reads %032h", what, word));
      end
      TARGET_MEM_READ: begin
        read_data_registers(word);
        if (word !== (landed ? BANK_WORD : 128'd0))
          fail($sformatf("%s: MEM_DATA reads %032h", what, word));
      end
      default: ;
    endcase
    expect_strobe_ign(1'b0, {what, ", end of trial"});
  endtask

  // One reset kind: writes set up at edges 0 to 2 are refused at once, and
  // one set up at edge 3 lands with no wait state, or after the core's answer
  // for a memory command.
  function automatic bit planned(input bit core, input int setup_edge, input target_t target);
    case (target)
      TARGET_ID_WRITE, TARGET_ID_READ: return setup_edge == 1 || setup_edge == 2;
      TARGET_MEM_READ:  return setup_edge >= 2;
      default:          return 1'b1;
    endcase
  endfunction

  task automatic test_release(input bit core);
    nco_stream = core ? 5 : 2;
    for (int setup_edge = 0; setup_edge <= 3; setup_edge++)
      for (int target = TARGET_CTRL; target <= TARGET_ID_READ; target++)
        if (planned(core, setup_edge, target_t'(target)))
          trial(core, setup_edge, target_t'(target));
  endtask

  // FALL OF PRESETN DURING TRAFFIC
  // Edges are numbered from P1, the first pclk edge that samples presetn
  // low. The trial write is set up at edge P0 + setup_step, behind an ID
  // read, and the register is read back at once behind it.
  typedef enum int {
    FALL_CTRL,
    FALL_CAP_OFFSET,
    FALL_START_BIN,
    FALL_EVENTS,
    FALL_NCO,
    FALL_MEM_ADDR,
    FALL_MEM_DATA
  } fall_target_t;

  localparam int  FALL_OFFSETS = 6;
  localparam real FALL_OFFSET_NS [FALL_OFFSETS] = '{0.002, 0.009, 0.37, 1.6, 3.45, 5.0};

  int  fall_step = 0;
  bit  reset_over;
  longint p0_edge;

  // Kept clear of clk edges by a few picoseconds, where the order of the
  // fall and the edge in presetn's clk synchronizer would rest on the simulator
  function automatic real fall_clear_of_clk(input real fall_ns);
    real position;
    position = fall_ns - 0.5 * period_ns;
    position -= period_ns * $floor(position / period_ns);
    if (position < 0.004)
      return fall_ns - 0.006;
    if (position > period_ns - 0.004)
      return fall_ns - 0.006;
    return fall_ns;
  endfunction

  // presetn falls offset_ns before P1 and rises after the minimum length with
  // margin. P0 is the fifth edge after the call.
  task automatic schedule_fall(input real offset_ns);
    real fall_ns;
    @(posedge pclk);
    p0_edge = pclk_edge + 5;
    fall_ns = fall_clear_of_clk($realtime + 6.0 * PCLK_NS - offset_ns) - $realtime;
    reset_over = 1'b0;
    fork
      begin
        #(fall_ns);
        presetn = 1'b0;
        #(RESET_NS);
        presetn = 1'b1;
        reset_over = 1'b1;
      end
    join_none
  endtask

  // An access set up at edge P0 + step, driven 4 ns ahead of it
  task automatic access_at(input int step, input bit write, input logic [11:0] address,
                           input logic [31:0] data, output logic [31:0] read_data,
                           output logic error, output int end_step);
    longint setup_edge;
    setup_edge = p0_edge + step;
    while (pclk_edge < setup_edge)
      @(negedge pclk);
    if ($realtime < pclk_rise_ns + PCLK_NS - 4.0)
      #(pclk_rise_ns + PCLK_NS - 4.0 - $realtime);
    apb_access(write, address, data, read_data, error, 1'b1);
    end_step = int'(access_end_edge - p0_edge);
  endtask

  task automatic after_fall(input string what);
    wait (reset_over);
    wait_valid_copy();
    expect_reset_values(REG_ID, {what, ", after the reset"});
    expect_register(REG_MEM_CMD, 32'd0, {what, ", after the reset"});
  endtask

  function automatic string fall_name(input fall_target_t target, input int index);
    case (target)
      FALL_CTRL:       return "CTRL";
      FALL_CAP_OFFSET: return "CAP_OFFSET";
      FALL_START_BIN:  return "START_BIN";
      FALL_EVENTS:     return "EVENTS clear";
      FALL_NCO:        return $sformatf("NCO_FREQ%0d", index);
      FALL_MEM_ADDR:   return "MEM_ADDR";
      default:         return $sformatf("MEM_DATA%0d", index);
    endcase
  endfunction

  task automatic fall_trial(input fall_target_t target, input int setup_step, input real offset_ns);
    int           index;
    logic [11:0]  address;
    logic [31:0]  known;
    logic [31:0]  value;
    logic [31:0]  read_data;
    logic [31:0]  unused;
    logic         error;
    logic         read_error;
    logic         traffic_error;
    int           traffic_end;
    int           end_at;
    string        what;

    trials++;
    index = fall_step % (target == FALL_NCO ? 8 : 4);
    fall_step++;
    what = $sformatf("%s write set up at P%0d, presetn %0.3f ns before P1", fall_name(target, index),
                     setup_step, offset_ns);

    // Known value
    wait_idle();
    case (target)
      FALL_CTRL:       {address, known, value} = {REG_CTRL, 32'h2, 32'h8};
      FALL_CAP_OFFSET: {address, known, value} = {REG_CAP_OFFSET, 32'h1234, 32'hBEEF};
      FALL_START_BIN:  {address, known, value} = {REG_START_BIN, 32'd77, 32'd1535};
      FALL_EVENTS:     {address, known, value} = {REG_EVENTS, 32'h0, 32'h1};
      FALL_NCO:        {address, known, value} = {REG_NCO_FREQ + 12'(4 * index), 32'h1111_1111, NCO_VALUE};
      FALL_MEM_ADDR:   {address, known, value} = {REG_MEM_ADDR, 32'h0C05, 32'h0B7F};
      default:         {address, known, value} = {REG_MEM_DATA + 12'(4 * index), 32'hA5A5_0000 + index,
                                                  32'h5A5A_FFFF};
    endcase
    if (target == FALL_EVENTS) begin
      give_strobe();
      expect_strobe_ign(1'b1, {what, ", set-up"});
    end else begin
      write_register(address, known);
      expect_register(address, known, {what, ", set-up"});
      wait_copied();
    end

    // Traffic across the fall
    schedule_fall(offset_ns);
    access_at(setup_step - 2, 1'b0, REG_ID, 32'd0, unused, traffic_error, traffic_end);
    if (traffic_error !== 1'b0 || unused !== ID_VALUE)
      fail($sformatf("%s: ID read ahead of it gave PSLVERR %b, PRDATA %08h", what, traffic_error, unused));
    if (traffic_end + 1 != setup_step)
      fail($sformatf("%s: set up at P%0d instead", what, traffic_end + 1));
    apb_access(1'b1, address, value, unused, error, 1'b1);
    end_at = int'(access_end_edge - p0_edge);
    apb_access(1'b0, address, 32'd0, read_data, read_error, 1'b1);

    // A write refused after P2, no wait state, and an accepted value that
    // stands at the master's next access
    if (end_at != setup_step + 1)
      fail($sformatf("%s: ended at P%0d, expected P%0d", what, end_at, setup_step + 1));
    if (error !== (setup_step >= 3))
      fail($sformatf("%s: PSLVERR %b, expected %b", what, error, setup_step >= 3));
    if (read_error !== 1'b0)
      fail($sformatf("%s: read-back ended with PSLVERR", what));
    if (target != FALL_EVENTS) begin
      if (error === 1'b0 && read_data !== value)
        fail($sformatf("%s: OKAY, read back at once %08h, expected %08h", what, read_data, value));
      if (error === 1'b1 && read_data === value)
        fail($sformatf("%s: PSLVERR, yet read back at once %08h", what, read_data));
    end

    // A refused clear must not reach the core, an accepted one may
    after_fall(what);
    if (target == FALL_EVENTS) begin
      if (error === 1'b1)
        expect_strobe_ign(1'b1, {what, ", refused clear"});
      write_register(REG_EVENTS, 32'hF);
      wait_copied();
      expect_strobe_ign(1'b0, {what, ", end of trial"});
    end
  endtask

  // A memory write command set up at P0 + setup_step waits for the core. With
  // a copy queued just ahead of it, it is still waiting for the copy when
  // presetn falls. It ends by P4, with OKAY only after the core wrote the
  // bank. A command abandoned with PSLVERR may or may not have reached it.
  task automatic fall_command(input int setup_step, input bit copy_ahead, input real offset_ns);
    logic [31:0]  unused;
    logic         error;
    logic         traffic_error;
    int           traffic_end;
    int           end_at;
    int           row;
    logic [127:0] word;
    logic [127:0] old_word;
    logic [127:0] new_word;
    string        what;

    trials++;
    row = 16 + fall_step % 64;
    fall_step++;
    old_word = BANK_WORD ^ {4{32'(row)}};
    new_word = ~old_word;
    what = $sformatf("MEM_CMD write of bank 0 row %0d set up at P%0d%s, presetn %0.3f ns before P1", row,
                     setup_step, copy_ahead ? " behind a copy" : "", offset_ns);

    wait_idle();
    memory_write(0, row, old_word);
    for (int lane = 0; lane < 4; lane++)
      write_register(REG_MEM_DATA + 12'(4 * lane), new_word[32 * lane +: 32]);

    schedule_fall(offset_ns);
    if (copy_ahead)
      access_at(setup_step - 2, 1'b1, REG_CAP_OFFSET, 32'h0042, unused, traffic_error, traffic_end);
    else
      access_at(setup_step - 2, 1'b0, REG_ID, 32'd0, unused, traffic_error, traffic_end);
    if (traffic_error !== 1'b0)
      fail($sformatf("%s: access ahead of it ended with PSLVERR", what));
    if (traffic_end + 1 != setup_step)
      fail($sformatf("%s: set up at P%0d instead", what, traffic_end + 1));
    apb_access(1'b1, REG_MEM_CMD, 32'd2, unused, error, 1'b1);
    end_at = int'(access_end_edge - p0_edge);
    if (end_at > 4)
      fail($sformatf("%s: ended at P%0d, after P4", what, end_at));

    after_fall(what);
    memory_read(0, row, word);
    if (error === 1'b0 ? word !== new_word : word !== new_word && word !== old_word)
      fail($sformatf("%s: %s at P%0d, bank reads %032h", what, error ? "PSLVERR" : "OKAY", end_at, word));
    $display("%s: %s at P%0d, bank %s", what, error ? "PSLVERR" : "OKAY", end_at,
             word === new_word ? "written" : "kept");
  endtask

  task automatic test_fall();
    for (int offset = 0; offset < FALL_OFFSETS; offset++)
      for (int target = FALL_CTRL; target <= FALL_MEM_DATA; target++)
        fall_trial(fall_target_t'(target), 0, FALL_OFFSET_NS[offset]);
    for (int setup_step = 1; setup_step <= 4; setup_step++)
      for (int target = FALL_CTRL; target <= FALL_MEM_DATA; target++)
        fall_trial(fall_target_t'(target), setup_step, FALL_OFFSET_NS[(setup_step + target) % FALL_OFFSETS]);
    for (int offset = 0; offset < FALL_OFFSETS; offset++) begin
      fall_command(0, 1'b1, FALL_OFFSET_NS[offset]);
      fall_command(0, 1'b0, FALL_OFFSET_NS[offset]);
      fall_command(-1 - offset % 2, 1'b0, FALL_OFFSET_NS[offset]);
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    #57.3;
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_valid_copy();
    responses_checked = 1'b1;
    expect_register(REG_ID, ID_VALUE, "power up");
    expect_strobe_ign(1'b0, "power up");
  endtask

  initial begin : main
    #0.01;
    power_up();
    if (test_name == "presetn" || test_name == "both")
      test_release(test_name == "both");
    else if (test_name == "assert")
      test_fall();
    else
      fail({"unknown test ", test_name});
    finish_run();
  end

endmodule
