`timescale 1ns / 1ps

module control_tb;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_CAP_OFFSET = 12'h008;
  localparam logic [11:0] ADDR_START_BIN  = 12'h00C;
  localparam logic [11:0] ADDR_STATUS     = 12'h010;
  localparam logic [11:0] ADDR_EVENTS     = 12'h014;
  localparam logic [11:0] ADDR_NCO_FREQ   = 12'h020;
  localparam logic [11:0] ADDR_MEM_ADDR   = 12'h040;
  localparam logic [11:0] ADDR_MEM_CMD    = 12'h044;
  localparam logic [11:0] ADDR_MEM_DATA   = 12'h050;

  localparam int BANK_LATENCY    = 3;
  localparam int HIST_LATENCY    = 4;
  localparam int TWIDDLE_LATENCY = 3;

  // CLOCKS AND PINS
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  realtime      pclk_phase;

  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;

  // RESETS
  logic         rst;
  logic         prst_next;
  logic         prst;
  logic         core_rst_pclk;
  logic         apb_rst_clk;

  // CROSSING
  logic             cfg_req;
  logic             cfg_filt_en;
  logic             cfg_mode;
  logic [1:0]       cfg_format;
  logic [15:0]      cfg_cap_offset;
  logic [10:0]      cfg_start_bin;
  logic [7:0][31:0] cfg_nco_freq;
  logic [2:0]       cfg_event_clear;
  logic             cfg_ack;
  logic             mem_req;
  logic             mem_write;
  logic [3:0]       mem_macro;
  logic [7:0]       mem_row;
  logic [127:0]     mem_wdata;
  logic             mem_ack;
  logic             mem_err;
  logic [127:0]     mem_rdata;
  logic             core_busy;
  logic             core_filt_run;
  logic [2:0]       core_events;

  // CORE SIDE
  logic             filt_en;
  logic             mode_cfg;
  logic             cfg_valid;
  logic [1:0]       sh_format;
  logic [15:0]      sh_cap_offset;
  logic [10:0]      sh_start_bin;
  logic [7:0][31:0] sh_nco_freq;
  logic             core_idle = 1'b1;
  logic             filt_idle;
  logic             filt_run;
  logic             strobe_ign = 1'b0;
  logic             id_err = 1'b0;
  logic             filt_ovf = 1'b0;
  logic             bank_dbg_req;
  logic             hist_dbg_req;
  logic             twiddle_dbg_req;
  logic [3:0]       dbg_sel;
  logic [7:0]       dbg_row;
  logic             dbg_we;
  logic [127:0]     dbg_wdata;
  logic             bank_dbg_ack;
  logic [127:0]     bank_dbg_rdata;
  logic             hist_dbg_ack;
  logic [63:0]      hist_dbg_rdata;
  logic             twiddle_dbg_ack;
  logic [63:0]      twiddle_dbg_rdata;

  // TRANSIT
  logic [255:0]     txp_in_data = '0;
  logic             txp_in_valid = 1'b0;
  logic [255:0]     txp_out_data;
  logic             txp_out_valid;

  int checks = 0;
  int errors = 0;
  int copies = 0;
  int bank_requests = 0;
  int hist_requests = 0;
  int twiddle_requests = 0;

  // CLOCK GENERATION
  initial begin
    pclk_phase = real'($urandom_range(9999, 1)) / 1000.0;
    #(pclk_phase);
    forever #5 pclk = !pclk;
  end

  always #0.5 clk = !clk;

  // DESIGN UNDER TEST
  reset_sync u_reset_core (.clk(clk), .arst_n(rst_n), .scan_mode(scan_mode), .rst(rst));
  reset_sync_clocked u_reset_apb (.clk(pclk), .arst_n(presetn), .scan_mode(scan_mode), .rst(prst_next));
  reset_sync_clocked u_reset_core_pclk (.clk(pclk), .arst_n(rst_n), .scan_mode(scan_mode), .rst(core_rst_pclk));
  reset_sync_clocked u_reset_apb_clk (.clk(clk), .arst_n(presetn), .scan_mode(scan_mode), .rst(apb_rst_clk));

  // The sequences wait on the registered APB reset, which apb_regs keeps
  assign prst = u_apb_regs.prst;

  apb_regs u_apb_regs (
    .pclk            (pclk),
    .prst_next       (prst_next),
    .core_rst        (core_rst_pclk),
    .apb_addr        (apb_addr),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .cfg_req         (cfg_req),
    .cfg_filt_en     (cfg_filt_en),
    .cfg_mode        (cfg_mode),
    .cfg_format      (cfg_format),
    .cfg_cap_offset  (cfg_cap_offset),
    .cfg_start_bin   (cfg_start_bin),
    .cfg_nco_freq    (cfg_nco_freq),
    .cfg_event_clear (cfg_event_clear),
    .cfg_ack         (cfg_ack),
    .mem_req         (mem_req),
    .mem_write       (mem_write),
    .mem_macro       (mem_macro),
    .mem_row         (mem_row),
    .mem_wdata       (mem_wdata),
    .mem_ack         (mem_ack),
    .mem_err         (mem_err),
    .mem_rdata       (mem_rdata),
    .core_busy       (core_busy),
    .core_filt_run   (core_filt_run),
    .core_cfg_valid  (cfg_valid),
    .core_events     (core_events)
  );

  cfg_cdc u_cfg_cdc (
    .clk               (clk),
    .rst               (rst),
    .apb_rst           (apb_rst_clk),
    .cfg_req           (cfg_req),
    .cfg_filt_en       (cfg_filt_en),
    .cfg_mode          (cfg_mode),
    .cfg_format        (cfg_format),
    .cfg_cap_offset    (cfg_cap_offset),
    .cfg_start_bin     (cfg_start_bin),
    .cfg_nco_freq      (cfg_nco_freq),
    .cfg_event_clear   (cfg_event_clear),
    .cfg_ack           (cfg_ack),
    .mem_req           (mem_req),
    .mem_write         (mem_write),
    .mem_macro         (mem_macro),
    .mem_row           (mem_row),
    .mem_wdata         (mem_wdata),
    .mem_ack           (mem_ack),
    .mem_err           (mem_err),
    .mem_rdata         (mem_rdata),
    .core_busy         (core_busy),
    .core_filt_run     (core_filt_run),
    .core_events       (core_events),
    .filt_en           (filt_en),
    .mode_cfg          (mode_cfg),
    .cfg_valid         (cfg_valid),
    .sh_format         (sh_format),
    .sh_cap_offset     (sh_cap_offset),
    .sh_start_bin      (sh_start_bin),
    .sh_nco_freq       (sh_nco_freq),
    .core_idle         (core_idle),
    .filt_idle         (filt_idle),
    .filt_run          (filt_run),
    .strobe_ign        (strobe_ign),
    .id_err            (id_err),
    .filt_ovf          (filt_ovf),
    .bank_dbg_req      (bank_dbg_req),
    .hist_dbg_req      (hist_dbg_req),
    .twiddle_dbg_req   (twiddle_dbg_req),
    .dbg_sel           (dbg_sel),
    .dbg_row           (dbg_row),
    .dbg_we            (dbg_we),
    .dbg_wdata         (dbg_wdata),
    .bank_dbg_ack      (bank_dbg_ack),
    .bank_dbg_rdata    (bank_dbg_rdata),
    .hist_dbg_ack      (hist_dbg_ack),
    .hist_dbg_rdata    (hist_dbg_rdata),
    .twiddle_dbg_ack   (twiddle_dbg_ack),
    .twiddle_dbg_rdata (twiddle_dbg_rdata)
  );

  txp_pipe u_txp_pipe (
    .clk           (clk),
    .scan_en       (scan_en),
    .txp_in_data   (txp_in_data),
    .txp_in_valid  (txp_in_valid),
    .txp_out_data  (txp_out_data),
    .txp_out_valid (txp_out_valid)
  );

  // The filters follow the shadow enable at once
  assign filt_run = filt_en;
  assign filt_idle = !filt_en;

  // MEMORY TARGETS
  logic [127:0] bank_memory [12][256];
  logic [63:0]  hist_memory [2][256];
  logic [63:0]  twiddle_memory [128];
  logic [BANK_LATENCY-1:0]    bank_pending;
  logic [HIST_LATENCY-1:0]    hist_pending;
  logic [TWIDDLE_LATENCY-1:0] twiddle_pending;

  initial begin
    for (int macro = 0; macro < 12; macro++)
      for (int row = 0; row < 256; row++)
        bank_memory[macro][row] = {$urandom, $urandom, $urandom, $urandom};
    for (int macro = 0; macro < 2; macro++)
      for (int row = 0; row < 256; row++)
        hist_memory[macro][row] = {$urandom, $urandom};
    for (int row = 0; row < 128; row++)
      twiddle_memory[row] = {$urandom, $urandom};
  end

  always @(posedge clk) begin
    if (rst) begin
      bank_pending <= '0;
      hist_pending <= '0;
      twiddle_pending <= '0;
    end else begin
      bank_pending <= {bank_pending[BANK_LATENCY-2:0], bank_dbg_req};
      hist_pending <= {hist_pending[HIST_LATENCY-2:0], hist_dbg_req};
      twiddle_pending <= {twiddle_pending[TWIDDLE_LATENCY-2:0], twiddle_dbg_req};
    end

    if (!rst && bank_dbg_req) begin
      bank_requests++;
      if (!core_idle)
        fail("bank request while the core is busy");
      if (dbg_we)
        bank_memory[dbg_sel][dbg_row] <= dbg_wdata;
      else
        bank_dbg_rdata <= bank_memory[dbg_sel][dbg_row];
    end

    if (!rst && hist_dbg_req) begin
      hist_requests++;
      if (!filt_idle)
        fail("history request while the filters run");
      if (dbg_we)
        hist_memory[dbg_sel[0]][dbg_row] <= dbg_wdata[63:0];
      else
        hist_dbg_rdata <= hist_memory[dbg_sel[0]][dbg_row];
    end

    if (!rst && twiddle_dbg_req) begin
      twiddle_requests++;
      if (!core_idle)
        fail("twiddle request while the core is busy");
      if (dbg_we)
        twiddle_memory[dbg_row[6:0]] <= dbg_wdata[63:0];
      else
        twiddle_dbg_rdata <= twiddle_memory[dbg_row[6:0]];
    end

    if ((bank_dbg_req || hist_dbg_req || twiddle_dbg_req) && !cfg_valid)
      fail("memory request reached the core before the configuration copy");
  end

  assign bank_dbg_ack = bank_pending[BANK_LATENCY-1];
  assign hist_dbg_ack = hist_pending[HIST_LATENCY-1];
  assign twiddle_dbg_ack = twiddle_pending[TWIDDLE_LATENCY-1];

  // CHECK HELPERS
  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $realtime, message);
  endtask

  task automatic check(input logic condition, input string message);
    checks++;
    if (condition !== 1'b1)
      fail(message);
  endtask

  // APB MASTER
  // Inputs change 1 ns after a pclk edge and outputs are sampled 1 ns before one.
  logic aborted;

  task automatic apb_access(
    input  logic [11:0] addr,
    input  logic        write,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    output logic        slverr,
    output int          waits,
    input  bit          wait_edge = 1'b1
  );
    logic done;

    aborted = 1'b0;
    waits = 0;
    rdata = 'x;
    slverr = 1'bx;
    if (wait_edge) begin
      @(posedge pclk);
      #1;
    end
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_addr = addr;
    apb_write = write;
    apb_wdata = wdata;
    @(posedge pclk);
    #1;
    apb_enable = 1'b1;
    done = 1'b0;
    while (!done) begin
      #8;
      if (!presetn) begin
        aborted = 1'b1;
        done = 1'b1;
      end else if (apb_ready) begin
        rdata = apb_rdata;
        slverr = apb_slverr;
        done = 1'b1;
      end else begin
        waits++;
        if (waits > 200) begin
          fail($sformatf("no response at address %03h", addr));
          done = 1'b1;
        end
      end
      @(posedge pclk);
      #1;
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
  endtask

  task automatic apb_write_reg(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;

    apb_access(addr, 1'b1, value, rdata, slverr, waits);
    check(slverr === 1'b0 && waits == 0, $sformatf("write %08h to %03h: slverr %b waits %0d", value, addr, slverr, waits));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;

    apb_access(addr, 1'b0, 32'd0, rdata, slverr, waits);
    check(slverr === 1'b0 && waits == 0 && rdata === expected,
          $sformatf("read %03h: %08h slverr %b waits %0d, expected %08h", addr, rdata, slverr, waits, expected));
  endtask

  task automatic apb_refused(input logic [11:0] addr, input logic write, input logic [31:0] value);
    logic [31:0] rdata;
    logic        slverr;
    int          waits;

    apb_access(addr, write, value, rdata, slverr, waits);
    check(slverr === 1'b1 && waits == 0, $sformatf("access %03h write %b value %08h: slverr %b waits %0d", addr, write, value, slverr, waits));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic slverr;
    int   waits;

    apb_access(addr, 1'b0, 32'd0, rdata, slverr, waits);
    check(slverr === 1'b0, $sformatf("read %03h refused", addr));
  endtask

  task automatic wait_copy();
    logic [31:0] status;
    int          polls;

    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
    end while (status[2] && polls < 100);
    check(!status[2] && status[4], $sformatf("copy not done, status %08h", status));
  endtask

  task automatic memory_command(
    input  logic [3:0]  macro,
    input  logic [7:0]  row,
    input  logic        write,
    output logic        slverr,
    output int          waits
  );
    logic [31:0] rdata;

    apb_write_reg(ADDR_MEM_ADDR, {20'd0, macro, row});
    apb_access(ADDR_MEM_CMD, 1'b1, write ? 32'd2 : 32'd1, rdata, slverr, waits);
  endtask

  // Edge 1 is the first pclk edge after presetn rises, and edge 0 the last before it
  task automatic release_access(
    input  int          setup_edge,
    input  logic [11:0] addr,
    input  logic        write,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    output logic        slverr,
    output int          waits
  );
    presetn = 1'b0;
    #50;
    @(posedge pclk);
    #1;
    fork
      begin
        @(posedge pclk);
        #2;
        presetn = 1'b1;
      end
      begin
        repeat (setup_edge) begin
          @(posedge pclk);
          #1;
        end
        apb_access(addr, write, wdata, rdata, slverr, waits, 1'b0);
      end
    join
  endtask

  task automatic set_mem_data(input logic [127:0] value);
    for (int lane = 0; lane < 4; lane++)
      apb_write_reg(ADDR_MEM_DATA + 12'(4 * lane), value[32*lane +: 32]);
  endtask

  task automatic expect_mem_data(input logic [127:0] value, input string what);
    logic [31:0] rdata;

    for (int lane = 0; lane < 4; lane++) begin
      apb_read(ADDR_MEM_DATA + 12'(4 * lane), rdata);
      check(rdata === value[32*lane +: 32], $sformatf("%s: MEM_DATA%0d %08h, expected %08h", what, lane, rdata, value[32*lane +: 32]));
    end
  endtask

  function automatic logic [127:0] macro_word(input logic [3:0] macro, input logic [7:0] row);
    if (macro < 12)
      return bank_memory[macro][row];
    else if (macro < 14)
      return {64'd0, hist_memory[macro[0]][row]};
    else
      return {64'd0, twiddle_memory[row[6:0]]};
  endfunction

  // Register values as written, kept to compare against the shadow
  logic [3:0]       model_ctrl;
  logic [15:0]      model_cap_offset;
  logic [10:0]      model_start_bin;
  logic [7:0][31:0] model_nco_freq;

  task automatic model_reset();
    model_ctrl = '0;
    model_cap_offset = '0;
    model_start_bin = '0;
    model_nco_freq = '0;
  endtask

  task automatic check_shadow(input string what);
    check(filt_en === model_ctrl[0] && mode_cfg === model_ctrl[1] && sh_format === model_ctrl[3:2],
          $sformatf("%s: shadow CTRL %b%b%02b", what, filt_en, mode_cfg, sh_format));
    check(sh_cap_offset === model_cap_offset && sh_start_bin === model_start_bin,
          $sformatf("%s: shadow offset %0d start %0d", what, sh_cap_offset, sh_start_bin));
    check(sh_nco_freq === model_nco_freq, $sformatf("%s: shadow NCO words", what));
    check(cfg_valid === 1'b1, $sformatf("%s: shadow not valid", what));
  endtask

  task automatic pulse_events(input logic [2:0] which);
    @(negedge clk);
    strobe_ign = which[0];
    id_err = which[1];
    filt_ovf = which[2];
    @(negedge clk);
    strobe_ign = 1'b0;
    id_err = 1'b0;
    filt_ovf = 1'b0;
  endtask

  // MONITORS
  always @(posedge clk) begin
    if (u_cfg_cdc.copy_take)
      copies++;
  end

  // APB OUTPUTS BETWEEN TRANSFERS
  // A transfer is open from its setup edge to the edge that sees PENABLE and
  // PREADY high. The master leaves a transfer when presetn falls, and a
  // response that it has not taken stays until the first edge of prst_next.
  logic apb_open = 1'b0;
  logic apb_armed = 1'b0;           // response registers set by the power-up reset
  logic prst_next_at_edge = 1'b0;

  always @(posedge pclk) begin
    if (apb_sel && !apb_enable)
      apb_open <= 1'b1;
    else if ((apb_enable && apb_ready === 1'b1) || (!apb_enable && prst_next === 1'b1))
      apb_open <= 1'b0;
    if (prst_next === 1'b1)
      apb_armed <= 1'b1;
    prst_next_at_edge <= prst_next === 1'b1;
  end

  always @(posedge pclk or posedge clk) begin
    if (apb_armed && !apb_open) begin
      checks++;
      if (apb_ready !== 1'b1 || apb_slverr !== 1'b0 || apb_rdata !== 32'd0)
        fail($sformatf("APB outputs not idle between transfers: ready %b slverr %b rdata %h prst %b sel %b en %b", apb_ready, apb_slverr, apb_rdata, prst, apb_sel, apb_enable));
    end
    if (apb_armed) begin
      checks++;
      if (apb_slverr === 1'b1 && apb_ready !== 1'b1)
        fail("PSLVERR high while PREADY is low");
    end

    // A command that waits when presetn falls is abandoned at the first edge of prst_next
    if (prst_next_at_edge) begin
      checks++;
      if (apb_ready !== 1'b1)
        fail($sformatf("transfer not abandoned in presetn: sel %b en %b addr %03h", apb_sel, apb_enable, apb_addr));
    end
  end

  // TRANSIT CHECKER
  logic [255:0] txp_data_history [2];
  logic         txp_valid_history [2];
  int           txp_cycles = 0;
  int           txp_beats = 0;

  always @(posedge clk) begin
    txp_valid_history[1] <= txp_valid_history[0];
    txp_valid_history[0] <= txp_in_valid;
    txp_data_history[1] <= txp_data_history[0];
    txp_data_history[0] <= txp_in_data;
    txp_cycles <= txp_cycles + 1;
  end

  always @(negedge clk) begin
    if (txp_cycles >= 2) begin
      checks++;
      if (txp_out_valid !== txp_valid_history[1])
        fail("transit valid not two cycles after the input");
      else if (txp_out_valid && txp_out_data !== txp_data_history[1])
        fail("transit data not two cycles after the input");
      else if (txp_out_valid)
        txp_beats++;
    end
    txp_in_valid <= $urandom_range(3) != 0;
    txp_in_data <= {8{$urandom}};
  end

  // SEQUENCES
  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    model_reset();
    wait (!prst);
    wait_copy();
    check_shadow("after power-up reset");
  endtask

  task automatic test_registers();
    logic [31:0] rdata;
    logic [31:0] value;
    logic [11:0] unlisted [7] = '{12'h070, 12'h01C, 12'h048, 12'h04C, 12'h060, 12'h100, 12'hFFC};

    apb_expect(ADDR_ID, 32'h5052_4631);
    apb_expect(12'h018, 32'd2);
    apb_expect(ADDR_CTRL, 32'd0);
    apb_expect(ADDR_CAP_OFFSET, 32'd0);
    apb_expect(ADDR_START_BIN, 32'd0);
    apb_expect(ADDR_EVENTS, 32'd0);
    apb_expect(ADDR_MEM_ADDR, 32'd0);
    apb_expect(ADDR_MEM_CMD, 32'd0);
    for (int index = 0; index < 8; index++)
      apb_expect(ADDR_NCO_FREQ + 12'(4 * index), 32'd0);
    for (int index = 0; index < 4; index++)
      apb_expect(ADDR_MEM_DATA + 12'(4 * index), 32'd0);
    apb_expect(ADDR_STATUS, 32'h10);

    // READ AND WRITE BACK
    apb_write_reg(ADDR_CTRL, 32'hFFFF_FFF6);
    model_ctrl = 4'b0110;
    apb_expect(ADDR_CTRL, 32'h6);
    apb_write_reg(ADDR_CAP_OFFSET, 32'h1234_BEEF);
    model_cap_offset = 16'hBEEF;
    apb_expect(ADDR_CAP_OFFSET, 32'h0000_BEEF);
    apb_write_reg(ADDR_START_BIN, 32'd1535);
    model_start_bin = 11'd1535;
    apb_expect(ADDR_START_BIN, 32'd1535);
    for (int index = 0; index < 8; index++) begin
      value = $urandom;
      apb_write_reg(ADDR_NCO_FREQ + 12'(4 * index), value);
      model_nco_freq[index] = value;
    end
    for (int index = 0; index < 8; index++)
      apb_expect(ADDR_NCO_FREQ + 12'(4 * index), model_nco_freq[index]);
    apb_write_reg(ADDR_MEM_ADDR, 32'hFFFF_F3A5);
    apb_expect(ADDR_MEM_ADDR, 32'h0000_03A5);
    for (int index = 0; index < 4; index++)
      apb_write_reg(ADDR_MEM_DATA + 12'(4 * index), 32'h1111_1111 * (index + 1));
    for (int index = 0; index < 4; index++)
      apb_expect(ADDR_MEM_DATA + 12'(4 * index), 32'h1111_1111 * (index + 1));
    apb_expect(ADDR_ID + 12'd3, 32'h5052_4631);
    wait_copy();
    check_shadow("after register writes");

    // REFUSED ACCESSES
    foreach (unlisted[index]) begin
      apb_refused(unlisted[index], 1'b0, 32'd0);
      apb_refused(unlisted[index], 1'b1, 32'd0);
    end
    apb_refused(ADDR_ID, 1'b1, 32'd0);
    apb_refused(ADDR_STATUS, 1'b1, 32'd0);
    apb_refused(ADDR_CTRL, 1'b1, 32'h0000_000D);
    apb_refused(ADDR_START_BIN, 1'b1, 32'd1536);
    apb_refused(ADDR_START_BIN, 1'b1, 32'd2047);
    apb_refused(ADDR_START_BIN, 1'b1, 32'h0001_0000);
    apb_refused(ADDR_MEM_CMD, 1'b1, 32'd0);
    apb_refused(ADDR_MEM_CMD, 1'b1, 32'd3);
    apb_refused(ADDR_MEM_CMD, 1'b1, 32'h0000_0101);
    apb_expect(ADDR_ID, 32'h5052_4631);
    apb_expect(ADDR_CTRL, 32'h6);
    apb_expect(ADDR_START_BIN, 32'd1535);
    apb_expect(ADDR_STATUS, 32'h10);
    check(bank_requests == 0 && hist_requests == 0 && twiddle_requests == 0, "refused command reached a memory");

    // STATUS FOLLOWS THE CORE
    core_idle = 1'b0;
    #40;
    apb_read(ADDR_STATUS, rdata);
    check(rdata[0] === 1'b1, "STATUS.BUSY does not follow the core");
    core_idle = 1'b1;
    apb_write_reg(ADDR_CTRL, 32'h1);
    model_ctrl = 4'b0001;
    wait_copy();
    apb_read(ADDR_STATUS, rdata);
    check(rdata === 32'h18, $sformatf("STATUS %08h with the filters on", rdata));
    apb_write_reg(ADDR_CTRL, 32'h0);
    model_ctrl = 4'b0000;
    wait_copy();
    check_shadow("after CTRL writes");
  endtask

  task automatic test_copy();
    int          copies_before;
    logic [31:0] rdata;
    logic [31:0] first;
    logic [31:0] second;

    // A write during a copy is followed by one more copy
    for (int gap = 0; gap < 6; gap++) begin
      first = $urandom;
      second = $urandom;
      copies_before = copies;
      apb_write_reg(ADDR_NCO_FREQ + 12'd12, first);
      repeat (gap)
        @(posedge pclk);
      apb_write_reg(ADDR_NCO_FREQ + 12'd12, second);
      model_nco_freq[3] = second;
      apb_read(ADDR_STATUS, rdata);
      check(rdata[2] === 1'b1, "CFG_PENDING low right after a write");
      wait_copy();
      check_shadow($sformatf("two writes %0d cycles apart", gap));
      check(copies - copies_before >= 2, $sformatf("%0d copies for two writes", copies - copies_before));
    end

    // Every configuration register starts a copy
    apb_write_reg(ADDR_CAP_OFFSET, 32'd777);
    model_cap_offset = 16'd777;
    wait_copy();
    check_shadow("CAP_OFFSET write");
    apb_write_reg(ADDR_START_BIN, 32'd12);
    model_start_bin = 11'd12;
    wait_copy();
    check_shadow("START_BIN write");
    apb_write_reg(ADDR_CTRL, 32'h8);
    model_ctrl = 4'h8;
    wait_copy();
    check_shadow("CTRL write");

    // Other writes start none
    copies_before = copies;
    apb_write_reg(ADDR_MEM_ADDR, 32'h0);
    apb_write_reg(ADDR_MEM_DATA, 32'h0);
    #200;
    check(copies == copies_before, "copy without a configuration write");
  endtask

  task automatic test_events();
    logic [31:0] rdata;
    logic [31:0] status;

    pulse_events(3'b111);
    #50;
    apb_expect(ADDR_EVENTS, 32'h7);
    apb_write_reg(ADDR_EVENTS, 32'h2);
    do
      apb_read(ADDR_STATUS, status);
    while (status[2]);
    apb_expect(ADDR_EVENTS, 32'h5);

    // Cleared bits read 0 as soon as CFG_PENDING has fallen
    for (int trial = 0; trial < 20; trial++) begin
      pulse_events(3'b101);
      #($urandom_range(40, 20));
      apb_write_reg(ADDR_EVENTS, 32'h7);
      do
        apb_read(ADDR_STATUS, status);
      while (status[2]);
      apb_expect(ADDR_EVENTS, 32'h0);
    end

    // A new event after the clear stays
    apb_write_reg(ADDR_EVENTS, 32'h1);
    wait_copy();
    pulse_events(3'b001);
    #50;
    apb_read(ADDR_EVENTS, rdata);
    check(rdata === 32'd1, $sformatf("EVENTS %08h after clear and event", rdata));
    apb_write_reg(ADDR_EVENTS, 32'h7);
    wait_copy();
    apb_expect(ADDR_EVENTS, 32'h0);
  endtask

  task automatic test_memory();
    logic        slverr;
    int          waits;
    logic [127:0] value;
    logic [3:0]  macro;
    logic [7:0]  row;
    int          bank_before;
    int          hist_before;
    int          twiddle_before;

    // WRITE THEN READ BACK
    for (int trial = 0; trial < 30; trial++) begin
      macro = 4'($urandom_range(14));
      row = macro == 4'd14 ? 8'($urandom_range(127)) : 8'($urandom);
      value = {$urandom, $urandom, $urandom, $urandom};
      set_mem_data(value);
      memory_command(macro, row, 1'b1, slverr, waits);
      check(slverr === 1'b0 && waits > 0, $sformatf("write macro %0d row %0d: slverr %b waits %0d", macro, row, slverr, waits));
      check(macro_word(macro, row) === (macro < 12 ? value : {64'd0, value[63:0]}),
            $sformatf("macro %0d row %0d not written", macro, row));
      set_mem_data(~value);
      memory_command(macro, row, 1'b0, slverr, waits);
      check(slverr === 1'b0, $sformatf("read macro %0d row %0d refused", macro, row));
      expect_mem_data(macro < 12 ? value : {64'd0, value[63:0]}, $sformatf("read macro %0d row %0d", macro, row));
    end

    // REFUSED BY THE CORE
    value = {4{32'hA5A5_5A5A}};
    set_mem_data(value);
    bank_before = bank_requests;
    hist_before = hist_requests;
    twiddle_before = twiddle_requests;
    core_idle = 1'b0;
    memory_command(4'd3, 8'd9, 1'b0, slverr, waits);
    check(slverr === 1'b1, "bank read while busy not refused");
    memory_command(4'd11, 8'd9, 1'b1, slverr, waits);
    check(slverr === 1'b1, "bank write while busy not refused");
    memory_command(4'd14, 8'd9, 1'b1, slverr, waits);
    check(slverr === 1'b1, "twiddle write while busy not refused");
    memory_command(4'd12, 8'd9, 1'b0, slverr, waits);
    check(slverr === 1'b0, "history read while busy refused");
    expect_mem_data({64'd0, hist_memory[0][9]}, "history read while busy");
    core_idle = 1'b1;
    set_mem_data(value);
    apb_write_reg(ADDR_CTRL, 32'h1);
    model_ctrl = 4'h1;
    memory_command(4'd13, 8'd200, 1'b0, slverr, waits);
    check(slverr === 1'b1, "history read with the filters on not refused");
    memory_command(4'd12, 8'd200, 1'b1, slverr, waits);
    check(slverr === 1'b1, "history write with the filters on not refused");
    memory_command(4'd5, 8'd200, 1'b0, slverr, waits);
    check(slverr === 1'b0, "bank read with the filters on refused");
    apb_write_reg(ADDR_CTRL, 32'h0);
    model_ctrl = 4'h0;
    check(bank_requests == bank_before + 1 && hist_requests == hist_before + 1 && twiddle_requests == twiddle_before,
          "refused command reached a memory");

    // REFUSED AT ONCE
    set_mem_data(value);
    memory_command(4'd15, 8'd0, 1'b0, slverr, waits);
    check(slverr === 1'b1 && waits == 0, "macro 15 not refused at once");
    memory_command(4'd14, 8'd128, 1'b1, slverr, waits);
    check(slverr === 1'b1 && waits == 0, "twiddle row 128 not refused at once");
    memory_command(4'd14, 8'd255, 1'b0, slverr, waits);
    check(slverr === 1'b1 && waits == 0, "twiddle row 255 not refused at once");
    expect_mem_data(value, "after refused commands");
    check(bank_requests == bank_before + 1 && hist_requests == hist_before + 1 && twiddle_requests == twiddle_before,
          "refused command reached a memory");

    // A CTRL write followed by a history access is seen in order
    for (int trial = 0; trial < 4; trial++) begin
      apb_write_reg(ADDR_CTRL, 32'h1);
      memory_command(4'd12, 8'd1, 1'b0, slverr, waits);
      check(slverr === 1'b1, "history access after enabling not refused");
      apb_write_reg(ADDR_CTRL, 32'h0);
      memory_command(4'd12, 8'd1, 1'b0, slverr, waits);
      check(slverr === 1'b0, "history access after disabling refused");
    end

    // Back to back, so the second copy is still queued when the command arrives
    apb_write_reg(ADDR_MEM_ADDR, 32'h0000_0C40);
    for (int trial = 0; trial < 4; trial++) begin
      logic [31:0] rdata;

      apb_access(ADDR_CTRL, 1'b1, 32'h0, rdata, slverr, waits);
      apb_access(ADDR_CTRL, 1'b1, 32'h1, rdata, slverr, waits, 1'b0);
      apb_access(ADDR_MEM_CMD, 1'b1, 32'd1, rdata, slverr, waits, 1'b0);
      check(slverr === 1'b1, "history access overtook a queued copy");
      apb_access(ADDR_CTRL, 1'b1, 32'h1, rdata, slverr, waits);
      apb_access(ADDR_CTRL, 1'b1, 32'h0, rdata, slverr, waits, 1'b0);
      apb_access(ADDR_MEM_CMD, 1'b1, 32'd1, rdata, slverr, waits, 1'b0);
      check(slverr === 1'b0, "history access refused after a queued copy");
    end
    model_ctrl = 4'h0;
    wait_copy();
    check_shadow("after the memory tests");
  endtask

  task automatic test_core_reset_during_access();
    logic [31:0]  rdata;
    logic         slverr;
    int           waits;
    logic [127:0] previous;
    logic [3:0]   macro;
    logic [7:0]   row;
    realtime      pin_time;
    realtime      end_time;
    int           abandoned = 0;
    int           completed = 0;

    for (int delay = 0; delay < 90; delay++) begin
      macro = 4'(delay % 15);
      row = 8'(delay);
      previous = {$urandom, $urandom, $urandom, $urandom};
      apb_write_reg(ADDR_MEM_ADDR, {20'd0, macro, row});
      set_mem_data(previous);
      pin_time = 0;
      fork
        begin
          apb_access(ADDR_MEM_CMD, 1'b1, 32'd1, rdata, slverr, waits);
          end_time = $realtime;
        end
        begin
          #(real'(delay));
          rst_n = 1'b0;
          pin_time = $realtime;
          #($urandom_range(60, 40));
          rst_n = 1'b1;
        end
      join
      // The response register is loaded one pclk cycle before the task returns
      if (pin_time > end_time - 11.0) begin
        completed++;
        check(slverr === 1'b0, $sformatf("delay %0d: refused before the reset", delay));
        expect_mem_data(macro_word(macro, row), $sformatf("delay %0d: read before the reset", delay));
      end else begin
        check(end_time - pin_time <= 41.0, $sformatf("delay %0d: abandon took %0t", delay, end_time - pin_time));
        if (slverr === 1'b1) begin
          abandoned++;
          expect_mem_data(previous, $sformatf("delay %0d: MEM_DATA after abandon", delay));
        end else begin
          completed++;
          expect_mem_data(macro_word(macro, row), $sformatf("delay %0d: read completed across the reset", delay));
        end
      end
      wait_copy();
      check_shadow($sformatf("core reset at %0d ns", delay));
      check(core_events === 3'd0, "events not cleared by the core reset");

      // The next access works
      memory_command(macro, row, 1'b0, slverr, waits);
      check(slverr === 1'b0, $sformatf("delay %0d: access after the reset refused", delay));
      expect_mem_data(macro_word(macro, row), $sformatf("delay %0d: access after the reset", delay));
    end
    check(abandoned > 10 && completed > 10, $sformatf("%0d abandoned and %0d completed", abandoned, completed));

    // Access while the core is in reset ends in its first access cycle
    apb_write_reg(ADDR_MEM_ADDR, 32'h0000_0203);
    rst_n = 1'b0;
    #30;
    apb_read(ADDR_STATUS, rdata);
    check(rdata[1] === 1'b1 && rdata[4] === 1'b0 && rdata[2] === 1'b1, $sformatf("STATUS %08h in core reset", rdata));
    apb_access(ADDR_MEM_CMD, 1'b1, 32'd1, rdata, slverr, waits);
    check(slverr === 1'b1 && waits == 0, "access during the core reset not refused at once");
    apb_access(ADDR_MEM_CMD, 1'b1, 32'd2, rdata, slverr, waits);
    check(slverr === 1'b1 && waits == 0, "write during the core reset not refused at once");
    apb_write_reg(ADDR_NCO_FREQ, 32'hCAFE_0001);
    model_nco_freq[0] = 32'hCAFE_0001;

    // Access in the first cycle after the reset ends
    @(posedge pclk);
    #1;
    rst_n = 1'b1;
    @(negedge core_rst_pclk);
    #1;
    apb_access(ADDR_MEM_CMD, 1'b1, 32'd1, rdata, slverr, waits, 1'b0);
    check(slverr === 1'b0, "access right after the core reset refused");
    expect_mem_data(macro_word(4'd2, 8'd3), "access right after the core reset");
    check_shadow("first access after the core reset");
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    logic [2:0]  events_before;
    int          bank_before;

    // Events and the occasion survive presetn, the shadow is replaced
    for (int delay = 0; delay < 70; delay += 3) begin
      apb_write_reg(ADDR_CTRL, 32'h7);
      apb_write_reg(ADDR_NCO_FREQ + 12'd4, 32'h0BAD_F00D);
      apb_write_reg(ADDR_MEM_ADDR, 32'h0000_0C07);
      pulse_events(3'b010);
      fork
        apb_access(ADDR_MEM_CMD, 1'b1, 32'd1, rdata, slverr, waits);
        begin
          #(real'(delay));
          presetn = 1'b0;

          // Two synchronizer stages, then the shadow's own edge
          repeat (3)
            @(posedge clk);
          #0.1;
          check(filt_en === 1'b0 && cfg_valid === 1'b0, "shadow not cleared at the third clk edge of presetn");
          #($urandom_range(60, 40));
          events_before = core_events;
          presetn = 1'b1;
        end
      join
      check(events_before[1] === 1'b1, "events lost in presetn");
      model_reset();
      @(negedge prst);
      apb_write_reg(ADDR_START_BIN, 32'd5);
      model_start_bin = 11'd5;
      wait_copy();
      check_shadow($sformatf("presetn at %0d ns", delay));
      apb_expect(ADDR_CTRL, 32'h0);
      apb_expect(ADDR_MEM_ADDR, 32'h0);
      apb_expect(ADDR_NCO_FREQ + 12'd4, 32'h0);
      apb_write_reg(ADDR_EVENTS, 32'h7);
      wait_copy();
      apb_expect(ADDR_EVENTS, 32'h0);
    end

    // Memory access in the first cycle after presetn ends
    apb_write_reg(ADDR_MEM_ADDR, 32'h0000_0E11);
    apb_write_reg(ADDR_CTRL, 32'h1);
    presetn = 1'b0;
    #50;
    presetn = 1'b1;
    model_reset();
    @(negedge prst);
    #1;
    apb_access(ADDR_MEM_CMD, 1'b1, 32'd1, rdata, slverr, waits, 1'b0);
    check(slverr === 1'b0 && waits > 0, "access right after presetn refused");
    expect_mem_data(macro_word(4'd0, 8'd0), "access right after presetn");
    check_shadow("first access after presetn");

    // ACCESSES AROUND THE RELEASE
    // Writes set up at edges 0 to 2 are refused at once, and the first write
    // that lands is set up at edge 3.
    for (int setup_edge = 0; setup_edge < 4; setup_edge++) begin
      release_access(setup_edge, ADDR_ID, 1'b0, 32'd0, rdata, slverr, waits);
      check(prst === (setup_edge < 2) && slverr === 1'b0 && waits == 0 && rdata === 32'h5052_4631,
            $sformatf("ID read set up at release edge %0d: %08h slverr %b waits %0d prst %b", setup_edge, rdata, slverr, waits, prst));

      bank_before = bank_requests;
      release_access(setup_edge, ADDR_MEM_CMD, 1'b1, 32'd1, rdata, slverr, waits);
      if (setup_edge < 3) begin
        check(slverr === 1'b1 && waits == 0, $sformatf("command set up at release edge %0d: slverr %b waits %0d", setup_edge, slverr, waits));
        wait_copy();
        check(bank_requests == bank_before, $sformatf("command set up at release edge %0d reached a memory", setup_edge));
        expect_mem_data('0, $sformatf("command set up at release edge %0d", setup_edge));
      end else begin
        check(slverr === 1'b0 && waits > 0, $sformatf("command set up at release edge %0d: slverr %b waits %0d", setup_edge, slverr, waits));
        check(bank_requests == bank_before + 1, $sformatf("command set up at release edge %0d: %0d requests", setup_edge, bank_requests - bank_before));
        expect_mem_data(macro_word(4'd0, 8'd0), $sformatf("command set up at release edge %0d", setup_edge));
      end

      release_access(setup_edge, ADDR_CAP_OFFSET, 1'b1, 32'd99, rdata, slverr, waits);
      model_reset();
      if (setup_edge < 3) begin
        check(slverr === 1'b1 && waits == 0, $sformatf("write set up at release edge %0d: slverr %b waits %0d", setup_edge, slverr, waits));
      end else begin
        check(slverr === 1'b0 && waits == 0, $sformatf("write set up at release edge %0d: slverr %b waits %0d", setup_edge, slverr, waits));
        model_cap_offset = 16'd99;
      end
      apb_expect(ADDR_CAP_OFFSET, {16'd0, model_cap_offset});
      wait_copy();
      check_shadow($sformatf("write set up at release edge %0d", setup_edge));
    end

    // Both resets together
    presetn = 1'b0;
    rst_n = 1'b0;
    #45;
    presetn = 1'b1;
    rst_n = 1'b1;
    model_reset();
    @(negedge prst);
    #1;
    apb_access(ADDR_MEM_ADDR, 1'b1, 32'h0000_0D21, rdata, slverr, waits, 1'b0);
    check(slverr === 1'b0 && waits == 0, "register write right after both resets");
    apb_access(ADDR_MEM_CMD, 1'b1, 32'd1, rdata, slverr, waits);
    check(slverr === 1'b0, "access right after both resets refused");
    expect_mem_data(macro_word(4'd13, 8'h21), "access right after both resets");
    check_shadow("after both resets");
  endtask

  // MAIN
  initial begin
    model_reset();
    reset_both();
    test_registers();
    test_copy();
    test_events();
    test_memory();
    test_core_reset_during_access();
    test_apb_reset();
    #100;
    check(txp_beats > 1000, $sformatf("only %0d transit beats", txp_beats));
    $display("control_tb: pclk phase %0.3f ns, %0d checks, %0d copies, %0d transit beats", pclk_phase, checks, copies, txp_beats);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0)
      $fatal(1, "control_tb failed");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "control_tb timed out");
  end

endmodule
