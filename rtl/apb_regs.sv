// APB3 register file and the pclk side of the configuration and memory handshakes.
module apb_regs #(
  parameter int NUM_BFLY = 2
) (
  input  logic             pclk,
  input  logic             prst_next,         // presetn synchronized, one cycle ahead of prst
  input  logic             core_rst,          // rst_n synchronized into pclk

  // APB
  input  logic [11:0]      apb_addr,
  input  logic             apb_sel,
  input  logic             apb_enable,
  input  logic             apb_write,
  input  logic [31:0]      apb_wdata,
  output logic [31:0]      apb_rdata,
  output logic             apb_ready,
  output logic             apb_slverr,

  // CONFIGURATION COPY
  output logic             cfg_req,
  output logic             cfg_filt_en,
  output logic             cfg_mode,
  output logic [1:0]       cfg_format,
  output logic [15:0]      cfg_cap_offset,
  output logic [10:0]      cfg_start_bin,
  output logic [7:0][31:0] cfg_nco_freq,
  output logic [3:0]       cfg_event_clear,
  input  logic             cfg_ack,

  // MEMORY ACCESS
  output logic             mem_req,
  output logic             mem_write,
  output logic [3:0]       mem_macro,
  output logic [7:0]       mem_row,
  output logic [127:0]     mem_wdata,
  input  logic             mem_ack,
  input  logic             mem_err,
  input  logic [127:0]     mem_rdata,

  // CORE STATUS
  input  logic             core_busy,
  input  logic             core_filt_run,
  input  logic             core_cfg_valid,
  input  logic [3:0]       core_events
);

  localparam logic [31:0] BLOCK_ID = 32'h5052_4631;

  localparam logic [9:0] WORD_ID         = 10'h000;
  localparam logic [9:0] WORD_CTRL       = 10'h001;
  localparam logic [9:0] WORD_CAP_OFFSET = 10'h002;
  localparam logic [9:0] WORD_START_BIN  = 10'h003;
  localparam logic [9:0] WORD_STATUS     = 10'h004;
  localparam logic [9:0] WORD_EVENTS     = 10'h005;
  localparam logic [9:0] WORD_CAPS       = 10'h006;
  localparam logic [9:0] WORD_MEM_ADDR   = 10'h010;
  localparam logic [9:0] WORD_MEM_CMD    = 10'h011;

  typedef enum logic [1:0] {
    MEM_IDLE,
    MEM_WAIT,
    MEM_BUSY
  } mem_state_t;

  // REGISTERS
  logic             prst;
  logic             filt_en;
  logic             mode;
  logic [1:0]       format;
  logic [15:0]      cap_offset;
  logic [10:0]      start_bin;
  logic [7:0][31:0] nco_freq;
  logic [3:0]       event_clear;
  logic [3:0][31:0] mem_data;

  // HANDSHAKE STATE
  logic             copy_needed;
  logic             copy_start;
  logic             cfg_pending;
  mem_state_t       mem_state;

  // SYNCHRONIZED FROM THE CORE
  logic             cfg_ack_sync;
  logic             mem_ack_sync;
  logic             busy_sync;
  logic             filt_run_sync;
  logic             cfg_valid_sync;
  logic [3:0]       events_sync;

  // RESPONSE
  logic [31:0]      rdata_reg;
  logic             ready_reg;
  logic             slverr_reg;

  // DECODE
  logic [9:0]       word;
  logic             setup;
  logic             write_done;
  logic             cfg_write;
  logic             known;
  logic             read_only;
  logic             illegal;
  logic             mem_command;
  logic             mem_refused;
  logic             access_error;
  logic             write_refused;
  logic             command_start;
  logic [31:0]      read_value;

  // SYNCHRONIZERS
  // The occasion-done event takes the top stage, so the other stages keep their places.
  sync_cell #(.WIDTH(9)) u_sync (
    .clk (pclk),
    .d   ({core_events[3], cfg_ack, mem_ack, core_busy, core_filt_run, core_cfg_valid, core_events[2:0]}),
    .q   ({events_sync[3], cfg_ack_sync, mem_ack_sync, busy_sync, filt_run_sync, cfg_valid_sync, events_sync[2:0]})
  );

  // ADDRESS DECODE
  assign word = apb_addr[11:2];
  assign setup = apb_sel && !apb_enable;

  always_comb begin
    known = 1'b1;
    read_only = 1'b0;
    illegal = 1'b0;
    read_value = '0;

    case (word)
      WORD_ID: begin
        read_only = 1'b1;
        read_value = BLOCK_ID;
      end
      WORD_CTRL: begin
        illegal = apb_wdata[3:2] == 2'd3;
        read_value = {28'd0, format, mode, filt_en};
      end
      WORD_CAP_OFFSET: begin
        read_value = {16'd0, cap_offset};
      end
      WORD_START_BIN: begin
        illegal = apb_wdata >= 32'd1536;
        read_value = {21'd0, start_bin};
      end
      WORD_STATUS: begin
        read_only = 1'b1;
        read_value = {27'd0, cfg_valid_sync, filt_run_sync, cfg_pending, core_rst, busy_sync};
      end
      WORD_EVENTS: begin
        read_value = {28'd0, events_sync};
      end
      WORD_CAPS: begin
        read_only = 1'b1;
        read_value = {30'd0, 2'(NUM_BFLY)};
      end
      10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h00D, 10'h00E, 10'h00F: begin
        read_value = nco_freq[word[2:0]];
      end
      WORD_MEM_ADDR: begin
        read_value = {20'd0, mem_macro, mem_row};
      end
      WORD_MEM_CMD: begin
        illegal = apb_wdata != 32'd1 && apb_wdata != 32'd2;
      end
      10'h014, 10'h015, 10'h016, 10'h017: begin
        read_value = mem_data[word[1:0]];
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // Macro 15 and twiddle rows above 127 are refused here, so the core never sees them.
  assign mem_command = apb_write && word == WORD_MEM_CMD;
  assign mem_refused = mem_macro == 4'd15 || (mem_macro == 4'd14 && mem_row[7]) || core_rst;

  assign access_error = !known || (apb_write && (read_only || illegal)) || (mem_command && mem_refused);

  // The response is decided one cycle before the access ends, so it reads
  // prst_next, which is what prst holds in the cycle in which the access ends.
  assign write_refused = apb_write && prst_next;
  assign command_start = setup && mem_command && !access_error && !prst_next;

  // RESET
  always_ff @(posedge pclk)
    prst <= prst_next;

  // RESPONSE
  // A setup phase wins over the reset, so a read is answered at any edge, and
  // a write set up on the edge that releases prst lands. PSLVERR and PRDATA
  // return to 0 when an access ends, so the outputs are idle between
  // transfers, also in the first cycles of presetn.
  always_ff @(posedge pclk) begin
    if (setup) begin
      ready_reg <= !command_start;
      slverr_reg <= access_error || write_refused;
      rdata_reg <= apb_write ? 32'd0 : read_value;
    end else if (prst_next) begin
      ready_reg <= 1'b1;
      slverr_reg <= apb_enable && !ready_reg;
      rdata_reg <= '0;
    end else if (apb_enable && ready_reg) begin
      slverr_reg <= 1'b0;
      rdata_reg <= '0;
    end else if (mem_state == MEM_WAIT && core_rst) begin
      ready_reg <= 1'b1;
      slverr_reg <= 1'b1;
    end else if (mem_state == MEM_BUSY && (mem_ack_sync || core_rst)) begin
      ready_reg <= 1'b1;
      slverr_reg <= !mem_ack_sync || mem_err;
    end
  end

  assign apb_ready = ready_reg;
  assign apb_slverr = slverr_reg;
  assign apb_rdata = rdata_reg;

  // REGISTER WRITES
  assign write_done = apb_sel && apb_enable && apb_write && ready_reg && !slverr_reg;

  always_ff @(posedge pclk) begin
    if (prst) begin
      filt_en <= 1'b0;
      mode <= 1'b0;
      format <= 2'd0;
    end else if (write_done && word == WORD_CTRL) begin
      filt_en <= apb_wdata[0];
      mode <= apb_wdata[1];
      format <= apb_wdata[3:2];
    end
  end

  always_ff @(posedge pclk) begin
    if (prst)
      cap_offset <= '0;
    else if (write_done && word == WORD_CAP_OFFSET)
      cap_offset <= apb_wdata[15:0];
  end

  always_ff @(posedge pclk) begin
    if (prst)
      start_bin <= '0;
    else if (write_done && word == WORD_START_BIN)
      start_bin <= apb_wdata[10:0];
  end

  for (genvar stream = 0; stream < 8; stream++) begin : g_nco
    always_ff @(posedge pclk) begin
      if (prst)
        nco_freq[stream] <= '0;
      else if (write_done && word == 10'h008 + 10'(stream))
        nco_freq[stream] <= apb_wdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      mem_macro <= '0;
      mem_row <= '0;
    end else if (write_done && word == WORD_MEM_ADDR) begin
      mem_macro <= apb_wdata[11:8];
      mem_row <= apb_wdata[7:0];
    end
  end

  // Read data land in the cycle the acknowledge is seen, after the core has held them stable.
  for (genvar lane = 0; lane < 4; lane++) begin : g_mem_data
    logic load_read;

    assign load_read = mem_state == MEM_BUSY && mem_ack_sync && !mem_err && !mem_write && !prst_next;

    always_ff @(posedge pclk) begin
      if (prst)
        mem_data[lane] <= '0;
      else if (load_read)
        mem_data[lane] <= mem_rdata[32*lane +: 32];
      else if (write_done && word == 10'h014 + 10'(lane))
        mem_data[lane] <= apb_wdata;
    end
  end

  assign mem_wdata = mem_data;

  // CONFIGURATION COPY
  assign copy_start = copy_needed && !cfg_req && !cfg_ack_sync && !core_rst;
  assign cfg_pending = copy_needed || cfg_req;

  assign cfg_write = write_done && (word == WORD_CTRL || word == WORD_CAP_OFFSET || word == WORD_START_BIN || word == WORD_EVENTS || word[9:3] == 7'h01);

  // A core reset keeps the request queued until it ends
  always_ff @(posedge pclk) begin
    if (prst)
      copy_needed <= 1'b1;
    else if (core_rst || copy_start || cfg_write)
      copy_needed <= core_rst || cfg_write;
  end

  // A core reset withdraws the request, so the core takes no copy from before
  // it, and the copy that follows the reset carries the registers' values.
  always_ff @(posedge pclk) begin
    if (prst || core_rst)
      cfg_req <= 1'b0;
    else if (copy_start || cfg_ack_sync)
      cfg_req <= copy_start;
  end

  always_ff @(posedge pclk) begin
    if (copy_start) begin
      cfg_filt_en <= filt_en;
      cfg_mode <= mode;
      cfg_format <= format;
      cfg_cap_offset <= cap_offset;
      cfg_start_bin <= start_bin;
      cfg_nco_freq <= nco_freq;
      cfg_event_clear <= event_clear;
    end
  end

  // Clear requests written during a copy wait for the next one
  always_ff @(posedge pclk) begin
    if (prst)
      event_clear <= '0;
    else if (copy_start || (write_done && word == WORD_EVENTS))
      event_clear <= (copy_start ? 4'd0 : event_clear) | (write_done && word == WORD_EVENTS ? apb_wdata[3:0] : 4'd0);
  end

  // MEMORY ACCESS
  always_ff @(posedge pclk) begin
    if (command_start)
      mem_write <= apb_wdata == 32'd2;
  end

  // A command may leave idle on the release edge like any setup, and prst
  // returns every other state to idle.
  always_ff @(posedge pclk) begin
    if (prst && !command_start)
      mem_state <= MEM_IDLE;
    else case (mem_state)
      MEM_IDLE: begin
        if (command_start)
          mem_state <= MEM_WAIT;
      end
      MEM_WAIT: begin
        if (prst_next || core_rst)
          mem_state <= MEM_IDLE;
        else if (!cfg_pending && !mem_ack_sync)
          mem_state <= MEM_BUSY;
      end
      MEM_BUSY: begin
        if (prst_next || core_rst || mem_ack_sync)
          mem_state <= MEM_IDLE;
      end
      default: begin
        mem_state <= MEM_IDLE;
      end
    endcase
  end

  // A request rises only once the previous acknowledge has been seen low, also after an abandon.
  always_ff @(posedge pclk) begin
    if (prst)
      mem_req <= 1'b0;
    else if (mem_state == MEM_WAIT && !prst_next && !core_rst && !cfg_pending && !mem_ack_sync)
      mem_req <= 1'b1;
    else if (mem_state == MEM_BUSY && (prst_next || core_rst || mem_ack_sync))
      mem_req <= 1'b0;
  end

endmodule
