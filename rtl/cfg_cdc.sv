// Core side of the configuration copy, the event flags and the memory access handshake.
module cfg_cdc (
  input  logic             clk,
  input  logic             rst,
  input  logic             apb_rst,           // presetn synchronized into clk

  // CONFIGURATION COPY
  input  logic             cfg_req,
  input  logic             cfg_filt_en,
  input  logic             cfg_mode,
  input  logic [1:0]       cfg_format,
  input  logic [15:0]      cfg_cap_offset,
  input  logic [10:0]      cfg_start_bin,
  input  logic [7:0][31:0] cfg_nco_freq,
  input  logic [3:0]       cfg_event_clear,
  output logic             cfg_ack,

  // MEMORY ACCESS
  input  logic             mem_req,
  input  logic             mem_write,
  input  logic [3:0]       mem_macro,
  input  logic [7:0]       mem_row,
  input  logic [127:0]     mem_wdata,
  output logic             mem_ack,
  output logic             mem_err,
  output logic [127:0]     mem_rdata,

  // STATUS
  output logic             core_busy,
  output logic             core_filt_run,
  output logic [3:0]       core_events,

  // SHADOW
  output logic             filt_en,
  output logic             mode_cfg,
  output logic             cfg_valid,
  output logic [1:0]       sh_format,
  output logic [15:0]      sh_cap_offset,
  output logic [10:0]      sh_start_bin,
  output logic [7:0][31:0] sh_nco_freq,

  // CORE STATE
  input  logic             core_idle,
  input  logic             filt_idle,
  input  logic             filt_run,
  input  logic             strobe_ign,
  input  logic             id_err,
  input  logic             filt_ovf,
  input  logic             occ_done,

  // MEMORY PORTS
  output logic             bank_dbg_req,
  output logic             hist_dbg_req,
  output logic             twiddle_dbg_req,
  output logic [3:0]       dbg_sel,
  output logic [7:0]       dbg_row,
  output logic             dbg_we,
  output logic [127:0]     dbg_wdata,
  input  logic             bank_dbg_ack,
  input  logic [127:0]     bank_dbg_rdata,
  input  logic             hist_dbg_ack,
  input  logic [63:0]      hist_dbg_rdata,
  input  logic             twiddle_dbg_ack,
  input  logic [63:0]      twiddle_dbg_rdata
);

  logic       cfg_req_sync;
  logic       mem_req_sync;
  logic       copy_armed;        // cfg_req seen low since a reset
  logic       access_armed;      // mem_req seen low since a reset
  logic       copy_take;
  logic       copy_taken;
  logic [3:0] event_clear;
  logic       is_bank;
  logic       is_hist;
  logic       is_twiddle;
  logic       refused;
  logic       access_start;
  logic       access_busy;
  logic       target_ack;

  // SYNCHRONIZERS
  sync_cell #(.WIDTH(2)) u_sync (
    .clk (clk),
    .d   ({cfg_req, mem_req}),
    .q   ({cfg_req_sync, mem_req_sync})
  );

  // REQUESTS FROM BEFORE A RESET
  // The pclk side withdraws its requests only once a reset has passed its
  // synchronizer there, which can be after the reset has ended here. A
  // request still high from before either reset is therefore not taken: each
  // handshake waits to see its request low first.
  always_ff @(posedge clk) begin
    if (rst || apb_rst) begin
      copy_armed <= 1'b0;
      access_armed <= 1'b0;
    end else begin
      copy_armed <= copy_armed || !cfg_req_sync;
      access_armed <= access_armed || !mem_req_sync;
    end
  end

  // CONFIGURATION COPY
  assign copy_take = cfg_req_sync && copy_armed && !cfg_ack && !copy_taken && !apb_rst;

  always_ff @(posedge clk) begin
    if (rst)
      copy_taken <= 1'b0;
    else
      copy_taken <= copy_take;
  end

  // The acknowledge trails the copy by a cycle, so the cleared events reach pclk no later than it.
  always_ff @(posedge clk) begin
    if (rst)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= copy_taken || (cfg_ack && cfg_req_sync);
  end

  always_ff @(posedge clk) begin
    if (rst || apb_rst) begin
      filt_en <= 1'b0;
      mode_cfg <= 1'b0;
      cfg_valid <= 1'b0;
    end else if (copy_take) begin
      filt_en <= cfg_filt_en;
      mode_cfg <= cfg_mode;
      cfg_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_take) begin
      sh_format <= cfg_format;
      sh_cap_offset <= cfg_cap_offset;
      sh_start_bin <= cfg_start_bin;
      sh_nco_freq <= cfg_nco_freq;
    end
  end

  // EVENTS
  assign event_clear = copy_take ? cfg_event_clear : 4'd0;

  always_ff @(posedge clk) begin
    if (rst)
      core_events <= '0;
    else
      core_events <= (core_events & ~event_clear) | {occ_done, filt_ovf, id_err, strobe_ign};
  end

  // STATUS
  always_ff @(posedge clk) begin
    core_busy <= !core_idle;
    core_filt_run <= filt_run;
  end

  // MEMORY ACCESS
  assign is_bank = mem_macro < 4'd12;
  assign is_hist = mem_macro[3:1] == 3'b110;
  assign is_twiddle = mem_macro == 4'd14;
  assign refused = is_hist ? !filt_idle : !core_idle;

  assign access_start = mem_req_sync && access_armed && !mem_ack && !access_busy && !apb_rst;
  assign target_ack = bank_dbg_ack || hist_dbg_ack || twiddle_dbg_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_dbg_req <= 1'b0;
      hist_dbg_req <= 1'b0;
      twiddle_dbg_req <= 1'b0;
    end else begin
      bank_dbg_req <= access_start && !refused && is_bank;
      hist_dbg_req <= access_start && !refused && is_hist;
      twiddle_dbg_req <= access_start && !refused && is_twiddle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      access_busy <= 1'b0;
    else if (access_start || target_ack)
      access_busy <= access_start && !refused;
  end

  always_ff @(posedge clk) begin
    if (rst)
      mem_ack <= 1'b0;
    else
      mem_ack <= (access_start && refused) || (access_busy && target_ack) || (mem_ack && mem_req_sync);
  end

  // Error flag and read data have no reset, so a completed read survives a core reset.
  always_ff @(posedge clk) begin
    if (access_start || target_ack)
      mem_err <= access_start && refused;
  end

  always_ff @(posedge clk) begin
    if (target_ack && !mem_write)
      mem_rdata <= is_bank ? bank_dbg_rdata : {64'd0, is_hist ? hist_dbg_rdata : twiddle_dbg_rdata};
  end

  // Request fields are held by the pclk side until the acknowledge
  assign dbg_sel = mem_macro;
  assign dbg_row = mem_row;
  assign dbg_we = mem_write;
  assign dbg_wdata = mem_wdata;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && access_start) begin
      assert (mem_macro != 4'd15 && !(is_twiddle && mem_row[7]))
        else $error("memory request for macro %0d row %0d", mem_macro, mem_row);
    end
    if (!rst && target_ack) begin
      assert (access_busy)
        else $error("memory acknowledge without a request");
    end
  end

endmodule
