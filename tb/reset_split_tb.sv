`timescale 1ns/1ps

module reset_split_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_CAP_OFFSET = 12'h008;
  localparam logic [11:0] REG_START_BIN  = 12'h00C;
  localparam logic [11:0] REG_STATUS     = 12'h010;
  localparam logic [11:0] REG_NCO_FREQ   = 12'h020;
  localparam logic [11:0] REG_MEM_ADDR   = 12'h040;
  localparam logic [11:0] REG_MEM_CMD    = 12'h044;
  localparam logic [11:0] REG_MEM_DATA   = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h5052_4631;

  localparam int STATUS_CORE_RST    = 1;
  localparam int STATUS_CFG_PENDING = 2;
  localparam int STATUS_CFG_VALID   = 4;

  localparam int MACRO_BANK    = 5;
  localparam int MACRO_TWIDDLE = 14;
  localparam int BANK_ROW      = 40;
  localparam int TWIDDLE_ROW   = 9;

  localparam int  APB_WAIT_LIMIT    = 100;     // pclk cycles, far over any command
  localparam int  STATUS_POLL_LIMIT = 200;
  localparam int  TRIGGER_LIMIT     = 2000;    // edges of the target domain
  localparam int  PRINT_LIMIT       = 80;
  localparam real PCLK_NS           = 10.0;
  localparam real PCLK_PHASE_NS     = 3.25;
  localparam real POWER_UP_NS       = 63.3;
  localparam real RESET_NS          = 80.0;
  localparam real SPLIT_NS          = 0.020;   // pin fall before and after the target edge
  localparam real LOOK_NS           = 0.001;   // compare and hold just after the target edge
  localparam real SETTLE_NS         = 0.1;     // after a falling edge, where the bus has been driven
  localparam int  CLEARANCE_PS      = 40;      // no edge of the other clock this near the target edge
  localparam real ABANDON_NS        = 40.0;    // a waiting command ends this soon after rst_n falls
  localparam real WATCHDOG_NS       = 4.0e6;

  // Values of the trials, none of them a reset value
  localparam logic [127:0] BANK_BEFORE  = 128'h0F1E_2D3C_4B5A_6978_8796_A5B4_C3D2_E1F0;
  localparam logic [127:0] BANK_AFTER   = 128'h1357_9BDF_2468_ACE0_FDB9_7531_0ECA_8642;
  localparam logic [127:0] TWIDDLE_WORD = {64'd0, 64'h3FFF_0123_C001_7654};
  localparam logic [127:0] ZERO_ROW_WORD = 128'h7E81_6A95_5DA2_4CB3_3BC4_2AD5_19E6_08F7;
  localparam logic [31:0]  CTRL_VALUE   = 32'h6;               // rate mode 1, format 1
  localparam logic [31:0]  CAP_VALUE    = 32'h1234;
  localparam logic [31:0]  BIN_VALUE    = 32'h155;
  localparam logic [31:0]  NCO_LAST     = 32'h3C3C_5A5A;
  localparam int           NCO_STREAM   = 3;

  // CLOCKS AND PINS
  real          period_ns = 1.0;
  realtime      clk_rise_ns = -1.0;
  realtime      clk_period_seen_ns = 0.0;
  realtime      pclk_rise_ns = -1.0;
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         dut_rst_n = 1'b0;
  logic         dut_presetn = 1'b0;
  logic         twin_rst_n = 1'b0;
  logic         twin_presetn = 1'b0;

  // SHARED INPUTS
  logic [31:0]  s_axis_smp_tdata = '0;
  logic         s_axis_smp_tvalid = 1'b0;
  logic [2:0]   s_axis_smp_tuser = '0;
  logic         occ_strobe = 1'b0;
  logic         m_axis_bin_tready = 1'b1;
  logic [255:0] txp_in_data = '0;
  logic         txp_in_valid = 1'b0;
  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  // OUTPUTS OF EACH INSTANCE
  logic [63:0]  dut_bin_tdata,  twin_bin_tdata;
  logic [7:0]   dut_bin_tkeep,  twin_bin_tkeep;
  logic [7:0]   dut_bin_tuser,  twin_bin_tuser;
  logic         dut_bin_tlast,  twin_bin_tlast;
  logic         dut_bin_tvalid, twin_bin_tvalid;
  logic [255:0] dut_txp_data,   twin_txp_data;
  logic         dut_txp_valid,  twin_txp_valid;
  logic [31:0]  apb_rdata,      twin_apb_rdata;
  logic         apb_ready,      twin_apb_ready;
  logic         apb_slverr,     twin_apb_slverr;
  logic [15:0]  dut_scan_out,   twin_scan_out;

  prach_fde dut (
    .clk               (clk),
    .rst_n             (dut_rst_n),
    .s_axis_smp_tdata  (s_axis_smp_tdata),
    .s_axis_smp_tvalid (s_axis_smp_tvalid),
    .s_axis_smp_tuser  (s_axis_smp_tuser),
    .occ_strobe        (occ_strobe),
    .m_axis_bin_tdata  (dut_bin_tdata),
    .m_axis_bin_tkeep  (dut_bin_tkeep),
    .m_axis_bin_tuser  (dut_bin_tuser),
    .m_axis_bin_tlast  (dut_bin_tlast),
    .m_axis_bin_tvalid (dut_bin_tvalid),
    .m_axis_bin_tready (m_axis_bin_tready),
    .txp_in_data       (txp_in_data),
    .txp_in_valid      (txp_in_valid),
    .txp_out_data      (dut_txp_data),
    .txp_out_valid     (dut_txp_valid),
    .pclk              (pclk),
    .presetn           (dut_presetn),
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
    .scan_out          (dut_scan_out)
  );

  prach_fde twin (
    .clk               (clk),
    .rst_n             (twin_rst_n),
    .s_axis_smp_tdata  (s_axis_smp_tdata),
    .s_axis_smp_tvalid (s_axis_smp_tvalid),
    .s_axis_smp_tuser  (s_axis_smp_tuser),
    .occ_strobe        (occ_strobe),
    .m_axis_bin_tdata  (twin_bin_tdata),
    .m_axis_bin_tkeep  (twin_bin_tkeep),
    .m_axis_bin_tuser  (twin_bin_tuser),
    .m_axis_bin_tlast  (twin_bin_tlast),
    .m_axis_bin_tvalid (twin_bin_tvalid),
    .m_axis_bin_tready (m_axis_bin_tready),
    .txp_in_data       (txp_in_data),
    .txp_in_valid      (txp_in_valid),
    .txp_out_data      (twin_txp_data),
    .txp_out_valid     (twin_txp_valid),
    .pclk              (pclk),
    .presetn           (twin_presetn),
    .apb_addr          (apb_addr),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (twin_apb_rdata),
    .apb_ready         (twin_apb_ready),
    .apb_slverr        (twin_apb_slverr),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (twin_scan_out)
  );

  // RUN STATE
  int    errors = 0;
  int    trial_errors = 0;
  int    trials = 0;
  string summary[$];
  bit    finished = 1'b0;

  function automatic void fail(input string message);
    errors++;
    trial_errors++;
    if (errors <= PRINT_LIMIT)
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("");
    foreach (summary[i])
      $display("%s", summary[i]);
    $display("%0d trials, %0d errors", trials, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("%0d bench errors", errors);
    end
    $finish;
  endfunction

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // PLUSARGS AND CLOCKS
  string scenario_list = "all";

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text))
      period_ns = text.atoreal();
    if ($value$plusargs("scenario=%s", text))
      scenario_list = text;
    $display("clk period %0.3f ns, scenarios %s", period_ns, scenario_list);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(PCLK_PHASE_NS);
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

  always @(posedge clk) begin
    if (clk_rise_ns >= 0.0)
      clk_period_seen_ns = $realtime - clk_rise_ns;
    clk_rise_ns = $realtime;
  end

  // RESPONSE TIMING
  // A hold changes a register just after its edge, as if it had been loaded there
  bit      responses_checked = 1'b0;
  realtime hold_from_ns = -1.0;

  always @(apb_ready or apb_slverr)
    if (responses_checked && $realtime != pclk_rise_ns
        && !($realtime >= hold_from_ns && $realtime <= hold_from_ns + 2.0 * LOOK_NS))
      fail($sformatf("PREADY %b, PSLVERR %b changed between pclk edges", apb_ready, apb_slverr));

  always @(negedge pclk)
    if (responses_checked && apb_slverr !== 1'b0 && apb_ready !== 1'b1)
      fail($sformatf("PSLVERR %b while PREADY is %b", apb_slverr, apb_ready));

  // REQUEST AFTER AN ABANDON
  // The response abandons a waiting command at the first edge before which
  // prst_next is high, so mem_req must not rise at that edge or later. prst
  // after an edge is prst_next before it, and prst is the name that release
  // 1.7's form has too, so the bench builds on both. Both are read just
  // after the edge, ahead of a pin that falls later in the cycle.
  logic    request_before;
  realtime request_rise_ns = -1.0;

  always @(posedge pclk) begin
    request_before = dut.u_apb_regs.mem_req;
    #(LOOK_NS);
    if (dut.u_apb_regs.mem_req === 1'b1 && request_before === 1'b0) begin
      request_rise_ns = pclk_rise_ns;
      if (dut.u_apb_regs.prst !== 1'b0)
        fail($sformatf("mem_req rose at the pclk edge at %0.3f ns, with prst %b after it",
                       pclk_rise_ns, dut.u_apb_regs.prst));
    end
  end

  // APB MASTER
  // The master waits on the dut's PREADY only. An access that waits too long
  // is dropped, so that the trial can end and the next power-up clears it.
  bit          request_pending = 1'b0;
  bit          request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [31:0] response_data;
  logic        response_error;
  bit          response_stuck;
  realtime     access_setup_ns = 0.0;
  realtime     access_end_ns = 0.0;
  bit          trial_stuck = 1'b0;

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
      access_setup_ns = pclk_rise_ns;
      @(negedge pclk);
      apb_enable = 1'b1;
      @(posedge pclk);
      waits = 0;
      response_stuck = 1'b0;
      while (apb_ready !== 1'b1 && !response_stuck) begin
        waits++;
        if (waits > APB_WAIT_LIMIT)
          response_stuck = 1'b1;
        else
          @(posedge pclk);
      end
      response_data = apb_rdata;
      response_error = apb_slverr;
      access_end_ns = pclk_rise_ns;
      if (response_stuck) begin
        trial_stuck = 1'b1;
        fail($sformatf("PREADY low for %0d pclk cycles on access to %03h", APB_WAIT_LIMIT,
                       request_address));
      end else if ($isunknown({response_error, response_data})) begin
        fail($sformatf("unknown APB response from %03h", request_address));
      end
      @(negedge pclk);
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'b0;
      request_pending = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    if (trial_stuck) begin
      read_data = 'x;
      error = 1'bx;
      return;
    end
    request_write = write;
    request_address = address;
    request_data = data;
    request_pending = 1'b1;
    wait (!request_pending);
    read_data = response_data;
    error = response_error;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data,
                                input string what);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (!trial_stuck && error !== 1'b0)
      fail($sformatf("%s: write %08h to %03h ended with PSLVERR", what, data, address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data,
                               input string what);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (!trial_stuck && error !== 1'b0)
      fail($sformatf("%s: read of %03h ended with PSLVERR", what, address));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int poll = 0; poll < STATUS_POLL_LIMIT && !trial_stuck; poll++) begin
      read_register(REG_STATUS, data, what);
      if ((data & mask) == (value & mask))
        return;
    end
    if (!trial_stuck)
      fail($sformatf("%s: STATUS still reads %05b", what, data[4:0]));
  endtask

  task automatic wait_copied(input string what);
    wait_status((32'h1 << STATUS_CORE_RST) | (32'h1 << STATUS_CFG_PENDING), 32'h0, what);
  endtask

  task automatic wait_valid_copy(input string what);
    wait_status((32'h1 << STATUS_CORE_RST) | (32'h1 << STATUS_CFG_PENDING)
                | (32'h1 << STATUS_CFG_VALID), 32'h1 << STATUS_CFG_VALID, what);
  endtask

  // MEMORY ACCESS
  task automatic memory_command_ok(input bit write, input string what);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, REG_MEM_CMD, write ? 32'd2 : 32'd1, unused, error);
    if (!trial_stuck && error !== 1'b0)
      fail($sformatf("%s: MEM_CMD %s ended with PSLVERR", what, write ? "write" : "read"));
  endtask

  task automatic memory_write(input int macro, input int row, input logic [127:0] word,
                              input string what);
    write_register(REG_MEM_ADDR, {20'd0, 4'(macro), 8'(row)}, what);
    for (int lane = 0; lane < 4; lane++)
      write_register(REG_MEM_DATA + 12'(4 * lane), word[32 * lane +: 32], what);
    memory_command_ok(1'b1, what);
  endtask

  task automatic memory_expect(input int macro, input int row, input logic [127:0] word,
                               input string what);
    logic [31:0]  data;
    logic [127:0] read_word;
    write_register(REG_MEM_ADDR, {20'd0, 4'(macro), 8'(row)}, what);
    memory_command_ok(1'b0, what);
    for (int lane = 0; lane < 4; lane++) begin
      read_register(REG_MEM_DATA + 12'(4 * lane), data, what);
      read_word[32 * lane +: 32] = data;
    end
    if (!trial_stuck && read_word !== word)
      fail($sformatf("%s: macro %0d row %0d reads %032h, expected %032h", what, macro, row,
                     read_word, word));
  endtask

  // CANDIDATE REGISTERS
  // The registers of every decision that a reset enters, in both domains, and
  // the first stages of the two crossing synchronizers.
  localparam int CANDIDATES = 34;

  localparam string CANDIDATE_NAME [CANDIDATES] = '{
    "u_apb_regs.mem_state", "u_apb_regs.ready_reg", "u_apb_regs.slverr_reg",
    "u_apb_regs.mem_req", "u_apb_regs.mem_write", "u_apb_regs.copy_needed",
    "u_apb_regs.cfg_req", "u_apb_regs.cfg_filt_en", "u_apb_regs.cfg_mode",
    "u_apb_regs.cfg_format", "u_apb_regs.cfg_cap_offset", "u_apb_regs.cfg_start_bin",
    "u_apb_regs.cfg_nco_freq", "u_apb_regs.cfg_event_clear", "u_apb_regs.event_clear",
    "u_apb_regs.rdata_reg",
    "u_cfg_cdc.copy_taken", "u_cfg_cdc.cfg_ack", "u_cfg_cdc.filt_en", "u_cfg_cdc.mode_cfg",
    "u_cfg_cdc.cfg_valid", "u_cfg_cdc.sh_format", "u_cfg_cdc.sh_cap_offset",
    "u_cfg_cdc.sh_start_bin", "u_cfg_cdc.sh_nco_freq", "u_cfg_cdc.core_events",
    "u_cfg_cdc.access_busy", "u_cfg_cdc.bank_dbg_req", "u_cfg_cdc.hist_dbg_req",
    "u_cfg_cdc.twiddle_dbg_req", "u_cfg_cdc.mem_ack", "u_cfg_cdc.mem_err",
    "u_reset_core_pclk.stage", "u_reset_apb_clk.stage"
  };

  `define SAMPLE(path) return from_twin ? 256'(twin.path) : 256'(dut.path)

  function automatic logic [255:0] candidate(input bit from_twin, input int index);
    case (index)
      0:  `SAMPLE(u_apb_regs.mem_state);
      1:  `SAMPLE(u_apb_regs.ready_reg);
      2:  `SAMPLE(u_apb_regs.slverr_reg);
      3:  `SAMPLE(u_apb_regs.mem_req);
      4:  `SAMPLE(u_apb_regs.mem_write);
      5:  `SAMPLE(u_apb_regs.copy_needed);
      6:  `SAMPLE(u_apb_regs.cfg_req);
      7:  `SAMPLE(u_apb_regs.cfg_filt_en);
      8:  `SAMPLE(u_apb_regs.cfg_mode);
      9:  `SAMPLE(u_apb_regs.cfg_format);
      10: `SAMPLE(u_apb_regs.cfg_cap_offset);
      11: `SAMPLE(u_apb_regs.cfg_start_bin);
      12: `SAMPLE(u_apb_regs.cfg_nco_freq);
      13: `SAMPLE(u_apb_regs.cfg_event_clear);
      14: `SAMPLE(u_apb_regs.event_clear);
      15: `SAMPLE(u_apb_regs.rdata_reg);
      16: `SAMPLE(u_cfg_cdc.copy_taken);
      17: `SAMPLE(u_cfg_cdc.cfg_ack);
      18: `SAMPLE(u_cfg_cdc.filt_en);
      19: `SAMPLE(u_cfg_cdc.mode_cfg);
      20: `SAMPLE(u_cfg_cdc.cfg_valid);
      21: `SAMPLE(u_cfg_cdc.sh_format);
      22: `SAMPLE(u_cfg_cdc.sh_cap_offset);
      23: `SAMPLE(u_cfg_cdc.sh_start_bin);
      24: `SAMPLE(u_cfg_cdc.sh_nco_freq);
      25: `SAMPLE(u_cfg_cdc.core_events);
      26: `SAMPLE(u_cfg_cdc.access_busy);
      27: `SAMPLE(u_cfg_cdc.bank_dbg_req);
      28: `SAMPLE(u_cfg_cdc.hist_dbg_req);
      29: `SAMPLE(u_cfg_cdc.twiddle_dbg_req);
      30: `SAMPLE(u_cfg_cdc.mem_ack);
      31: `SAMPLE(u_cfg_cdc.mem_err);
      32: `SAMPLE(u_reset_core_pclk.stage);
      33: `SAMPLE(u_reset_apb_clk.stage);
      default: return 'x;
    endcase
  endfunction

  `undef SAMPLE

  // The dut's register takes the twin's value and keeps it after the release
  // until its next edge, as a register on a path longer or shorter than its
  // neighbours' would. The state register is cast because each instance has
  // an enum type of its own.
  `define HOLD(path) begin force dut.path = twin.path; #(LOOK_NS); release dut.path; end

  task automatic hold_candidate(input int index);
    case (index)
      0: begin
        force dut.u_apb_regs.mem_state = type(dut.u_apb_regs.mem_state)'(twin.u_apb_regs.mem_state);
        #(LOOK_NS);
        release dut.u_apb_regs.mem_state;
      end
      1:  `HOLD(u_apb_regs.ready_reg)
      2:  `HOLD(u_apb_regs.slverr_reg)
      3:  `HOLD(u_apb_regs.mem_req)
      4:  `HOLD(u_apb_regs.mem_write)
      5:  `HOLD(u_apb_regs.copy_needed)
      6:  `HOLD(u_apb_regs.cfg_req)
      7:  `HOLD(u_apb_regs.cfg_filt_en)
      8:  `HOLD(u_apb_regs.cfg_mode)
      9:  `HOLD(u_apb_regs.cfg_format)
      10: `HOLD(u_apb_regs.cfg_cap_offset)
      11: `HOLD(u_apb_regs.cfg_start_bin)
      12: `HOLD(u_apb_regs.cfg_nco_freq)
      13: `HOLD(u_apb_regs.cfg_event_clear)
      14: `HOLD(u_apb_regs.event_clear)
      15: `HOLD(u_apb_regs.rdata_reg)
      16: `HOLD(u_cfg_cdc.copy_taken)
      17: `HOLD(u_cfg_cdc.cfg_ack)
      18: `HOLD(u_cfg_cdc.filt_en)
      19: `HOLD(u_cfg_cdc.mode_cfg)
      20: `HOLD(u_cfg_cdc.cfg_valid)
      21: `HOLD(u_cfg_cdc.sh_format)
      22: `HOLD(u_cfg_cdc.sh_cap_offset)
      23: `HOLD(u_cfg_cdc.sh_start_bin)
      24: `HOLD(u_cfg_cdc.sh_nco_freq)
      25: `HOLD(u_cfg_cdc.core_events)
      26: `HOLD(u_cfg_cdc.access_busy)
      27: `HOLD(u_cfg_cdc.bank_dbg_req)
      28: `HOLD(u_cfg_cdc.hist_dbg_req)
      29: `HOLD(u_cfg_cdc.twiddle_dbg_req)
      30: `HOLD(u_cfg_cdc.mem_ack)
      31: `HOLD(u_cfg_cdc.mem_err)
      32: `HOLD(u_reset_core_pclk.stage)
      33: `HOLD(u_reset_apb_clk.stage)
      default: ;
    endcase
  endtask

  `undef HOLD

  // SCENARIOS
  typedef enum int {
    READ_BUSY,       // rst_n, first pclk edge after a read request is out
    REQUEST_OUT,     // rst_n, pclk edge at which the read request goes out
    COMMAND_SETUP,   // rst_n, pclk edge that samples a MEM_CMD setup phase
    COPY_START,      // rst_n, pclk edge at which copy_start fires
    ACCESS_START,    // presetn, clk edge at which access_start is 1
    COPY_TAKE        // presetn, clk edge at which copy_take fires
  } scenario_t;

  localparam int SCENARIOS = 6;

  function automatic string scenario_name(input scenario_t scenario);
    case (scenario)
      READ_BUSY:     return "read_busy";
      REQUEST_OUT:   return "request_out";
      COMMAND_SETUP: return "command_setup";
      COPY_START:    return "copy_start";
      ACCESS_START:  return "access_start";
      default:       return "copy_take";
    endcase
  endfunction

  function automatic bit core_pin(input scenario_t scenario);
    return scenario <= COPY_START;
  endfunction

  // The decision of the next target edge, read half a cycle ahead from
  // registers only, so it holds until that edge.
  function automatic bit triggered(input scenario_t scenario);
    case (scenario)
      READ_BUSY:     return int'(dut.u_apb_regs.mem_state) == 2 && dut.u_apb_regs.mem_req;
      REQUEST_OUT:   return int'(dut.u_apb_regs.mem_state) == 1 && !dut.u_apb_regs.core_rst
                            && !dut.u_apb_regs.cfg_pending && !dut.u_apb_regs.mem_ack_sync;
      COMMAND_SETUP: return apb_sel && !apb_enable && apb_write && apb_addr == REG_MEM_CMD;
      COPY_START:    return dut.u_apb_regs.copy_start;
      ACCESS_START:  return dut.u_cfg_cdc.access_start;
      default:       return dut.u_cfg_cdc.copy_take;
    endcase
  endfunction

  task automatic set_pins(input bit twin_side, input bit core, input logic level);
    if (twin_side) begin
      if (core) twin_rst_n = level;
      else twin_presetn = level;
    end else begin
      if (core) dut_rst_n = level;
      else dut_presetn = level;
    end
  endtask

  task automatic power_up();
    dut_rst_n = 1'b0;
    dut_presetn = 1'b0;
    twin_rst_n = 1'b0;
    twin_presetn = 1'b0;
    #(POWER_UP_NS);
    dut_rst_n = 1'b1;
    dut_presetn = 1'b1;
    twin_rst_n = 1'b1;
    twin_presetn = 1'b1;
    wait_valid_copy("power up");
  endtask

  // Distance in ps from a target edge to the nearest rising edge of a clock
  function automatic longint edge_distance_ps(input realtime target_ns, input realtime rise_ns,
                                              input realtime clock_ns);
    longint target;
    longint period;
    longint offset;
    target = longint'(target_ns * 1000.0);
    period = longint'(clock_ns * 1000.0);
    offset = (target - longint'(rise_ns * 1000.0)) % period;
    if (offset < 0)
      offset += period;
    return offset < period - offset ? offset : period - offset;
  endfunction

  // TRIAL
  // Both instances power up together and see the same traffic. The pin falls
  // in one instance SPLIT_NS before the target edge and in the other SPLIT_NS
  // after it, the registers that differ just after the edge are reported, and
  // with held >= 0 that one register of the dut is held over the edge.
  bit          background_done;
  logic        background_error;
  realtime     background_end_ns;
  realtime     answer_ns = -1.0;

  // At 1 GHz the core answers a request within one pclk cycle, so a read
  // whose target edge is the one after its request may have been answered
  // before rst_n falls.
  always @(posedge dut.u_cfg_cdc.mem_ack)
    if (answer_ns < 0.0)
      answer_ns = $realtime;

  task automatic trial(input scenario_t scenario, input bit dut_first, input int held,
                       inout longint phase_ps, output bit clear, output bit reached [CANDIDATES]);
    bit          core;
    bit          clk_target;
    string       what;
    string       list;
    realtime     target_ns;
    realtime     dut_fall_ns;
    realtime     fall_reached_ns;
    longint      distance;
    int          edges;
    logic [31:0] data;
    logic [31:0] ctrl;
    logic [31:0] value;
    bit          answered;

    core = core_pin(scenario);
    clk_target = !core;
    what = $sformatf("%s, %s, %s", scenario_name(scenario),
                     dut_first ? "dut before the edge" : "dut after the edge",
                     held < 0 ? "no hold" : {"hold ", CANDIDATE_NAME[held]});
    trial_errors = 0;
    trial_stuck = 1'b0;
    clear = 1'b1;
    foreach (reached[i])
      reached[i] = 1'b0;

    // Same phase of the two clocks as in the trial without a hold
    @(posedge pclk);
    if (phase_ps < 0)
      phase_ps = longint'((pclk_rise_ns - clk_rise_ns) * 1000.0);
    while (longint'((pclk_rise_ns - clk_rise_ns) * 1000.0) != phase_ps)
      @(posedge pclk);

    trials++;
    power_up();
    responses_checked = 1'b1;

    // Traffic up to the target edge
    case (scenario)
      READ_BUSY, REQUEST_OUT, COMMAND_SETUP: begin
        memory_write(MACRO_BANK, BANK_ROW, BANK_BEFORE, what);
        write_register(REG_MEM_ADDR, {20'd0, 4'(MACRO_BANK), 8'(BANK_ROW)}, what);
      end
      ACCESS_START: begin
        write_register(REG_MEM_ADDR, {20'd0, 4'(MACRO_BANK), 8'(BANK_ROW)}, what);
        for (int lane = 0; lane < 4; lane++)
          write_register(REG_MEM_DATA + 12'(4 * lane), BANK_BEFORE[32 * lane +: 32], what);
      end
      default: begin
        write_register(REG_CTRL, CTRL_VALUE, what);
        write_register(REG_CAP_OFFSET, CAP_VALUE, what);
        write_register(REG_START_BIN, BIN_VALUE, what);
        for (int stream = 0; stream < 8; stream++)
          write_register(REG_NCO_FREQ + 12'(4 * stream), 32'h0101_0101 * (stream + 1), what);
        wait_copied(what);
      end
    endcase

    // The access that leads to the target edge goes on in the background
    background_done = 1'b0;
    answer_ns = -1.0;
    fork
      begin
        logic [31:0] unused;
        case (scenario)
          COPY_START, COPY_TAKE:
            apb_access(1'b1, REG_NCO_FREQ + 12'(4 * NCO_STREAM), NCO_LAST, unused,
                       background_error);
          ACCESS_START:
            apb_access(1'b1, REG_MEM_CMD, 32'd2, unused, background_error);
          default:
            apb_access(1'b1, REG_MEM_CMD, 32'd1, unused, background_error);
        endcase
        background_end_ns = access_end_ns;
        background_done = 1'b1;
      end
    join_none

    edges = 0;
    do begin
      if (clk_target)
        @(negedge clk);
      else
        @(negedge pclk);
      #(SETTLE_NS);
      edges++;
    end while (!triggered(scenario) && edges < TRIGGER_LIMIT && !trial_stuck);
    if (!triggered(scenario)) begin
      fail({what, ": the target edge never came"});
      wait (background_done);
      summary.push_back($sformatf("FAIL  %s: no target edge", what));
      return;
    end

    // The target edge and the clearance of the other clock
    if (clk_target) begin
      target_ns = clk_rise_ns + clk_period_seen_ns;
      distance = edge_distance_ps(target_ns, pclk_rise_ns, PCLK_NS);
    end else begin
      target_ns = pclk_rise_ns + PCLK_NS;
      distance = edge_distance_ps(target_ns, clk_rise_ns, clk_period_seen_ns);
    end
    if (distance < CLEARANCE_PS) begin
      clear = 1'b0;
      $display("%s: other clock %0d ps from the target edge, phase moved", what, distance);
      wait (background_done);
      trials--;
      return;
    end

    // The split
    #(target_ns - SPLIT_NS - $realtime);
    set_pins(!dut_first, core, 1'b0);
    if (dut_first)
      dut_fall_ns = $realtime;
    #(SPLIT_NS + LOOK_NS);
    list = "";
    for (int index = 0; index < CANDIDATES; index++)
      if (candidate(1'b0, index) !== candidate(1'b1, index)) begin
        reached[index] = 1'b1;
        list = {list, list == "" ? "" : ", ", CANDIDATE_NAME[index]};
      end
    if (held >= 0) begin
      hold_from_ns = $realtime;
      hold_candidate(held);
    end
    #(target_ns + SPLIT_NS - $realtime);
    set_pins(dut_first, core, 1'b0);
    if (!dut_first)
      dut_fall_ns = $realtime;
    // A held register takes the pin as if it had fallen after the target edge
    fall_reached_ns = held >= 0 ? target_ns + SPLIT_NS : dut_fall_ns;
    $display("%s: target %s edge at %0.3f ns, reached: %s", what, clk_target ? "clk" : "pclk",
             target_ns, list == "" ? "none" : list);
    if (held >= 0 && !reached[held])
      $display("%s: %s not reached in this trial", what, CANDIDATE_NAME[held]);

    // Both pins rise together
    #(RESET_NS);
    set_pins(1'b0, core, 1'b1);
    set_pins(1'b1, core, 1'b1);
    wait (background_done);

    // Outcome on the dut
    case (scenario)
      READ_BUSY, REQUEST_OUT, COMMAND_SETUP: begin
        answered = answer_ns >= 0.0 && answer_ns < dut_fall_ns;
        if (answered) begin
          $display("%s: the core answered at %0.3f ns, before rst_n fell", what, answer_ns);
          read_register(REG_MEM_DATA, value, what);
        end
        if (!trial_stuck && answered && background_error === 1'b0 && value !== BANK_BEFORE[31:0])
          fail($sformatf("%s: the answered read ended with OKAY and MEM_DATA0 %08h", what, value));
        else if (!trial_stuck && !answered && background_error !== 1'b1)
          fail($sformatf("%s: the waiting read ended with PSLVERR %b", what, background_error));
        if (!trial_stuck && background_end_ns - fall_reached_ns > ABANDON_NS + LOOK_NS)
          fail($sformatf("%s: the waiting read ended %0.3f ns after rst_n fell", what,
                         background_end_ns - fall_reached_ns));
        wait_copied({what, ", after rst_n"});
        memory_write(MACRO_BANK, BANK_ROW, BANK_AFTER, {what, ", after rst_n"});
        memory_expect(MACRO_BANK, BANK_ROW, BANK_AFTER, {what, ", after rst_n"});
      end
      ACCESS_START: begin
        wait_valid_copy({what, ", after presetn"});
        memory_write(MACRO_BANK, BANK_ROW, BANK_AFTER, {what, ", after presetn"});
        memory_expect(MACRO_BANK, BANK_ROW, BANK_AFTER, {what, ", after presetn"});
        memory_write(MACRO_TWIDDLE, TWIDDLE_ROW, TWIDDLE_WORD, {what, ", after presetn"});
        memory_expect(MACRO_TWIDDLE, TWIDDLE_ROW, TWIDDLE_WORD, {what, ", after presetn"});
      end
      COPY_START: begin
        wait_valid_copy({what, ", after rst_n"});
        read_register(REG_CTRL, ctrl, what);
        if (!trial_stuck && (dut.u_cfg_cdc.filt_en !== ctrl[0] || dut.u_cfg_cdc.mode_cfg !== ctrl[1]
                             || dut.u_cfg_cdc.sh_format !== ctrl[3:2]))
          fail($sformatf("%s: shadow FILT_EN %b, mode %b, format %0d, CTRL reads %08h", what,
                         dut.u_cfg_cdc.filt_en, dut.u_cfg_cdc.mode_cfg, dut.u_cfg_cdc.sh_format,
                         ctrl));
        read_register(REG_CAP_OFFSET, value, what);
        if (!trial_stuck && 32'(dut.u_cfg_cdc.sh_cap_offset) !== value)
          fail($sformatf("%s: shadow cap offset %04h, CAP_OFFSET reads %08h", what,
                         dut.u_cfg_cdc.sh_cap_offset, value));
        read_register(REG_START_BIN, value, what);
        if (!trial_stuck && 32'(dut.u_cfg_cdc.sh_start_bin) !== value)
          fail($sformatf("%s: shadow start bin %0d, START_BIN reads %0d", what,
                         dut.u_cfg_cdc.sh_start_bin, value));
        for (int stream = 0; stream < 8; stream++) begin
          read_register(REG_NCO_FREQ + 12'(4 * stream), value, what);
          if (!trial_stuck && dut.u_cfg_cdc.sh_nco_freq[stream] !== value)
            fail($sformatf("%s: shadow NCO word %0d %08h, NCO_FREQ%0d reads %08h", what, stream,
                           dut.u_cfg_cdc.sh_nco_freq[stream], stream, value));
        end
      end
      COPY_TAKE: begin
        wait_valid_copy({what, ", after presetn"});
        if (!trial_stuck && ({dut.u_cfg_cdc.filt_en, dut.u_cfg_cdc.mode_cfg, dut.u_cfg_cdc.sh_format,
                              dut.u_cfg_cdc.sh_cap_offset, dut.u_cfg_cdc.sh_start_bin,
                              dut.u_cfg_cdc.sh_nco_freq} !== '0))
          fail($sformatf("%s: shadow not at reset values (format %0d, cap offset %04h, start bin %0d, NCO word %0d %08h)",
                         what, dut.u_cfg_cdc.sh_format, dut.u_cfg_cdc.sh_cap_offset,
                         dut.u_cfg_cdc.sh_start_bin, NCO_STREAM,
                         dut.u_cfg_cdc.sh_nco_freq[NCO_STREAM]));
      end
      default: ;
    endcase
    read_register(REG_ID, data, what);
    if (!trial_stuck && data !== ID_VALUE)
      fail($sformatf("%s: ID reads %08h", what, data));

    summary.push_back($sformatf("%s  %s", trial_errors == 0 ? "pass" : "FAIL", what));
  endtask

  // COMMAND ABANDONED BY PRESETN
  // presetn falls in both instances offset_ns after edge 0, so edge 1 is the
  // first that samples it low, and a MEM_CMD write is set up at edge
  // setup_edge. The response abandons it with PSLVERR at edge 4, the target
  // row keeps its word, and bank 0 row 0 keeps its pattern (a late write
  // would land there with the cleared address and data).
  localparam real ABANDON_OFFSET_NS [3] = '{1.3, 4.1, 7.6};

  task automatic abandon_trial(input int setup_edge, input real offset_ns);
    string       what;
    realtime     edge_zero_ns;
    realtime     fall_ns;
    logic [31:0] unused;
    logic        error;
    bit          pins_high;
    longint      setup_number;
    longint      end_number;

    what = $sformatf("command_abandon, MEM_CMD write set up at edge %0d, presetn %0.2f ns after edge 0",
                     setup_edge, offset_ns);
    trial_errors = 0;
    trial_stuck = 1'b0;
    trials++;
    power_up();
    responses_checked = 1'b1;

    memory_write(0, 0, ZERO_ROW_WORD, what);
    memory_write(MACRO_BANK, BANK_ROW, BANK_BEFORE, what);
    write_register(REG_MEM_ADDR, {20'd0, 4'(MACRO_BANK), 8'(BANK_ROW)}, what);
    for (int lane = 0; lane < 4; lane++)
      write_register(REG_MEM_DATA + 12'(4 * lane), BANK_AFTER[32 * lane +: 32], what);
    wait_copied(what);

    // The fall, kept clear of clk edges
    @(posedge pclk);
    edge_zero_ns = pclk_rise_ns;
    fall_ns = edge_zero_ns + offset_ns;
    while (edge_distance_ps(fall_ns, clk_rise_ns, clk_period_seen_ns) < CLEARANCE_PS)
      fall_ns += 0.05;
    pins_high = 1'b0;
    request_rise_ns = -1.0;
    fork
      begin
        #(fall_ns - $realtime);
        set_pins(1'b0, 1'b0, 1'b0);
        set_pins(1'b1, 1'b0, 1'b0);
        #(RESET_NS);
        set_pins(1'b0, 1'b0, 1'b1);
        set_pins(1'b1, 1'b0, 1'b1);
        pins_high = 1'b1;
      end
    join_none

    repeat (setup_edge - 1)
      @(posedge pclk);
    apb_access(1'b1, REG_MEM_CMD, 32'd2, unused, error);
    setup_number = longint'((access_setup_ns - edge_zero_ns) / PCLK_NS);
    end_number = longint'((access_end_ns - edge_zero_ns) / PCLK_NS);
    if (!trial_stuck && (setup_number != setup_edge || end_number != 4 || error !== 1'b1))
      fail($sformatf("%s: set up at edge %0d, ended at edge %0d with PSLVERR %b, expected edges %0d and 4 with PSLVERR",
                     what, setup_number, end_number, error, setup_edge));
    if (request_rise_ns >= 0.0)
      $display("%s: mem_req rose at edge %0d", what,
               longint'((request_rise_ns - edge_zero_ns) / PCLK_NS));
    wait (pins_high);

    wait_valid_copy({what, ", after presetn"});
    memory_expect(MACRO_BANK, BANK_ROW, BANK_BEFORE, {what, ", after presetn"});
    memory_expect(0, 0, ZERO_ROW_WORD, {what, ", after presetn"});
    summary.push_back($sformatf("%s  %s", trial_errors == 0 ? "pass" : "FAIL", what));
  endtask

  task automatic run_abandon();
    for (int setup_edge = 1; setup_edge <= 2; setup_edge++)
      foreach (ABANDON_OFFSET_NS[step])
        abandon_trial(setup_edge, ABANDON_OFFSET_NS[step]);
  endtask

  // Each scenario in both pin orders: a trial without a hold finds the
  // registers that the pin reached at the target edge, and one more trial
  // holds each of them in turn.
  task automatic run_scenario(input scenario_t scenario);
    bit     reached [CANDIDATES];
    bit     unused [CANDIDATES];
    bit     clear;
    longint phase_ps;
    for (int order = 0; order < 2; order++) begin
      phase_ps = -1;
      for (int attempt = 0; attempt < 8; attempt++) begin
        trial(scenario, order == 0, -1, phase_ps, clear, reached);
        if (clear)
          break;
        phase_ps = -1;
        repeat (7) @(posedge pclk);
      end
      if (!clear) begin
        fail($sformatf("%s: no clear target edge in 8 attempts", scenario_name(scenario)));
        continue;
      end
      for (int index = 0; index < CANDIDATES; index++)
        if (reached[index]) begin
          trial(scenario, order == 0, index, phase_ps, clear, unused);
          if (!clear)
            fail($sformatf("%s: hold trial of %s lost its clear target edge",
                           scenario_name(scenario), CANDIDATE_NAME[index]));
        end
    end
  endtask

  initial begin : main
    #0.01;
    for (int scenario = 0; scenario < SCENARIOS; scenario++)
      if (scenario_list == "all" || scenario_list == scenario_name(scenario_t'(scenario)))
        run_scenario(scenario_t'(scenario));
    if (scenario_list == "all" || scenario_list == "command_abandon")
      run_abandon();
    if (trials == 0)
      fail({"no trial ran for scenarios ", scenario_list});
    finish_run();
  end

endmodule
