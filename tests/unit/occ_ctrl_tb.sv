// Unit bench for occ_ctrl with stub capture, engine and output units.

module occ_ctrl_tb;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             occ_strobe = 1'b0;
  logic             filt_run = 1'b0;
  logic             cfg_valid = 1'b0;
  logic             mode_run = 1'b0;
  logic [1:0]       sh_format = '0;
  logic [15:0]      sh_cap_offset = '0;
  logic [10:0]      sh_start_bin = '0;
  logic [7:0][31:0] sh_nco_freq = '0;
  logic             occ_start = 1'b0;
  logic             cap_done = 1'b0;
  logic [7:0][1:0]  cap_class = '0;
  logic             eng_done = 1'b0;
  logic [4:0]       eng_exponent = '0;
  logic             out_done = 1'b0;
  logic             occ_arm;
  logic             strobe_ign;
  logic             core_idle;
  logic             cap_active;
  logic [1:0]       format;
  logic [15:0]      cap_offset;
  logic [10:0]      start_bin;
  logic [7:0][31:0] nco_freq;
  logic             eng_start;
  logic [2:0]       eng_stream;
  logic [1:0]       eng_sh0;
  logic             out_start;
  logic [2:0]       out_stream;
  logic [4:0]       out_exponent;

  occ_ctrl dut (.*);

  always #0.5 clk = !clk;

  int errors = 0;
  int cycle = 0;
  int arms = 0;
  int ignored = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string text);
    if (errors < 20) $display("ERROR: cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // STUB UNITS
  int engine_delay = 40;
  int output_delay = 30;
  int long_stall_stream = -1;
  int long_stall = 0;
  int engine_timer = 0;
  int output_timer = 0;
  int capture_timer = 0;
  int start_timer = 0;
  logic [4:0] exponents [8];

  always @(posedge clk) begin
    eng_done <= 1'b0;
    out_done <= 1'b0;
    occ_start <= 1'b0;
    if (rst) begin
      engine_timer <= 0;
      output_timer <= 0;
      capture_timer <= 0;
      start_timer <= 0;
      cap_done <= 1'b0;
    end else begin
      if (occ_arm) start_timer <= 1 + $urandom % 20;
      else if (start_timer > 0) begin
        start_timer <= start_timer - 1;
        if (start_timer == 1) begin
          occ_start <= 1'b1;
          capture_timer <= 50 + $urandom % 200;
        end
      end
      if (capture_timer > 0) begin
        capture_timer <= capture_timer - 1;
        if (capture_timer == 1) cap_done <= 1'b1;
      end
      if (!cap_active) cap_done <= 1'b0;

      if (eng_start) engine_timer <= engine_delay + $urandom % 20;
      else if (engine_timer > 0) begin
        engine_timer <= engine_timer - 1;
        if (engine_timer == 1) begin
          eng_done <= 1'b1;
          eng_exponent <= 5'($urandom);
        end
      end
      if (out_start) output_timer <= 32'(out_stream) == long_stall_stream ? long_stall : output_delay + $urandom % 20;
      else if (output_timer > 0) begin
        output_timer <= output_timer - 1;
        if (output_timer == 1) out_done <= 1'b1;
      end
    end
  end

  // REFERENCE
  typedef enum int {IDLE, ARMED, CAPTURE, DRAIN} phase_t;

  phase_t           phase = IDLE;
  logic             strobe_q = 1'b0;
  int               total;
  int               engine_finished;
  int               output_finished;
  logic             engine_busy;
  logic             output_busy;
  int               engine_wait;
  int               output_wait;
  logic [1:0]       set_format;
  logic [15:0]      set_offset;
  logic [10:0]      set_start_bin;
  logic [7:0][31:0] set_nco;
  logic             accept;

  always @(posedge clk) begin
    strobe_q <= occ_strobe;
    if (rst) begin
      strobe_q <= 1'b0;
      phase <= IDLE;
    end else begin
      accept = phase == IDLE && filt_run && cfg_valid;
      if (occ_arm !== (strobe_q && accept)) fail($sformatf("occ_arm %b, expected %b", occ_arm, strobe_q && accept));
      if (strobe_ign !== (strobe_q && !accept)) fail($sformatf("strobe_ign %b, expected %b", strobe_ign, strobe_q && !accept));
      if (core_idle !== (phase == IDLE)) fail("core_idle wrong");
      if (cap_active !== (phase == ARMED || phase == CAPTURE)) fail("cap_active wrong");
      if (strobe_ign) ignored <= ignored + 1;

      if (phase != IDLE) begin
        if (format !== set_format || cap_offset !== set_offset || start_bin !== set_start_bin || nco_freq !== set_nco) fail("working set changed during the occasion");
      end

      case (phase)
        IDLE: begin
          if (strobe_q && accept) begin
            phase <= ARMED;
            arms <= arms + 1;
            set_format <= sh_format;
            set_offset <= sh_cap_offset;
            set_start_bin <= sh_start_bin;
            set_nco <= sh_nco_freq;
            total <= mode_run ? 4 : 8;
            engine_finished <= 0;
            output_finished <= 0;
            engine_busy <= 1'b0;
            output_busy <= 1'b0;
            engine_wait <= 0;
            output_wait <= 0;
          end
        end
        ARMED: if (occ_start) phase <= CAPTURE;
        CAPTURE: if (cap_done) phase <= DRAIN;
        default: begin
          // Engine: stream s after the engine's s - 1 and the output's s - 2
          if (eng_start) begin
            if (engine_busy) fail("engine started while busy");
            if (32'(eng_stream) != engine_finished) fail($sformatf("engine started stream %0d, expected %0d", eng_stream, engine_finished));
            if (engine_finished >= total) fail("engine started beyond the last stream");
            if (engine_finished >= 2 && output_finished < engine_finished - 1) fail($sformatf("engine started stream %0d before the output finished stream %0d", engine_finished, engine_finished - 2));
            if (eng_sh0 !== cap_class[eng_stream]) fail("eng_sh0 is not the stream's class");
            engine_busy <= 1'b1;
          end
          if (eng_done) begin
            engine_busy <= 1'b0;
            engine_finished <= engine_finished + 1;
            exponents[engine_finished] <= eng_exponent;
          end
          if (!engine_busy && !eng_start && engine_finished < total && output_finished + 1 >= engine_finished) engine_wait <= engine_wait + 1;
          else engine_wait <= 0;
          if (engine_wait > 3) fail($sformatf("engine not started on stream %0d", engine_finished));

          // Output: stream s after the engine's s and the output's s - 1
          if (out_start) begin
            if (output_busy) fail("output started while busy");
            if (32'(out_stream) != output_finished) fail($sformatf("output started stream %0d, expected %0d", out_stream, output_finished));
            if (output_finished >= engine_finished) fail("output started before the transform");
            if (out_exponent !== exponents[out_stream]) fail($sformatf("stream %0d exponent %0d, expected %0d", out_stream, out_exponent, exponents[out_stream]));
            output_busy <= 1'b1;
          end
          if (out_done) begin
            output_busy <= 1'b0;
            output_finished <= output_finished + 1;
            if (output_finished + 1 == total) phase <= IDLE;
          end
          if (!output_busy && !out_start && output_finished < engine_finished) output_wait <= output_wait + 1;
          else output_wait <= 0;
          if (output_wait > 3) fail($sformatf("output not started on stream %0d", output_finished));
        end
      endcase
      if (phase != DRAIN && (eng_start || out_start)) fail("start outside the drain");
    end
  end

  // STIMULUS
  // Returns once the strobe has been taken or ignored
  task automatic strobe();
    @(negedge clk);
    occ_strobe = 1'b1;
    @(negedge clk);
    occ_strobe = 1'b0;
    @(negedge clk);
  endtask

  task automatic new_settings();
    sh_format = 2'($urandom % 3);
    sh_cap_offset = 16'($urandom);
    sh_start_bin = 11'($urandom % 1536);
    for (int s = 0; s < 8; s++) sh_nco_freq[s] = $urandom;
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!core_idle && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!core_idle) fail("core not idle in time");
  endtask

  task automatic wait_drain();
    while (!(phase == DRAIN)) @(negedge clk);
  endtask

  initial begin
    int arms_before;

    repeat (3) @(negedge clk);
    if (nco_freq !== '0) fail("NCO words not reset");
    rst = 1'b0;
    new_settings();

    // Strobes that must be ignored
    strobe();
    filt_run = 1'b1;
    strobe();
    filt_run = 1'b0;
    cfg_valid = 1'b1;
    strobe();
    repeat (3) @(negedge clk);
    if (arms != 0 || ignored != 3) fail($sformatf("%0d arms and %0d ignored strobes, expected 0 and 3", arms, ignored));
    filt_run = 1'b1;

    // Normal occasion, rate mode 0
    for (int s = 0; s < 8; s++) cap_class[s] = 2'($urandom % 3);
    strobe();
    new_settings();
    wait_idle(5000);
    $display("occasion 1 done at cycle %0d", cycle);

    // Strobes while busy, with new settings behind them
    for (int s = 0; s < 8; s++) cap_class[s] = 2'($urandom % 3);
    strobe();
    repeat (5) @(negedge clk);
    new_settings();
    strobe();
    wait_drain();
    new_settings();
    strobe();
    repeat (200) @(negedge clk);
    strobe();
    wait_idle(5000);
    $display("occasion 2 done at cycle %0d, %0d ignored strobes", cycle, ignored);

    // Long output stall on stream 1 holds the engine after stream 2
    long_stall_stream = 1;
    long_stall = 20000;
    strobe();
    new_settings();
    repeat (10000) @(negedge clk);
    if (engine_finished != 3 || engine_busy || output_finished != 1) fail($sformatf("during the stall: engine %0d, output %0d streams", engine_finished, output_finished));
    wait_idle(30000);
    long_stall_stream = -1;
    $display("occasion 3 done at cycle %0d", cycle);

    // Rate mode 1 with a slow output unit
    mode_run = 1'b1;
    output_delay = 400;
    strobe();
    @(negedge clk);
    mode_run = 1'b0;
    wait_idle(10000);
    output_delay = 30;
    $display("occasion 4 done at cycle %0d", cycle);

    // Strobe and the last beat meet
    strobe();
    wait_drain();
    while (!(out_done && output_finished + 1 == total)) @(negedge clk);
    occ_strobe = 1'b1;
    @(negedge clk);
    occ_strobe = 1'b0;
    @(negedge clk);
    wait_idle(5000);

    // Core reset during the drain
    strobe();
    wait_drain();
    repeat (100) @(negedge clk);
    rst = 1'b1;
    repeat (2) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (!core_idle || cap_active || nco_freq !== '0) fail("core not idle with a cleared working set after reset");
    arms_before = arms;
    strobe();
    wait_idle(5000);
    if (arms != arms_before + 1) fail("no occasion after the reset");

    $display("%0d occasions, %0d ignored strobes", arms, ignored);
    if (errors != 0) $fatal(1, "occ_ctrl_tb FAILED with %0d errors", errors);
    $display("occ_ctrl_tb PASSED at cycle %0d", cycle);
    $finish;
  end

endmodule
