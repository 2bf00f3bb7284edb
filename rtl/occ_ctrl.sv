// Occasion sequencer that owns the working set and hands the banks from unit to unit.
module occ_ctrl (
  input  logic             clk,
  input  logic             rst,
  input  logic             occ_strobe,
  input  logic             filt_run,
  input  logic             cfg_valid,
  input  logic             mode_run,
  input  logic [1:0]       sh_format,
  input  logic [15:0]      sh_cap_offset,
  input  logic [10:0]      sh_start_bin,
  input  logic [7:0][31:0] sh_nco_freq,
  input  logic             occ_start,
  input  logic             cap_done,
  input  logic [7:0][1:0]  cap_class,
  input  logic             eng_done,
  input  logic [4:0]       eng_exponent,
  input  logic             out_done,
  output logic             occ_arm,
  output logic             strobe_ign,
  output logic             core_idle,
  output logic             occ_done,
  output logic             cap_active,
  output logic [1:0]       format,
  output logic [15:0]      cap_offset,
  output logic [10:0]      start_bin,
  output logic [7:0][31:0] nco_freq,
  output logic             eng_start,
  output logic [2:0]       eng_stream,
  output logic [1:0]       eng_sh0,
  output logic             out_start,
  output logic [2:0]       out_stream,
  output logic [4:0]       out_exponent
);

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    CAPTURE,
    DRAIN
  } state_t;

  state_t     state;
  logic       strobe_q;
  logic       accept;
  logic       four_streams;     // rate mode at the strobe
  logic [3:0] stream_total;
  logic [3:0] eng_count;        // streams the engine has finished
  logic [3:0] out_count;        // streams the output unit has finished
  logic       eng_busy;
  logic       out_busy;
  logic       eng_go;
  logic       out_go;
  logic       last_out;

  // STROBE
  always_ff @(posedge clk) begin
    if (rst) strobe_q <= 1'b0;
    else strobe_q <= occ_strobe;
  end

  assign accept = state == IDLE && filt_run && cfg_valid;
  assign occ_arm = strobe_q && accept;
  assign strobe_ign = strobe_q && !accept;

  // WORKING SET
  always_ff @(posedge clk) begin
    if (occ_arm) begin
      format <= sh_format;
      cap_offset <= sh_cap_offset;
      start_bin <= sh_start_bin;
      four_streams <= mode_run;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) nco_freq <= '0;
    else if (occ_arm) nco_freq <= sh_nco_freq;
  end

  // OCCASION STATE
  // Stopping the filters abandons an occasion that is still armed or
  // capturing, because no more decimated samples would arrive.
  assign stream_total = four_streams ? 4'd4 : 4'd8;
  assign last_out = out_count == stream_total - 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:    if (occ_arm) state <= ARMED;
        ARMED:   if (!filt_run) state <= IDLE;
                 else if (occ_start) state <= CAPTURE;
        CAPTURE: if (!filt_run) state <= IDLE;
                 else if (cap_done) state <= DRAIN;
        default: if (out_done && last_out) state <= IDLE;
      endcase
    end
  end

  assign core_idle = state == IDLE;

  // Only an occasion whose last bin has left ends here
  assign occ_done = state == DRAIN && out_done && last_out;
  assign cap_active = state == ARMED || state == CAPTURE;

  // STREAM ORDER
  // The engine runs at most one stream ahead of the stream being sent, so it
  // never touches the bank that the output unit reads.
  assign eng_go = state == DRAIN && !eng_busy && eng_count != stream_total && eng_count <= out_count + 4'd1;
  assign out_go = state == DRAIN && !out_busy && out_count != stream_total && eng_count > out_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_start <= 1'b0;
      out_start <= 1'b0;
    end else begin
      eng_start <= eng_go;
      out_start <= out_go;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) eng_busy <= 1'b0;
    else if (eng_go || eng_done) eng_busy <= eng_go;
  end

  always_ff @(posedge clk) begin
    if (rst) out_busy <= 1'b0;
    else if (out_go || out_done) out_busy <= out_go;
  end

  always_ff @(posedge clk) begin
    if (rst) eng_count <= '0;
    else if (occ_arm) eng_count <= '0;
    else if (eng_done) eng_count <= eng_count + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) out_count <= '0;
    else if (occ_arm) out_count <= '0;
    else if (out_done) out_count <= out_count + 4'd1;
  end

  assign eng_stream = eng_count[2:0];
  assign eng_sh0 = cap_class[eng_count[2:0]];
  assign out_stream = out_count[2:0];

  // Only the latest exponent is kept. The engine cannot finish stream s + 1
  // before the output unit has taken stream s.
  always_ff @(posedge clk) begin
    if (eng_done) out_exponent <= eng_exponent;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && out_start) begin
      assert (eng_count == out_count + 4'd1)
      else $error("occ_ctrl: exponent of stream %0d overwritten", out_count);
    end
    if (!rst && eng_done) begin
      assert (eng_busy)
      else $error("occ_ctrl: engine done without a start");
    end
    if (!rst && out_done) begin
      assert (out_busy)
      else $error("occ_ctrl: output done without a start");
    end
  end

endmodule
