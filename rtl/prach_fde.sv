// Long-format PRACH frequency-domain extractor for one carrier.
module prach_fde #(
  parameter int NUM_BFLY = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  // SAMPLE STREAM
  input  logic [31:0]  s_axis_smp_tdata,
  input  logic         s_axis_smp_tvalid,
  input  logic [2:0]   s_axis_smp_tuser,
  input  logic         occ_strobe,

  // BIN STREAM
  output logic [63:0]  m_axis_bin_tdata,
  output logic [7:0]   m_axis_bin_tkeep,
  output logic [7:0]   m_axis_bin_tuser,
  output logic         m_axis_bin_tlast,
  output logic         m_axis_bin_tvalid,
  input  logic         m_axis_bin_tready,

  // TRANSIT BUS
  input  logic [255:0] txp_in_data,
  input  logic         txp_in_valid,
  output logic [255:0] txp_out_data,
  output logic         txp_out_valid,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_addr,
  input  logic         apb_sel,
  input  logic         apb_enable,
  input  logic         apb_write,
  input  logic [31:0]  apb_wdata,
  output logic [31:0]  apb_rdata,
  output logic         apb_ready,
  output logic         apb_slverr,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic                rst;
  logic                prst_next;         // the APB reset of the next pclk cycle
  logic                core_rst_pclk;
  logic                apb_rst_clk;

  // SAMPLE PATH
  logic                smp_valid;
  logic [2:0]          smp_stream;
  logic [31:0]         smp_data;
  logic                smp_first;
  logic                occ_start;
  logic                id_err;
  logic                mix_valid;
  logic [2:0]          mix_stream;
  logic [31:0]         mix_data;
  logic                mix_first;
  logic                dec_valid;
  logic [2:0]          dec_stream;
  logic [31:0]         dec_data;
  logic                dec_first;
  logic                filt_run;
  logic                filt_idle;
  logic                mode_run;
  logic                filt_ovf;

  // OCCASION CONTROL
  logic                occ_arm;
  logic                strobe_ign;
  logic                core_idle;
  logic                occ_done;
  logic                cap_active;
  logic [1:0]          format;
  logic [15:0]         cap_offset;
  logic [10:0]         start_bin;
  logic [7:0][31:0]    nco_freq;
  logic                cap_done;
  logic [7:0][1:0]     cap_class;
  logic                eng_start;
  logic [2:0]          eng_stream;
  logic [1:0]          eng_sh0;
  logic                eng_done;
  logic [4:0]          eng_exponent;
  logic                out_start;
  logic [2:0]          out_stream;
  logic [4:0]          out_exponent;
  logic                out_done;

  // BANK PORTS
  logic                cap_ce;
  logic                cap_we;
  logic [1:0]          cap_group;
  logic [1:0]          cap_bank;
  logic [7:0]          cap_row;
  logic [127:0]        cap_wdata;
  logic [127:0]        cap_rdata;
  logic [2:0]          eng_ce;
  logic [2:0]          eng_we;
  logic [2:0][7:0]     eng_row;
  logic [2:0][127:0]   eng_wdata;
  logic [1:0]          eng_bank;
  logic [2:0][127:0]   eng_rdata;
  logic [2:0]          out_ce;
  logic [2:0][7:0]     out_row;
  logic [2:0][1:0]     out_lane;
  logic [1:0]          out_bank;
  logic [2:0][31:0]    out_rdata;

  // CONFIGURATION
  logic                cfg_req;
  logic                cfg_filt_en;
  logic                cfg_mode;
  logic [1:0]          cfg_format;
  logic [15:0]         cfg_cap_offset;
  logic [10:0]         cfg_start_bin;
  logic [7:0][31:0]    cfg_nco_freq;
  logic [3:0]          cfg_event_clear;
  logic                cfg_ack;
  logic                filt_en;
  logic                mode_cfg;
  logic                cfg_valid;
  logic [1:0]          sh_format;
  logic [15:0]         sh_cap_offset;
  logic [10:0]         sh_start_bin;
  logic [7:0][31:0]    sh_nco_freq;
  logic                core_busy;
  logic                core_filt_run;
  logic [3:0]          core_events;

  // MEMORY ACCESS
  logic                mem_req;
  logic                mem_write;
  logic [3:0]          mem_macro;
  logic [7:0]          mem_row;
  logic [127:0]        mem_wdata;
  logic                mem_ack;
  logic                mem_err;
  logic [127:0]        mem_rdata;
  logic                bank_dbg_req;
  logic                hist_dbg_req;
  logic                twiddle_dbg_req;
  logic [3:0]          dbg_sel;
  logic [7:0]          dbg_row;
  logic                dbg_we;
  logic [127:0]        dbg_wdata;
  logic                bank_dbg_ack;
  logic [127:0]        bank_dbg_rdata;
  logic                hist_dbg_ack;
  logic [63:0]         hist_dbg_rdata;
  logic                twiddle_dbg_ack;
  logic [63:0]         twiddle_dbg_rdata;

  // RESET SYNCHRONIZERS
  reset_sync u_reset_core (
    .clk       (clk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  // A reset that decides handshake state, in its own domain or across, is
  // asserted on a clock edge as well, so that every register of one decision
  // sees it at the same edge.
  reset_sync_clocked u_reset_apb (
    .clk       (pclk),
    .arst_n    (presetn),
    .scan_mode (scan_mode),
    .rst       (prst_next)
  );

  reset_sync_clocked u_reset_core_pclk (
    .clk       (pclk),
    .arst_n    (rst_n),
    .scan_mode (scan_mode),
    .rst       (core_rst_pclk)
  );

  reset_sync_clocked u_reset_apb_clk (
    .clk       (clk),
    .arst_n    (presetn),
    .scan_mode (scan_mode),
    .rst       (apb_rst_clk)
  );

  // SAMPLE PATH
  smp_in u_smp_in (
    .clk               (clk),
    .rst               (rst),
    .s_axis_smp_tdata  (s_axis_smp_tdata),
    .s_axis_smp_tvalid (s_axis_smp_tvalid),
    .s_axis_smp_tuser  (s_axis_smp_tuser),
    .filt_run          (filt_run),
    .mode_run          (mode_run),
    .occ_arm           (occ_arm),
    .smp_valid         (smp_valid),
    .smp_stream        (smp_stream),
    .smp_data          (smp_data),
    .smp_first         (smp_first),
    .occ_start         (occ_start),
    .id_err            (id_err)
  );

  nco_mixer u_nco_mixer (
    .clk        (clk),
    .rst        (rst),
    .smp_valid  (smp_valid),
    .smp_stream (smp_stream),
    .smp_data   (smp_data),
    .smp_first  (smp_first),
    .nco_freq   (nco_freq),
    .mix_valid  (mix_valid),
    .mix_stream (mix_stream),
    .mix_data   (mix_data),
    .mix_first  (mix_first)
  );

  decim_engine u_decim_engine (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .filt_en    (filt_en),
    .mode_cfg   (mode_cfg),
    .mix_valid  (mix_valid),
    .mix_stream (mix_stream),
    .mix_data   (mix_data),
    .mix_first  (mix_first),
    .dec_valid  (dec_valid),
    .dec_stream (dec_stream),
    .dec_data   (dec_data),
    .dec_first  (dec_first),
    .filt_run   (filt_run),
    .filt_idle  (filt_idle),
    .mode_run   (mode_run),
    .filt_ovf   (filt_ovf),
    .dbg_req    (hist_dbg_req),
    .dbg_sel    (dbg_sel[0]),
    .dbg_row    (dbg_row),
    .dbg_we     (dbg_we),
    .dbg_wdata  (dbg_wdata[63:0]),
    .dbg_ack    (hist_dbg_ack),
    .dbg_rdata  (hist_dbg_rdata)
  );

  capture u_capture (
    .clk        (clk),
    .rst        (rst),
    .cap_active (cap_active),
    .mode_run   (mode_run),
    .format     (format),
    .cap_offset (cap_offset),
    .dec_valid  (dec_valid),
    .dec_stream (dec_stream),
    .dec_data   (dec_data),
    .dec_first  (dec_first),
    .cap_done   (cap_done),
    .cap_class  (cap_class),
    .cap_ce     (cap_ce),
    .cap_we     (cap_we),
    .cap_group  (cap_group),
    .cap_bank   (cap_bank),
    .cap_row    (cap_row),
    .cap_wdata  (cap_wdata),
    .cap_rdata  (cap_rdata)
  );

  // BANKS, TRANSFORM AND OUTPUT
  bank_array u_bank_array (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .eng_ce    (eng_ce),
    .eng_we    (eng_we),
    .eng_row   (eng_row),
    .eng_wdata (eng_wdata),
    .eng_bank  (eng_bank),
    .eng_rdata (eng_rdata),
    .out_ce    (out_ce),
    .out_row   (out_row),
    .out_lane  (out_lane),
    .out_bank  (out_bank),
    .out_rdata (out_rdata),
    .cap_ce    (cap_ce),
    .cap_we    (cap_we),
    .cap_group (cap_group),
    .cap_bank  (cap_bank),
    .cap_row   (cap_row),
    .cap_wdata (cap_wdata),
    .cap_rdata (cap_rdata),
    .dbg_req   (bank_dbg_req),
    .dbg_sel   (dbg_sel),
    .dbg_row   (dbg_row),
    .dbg_we    (dbg_we),
    .dbg_wdata (dbg_wdata),
    .dbg_ack   (bank_dbg_ack),
    .dbg_rdata (bank_dbg_rdata)
  );

  xform_engine #(
    .NUM_BFLY (NUM_BFLY)
  ) u_xform_engine (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .start     (eng_start),
    .stream    (eng_stream),
    .sh0       (eng_sh0),
    .done      (eng_done),
    .exponent  (eng_exponent),
    .busy      (),
    .eng_ce    (eng_ce),
    .eng_we    (eng_we),
    .eng_row   (eng_row),
    .eng_wdata (eng_wdata),
    .eng_bank  (eng_bank),
    .eng_rdata (eng_rdata),
    .dbg_req   (twiddle_dbg_req),
    .dbg_row   (dbg_row[6:0]),
    .dbg_we    (dbg_we),
    .dbg_wdata (dbg_wdata[63:0]),
    .dbg_ack   (twiddle_dbg_ack),
    .dbg_rdata (twiddle_dbg_rdata)
  );

  bin_out u_bin_out (
    .clk               (clk),
    .rst               (rst),
    .start             (out_start),
    .stream            (out_stream),
    .exponent          (out_exponent),
    .start_bin         (start_bin),
    .done              (out_done),
    .busy              (),
    .out_ce            (out_ce),
    .out_row           (out_row),
    .out_lane          (out_lane),
    .out_bank          (out_bank),
    .out_rdata         (out_rdata),
    .m_axis_bin_tdata  (m_axis_bin_tdata),
    .m_axis_bin_tkeep  (m_axis_bin_tkeep),
    .m_axis_bin_tuser  (m_axis_bin_tuser),
    .m_axis_bin_tlast  (m_axis_bin_tlast),
    .m_axis_bin_tvalid (m_axis_bin_tvalid),
    .m_axis_bin_tready (m_axis_bin_tready)
  );

  occ_ctrl u_occ_ctrl (
    .clk           (clk),
    .rst           (rst),
    .occ_strobe    (occ_strobe),
    .filt_run      (filt_run),
    .cfg_valid     (cfg_valid),
    .mode_run      (mode_run),
    .sh_format     (sh_format),
    .sh_cap_offset (sh_cap_offset),
    .sh_start_bin  (sh_start_bin),
    .sh_nco_freq   (sh_nco_freq),
    .occ_start     (occ_start),
    .cap_done      (cap_done),
    .cap_class     (cap_class),
    .eng_done      (eng_done),
    .eng_exponent  (eng_exponent),
    .out_done      (out_done),
    .occ_arm       (occ_arm),
    .strobe_ign    (strobe_ign),
    .core_idle     (core_idle),
    .occ_done      (occ_done),
    .cap_active    (cap_active),
    .format        (format),
    .cap_offset    (cap_offset),
    .start_bin     (start_bin),
    .nco_freq      (nco_freq),
    .eng_start     (eng_start),
    .eng_stream    (eng_stream),
    .eng_sh0       (eng_sh0),
    .out_start     (out_start),
    .out_stream    (out_stream),
    .out_exponent  (out_exponent)
  );

  // REGISTERS AND CROSSING
  apb_regs #(
    .NUM_BFLY (NUM_BFLY)
  ) u_apb_regs (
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
    .occ_done          (occ_done),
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

  // TRANSIT BUS
  txp_pipe u_txp_pipe (
    .clk           (clk),
    .scan_en       (scan_en),
    .txp_in_data   (txp_in_data),
    .txp_in_valid  (txp_in_valid),
    .txp_out_data  (txp_out_data),
    .txp_out_valid (txp_out_valid)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
