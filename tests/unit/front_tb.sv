// Testbench of the sample input, NCO mixer and decimation engine against the reference model.
module front_tb;

  localparam int RECORDS = 1 << 15;
  localparam int CLEAR_CYCLES = 257;
  localparam int ACK_CYCLES = 3;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.5 clk = !clk;

  // DEVICE
  logic            s_axis_smp_tvalid = 1'b0;
  logic [31:0]     s_axis_smp_tdata = '0;
  logic [2:0]      s_axis_smp_tuser = '0;
  logic            occ_arm = 1'b0;
  logic            filt_en = 1'b0;
  logic            mode_cfg = 1'b0;
  logic [7:0][31:0] nco_freq = '0;
  logic            dbg_req = 1'b0;
  logic            dbg_sel = 1'b0;
  logic [7:0]      dbg_row = '0;
  logic            dbg_we = 1'b0;
  logic [63:0]     dbg_wdata = '0;

  logic            smp_valid;
  logic [2:0]      smp_stream;
  logic [31:0]     smp_data;
  logic            smp_first;
  logic            occ_start;
  logic            id_err;
  logic            mix_valid;
  logic [2:0]      mix_stream;
  logic [31:0]     mix_data;
  logic            mix_first;
  logic            dec_valid;
  logic [2:0]      dec_stream;
  logic [31:0]     dec_data;
  logic            dec_first;
  logic            filt_run;
  logic            filt_idle;
  logic            mode_run;
  logic            filt_ovf;
  logic            dbg_ack;
  logic [63:0]     dbg_rdata;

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

  nco_mixer u_mixer (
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

  decim_engine u_decim (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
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
    .dbg_req    (dbg_req),
    .dbg_sel    (dbg_sel),
    .dbg_row    (dbg_row),
    .dbg_we     (dbg_we),
    .dbg_wdata  (dbg_wdata),
    .dbg_ack    (dbg_ack),
    .dbg_rdata  (dbg_rdata)
  );

  // RESULTS
  int errors = 0;
  bit checking = 1'b1;
  logic [35:0] mix_expect [8][$];
  logic [35:0] dec_expect [8][$];
  int mix_seen = 0;
  int dec_seen = 0;
  int id_errors = 0;
  int starts = 0;
  int overflows = 0;
  int beats_taken = 0;
  longint busy_cycles [2] = '{0, 0};
  int input_max = 0;
  int forward_max = 0;
  int return_max = 0;
  int first_mix_cycle = -1;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (smp_valid)
        beats_taken++;
      if (id_err)
        id_errors++;
      if (occ_start)
        starts++;
      if (filt_ovf)
        overflows++;
      if (u_decim.u_engine0.busy || u_decim.u_engine0.take)
        busy_cycles[0]++;
      if (u_decim.u_engine1.busy || u_decim.u_engine1.take)
        busy_cycles[1]++;
      if (int'(u_decim.u_input_queue.level) > input_max)
        input_max = int'(u_decim.u_input_queue.level);
      if (int'(u_decim.u_forward_queue.level) > forward_max)
        forward_max = int'(u_decim.u_forward_queue.level);
      if (int'(u_decim.u_return_queue.level) > return_max)
        return_max = int'(u_decim.u_return_queue.level);
    end

    if (!rst && checking && mix_valid) begin
      mix_seen++;
      if (mix_expect[mix_stream].size() == 0)
        fail($sformatf("mixer output on stream %0d not expected", mix_stream));
      else begin
        logic [35:0] want;
        want = mix_expect[mix_stream].pop_front();
        if ({want[35], want[31:0]} != {mix_first, mix_data})
          fail($sformatf("mixer stream %0d: got first %0d data %08h, want first %0d data %08h",
                         mix_stream, mix_first, mix_data, want[35], want[31:0]));
      end
    end

    if (!rst && checking && dec_valid) begin
      dec_seen++;
      if (dec_expect[dec_stream].size() == 0)
        fail($sformatf("decimated output on stream %0d not expected", dec_stream));
      else begin
        logic [35:0] want;
        want = dec_expect[dec_stream].pop_front();
        if ({want[35], want[31:0]} != {dec_first, dec_data})
          fail($sformatf("decimated stream %0d: got first %0d data %08h, want first %0d data %08h",
                         dec_stream, dec_first, dec_data, want[35], want[31:0]));
      end
    end
  end

  // STEPS
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic reset_all();
    @(negedge clk);
    rst = 1'b1;
    filt_en = 1'b0;
    wait_cycles(4);
    rst = 1'b0;
    wait_cycles(1);
  endtask

  task automatic enable(input logic mode);
    int count;
    @(negedge clk);
    filt_en = 1'b0;
    while (!filt_idle)
      @(negedge clk);
    mode_cfg = mode;
    filt_en = 1'b1;
    count = 0;
    do begin
      @(negedge clk);
      count++;
      if (filt_idle)
        fail("FILT_IDLE high while clearing");
    end while (!filt_run && count < 1000);
    if (count != CLEAR_CYCLES)
      fail($sformatf("FILT_RUN rose %0d cycles after FILT_EN, want %0d", count, CLEAR_CYCLES));
    if (mode_run != mode)
      fail("MODE not taken at enable");
  endtask

  task automatic disable_filters();
    @(negedge clk);
    filt_en = 1'b0;
    wait_cycles(1);
    if (filt_run || !filt_idle)
      fail("filters did not stop in the cycle after FILT_EN fell");
  endtask

  task automatic access(input logic select, input logic [7:0] row, input logic write,
                        input logic [63:0] data, output logic [63:0] read);
    int count;
    @(negedge clk);
    dbg_req = 1'b1;
    dbg_sel = select;
    dbg_row = row;
    dbg_we = write;
    dbg_wdata = data;
    @(negedge clk);
    dbg_req = 1'b0;
    count = 1;
    while (!dbg_ack && count < 20) begin
      @(negedge clk);
      count++;
    end
    if (count != ACK_CYCLES)
      fail($sformatf("history access took %0d cycles, want %0d", count, ACK_CYCLES));
    read = dbg_rdata;
  endtask

  task automatic fill_histories(input int seed);
    logic [63:0] unused;
    for (int memory = 0; memory < 2; memory++)
      for (int row = 0; row < 256; row++)
        access(memory[0], row[7:0], 1'b1, {32'(seed + row), 32'(memory * 256 + row)} ^ 64'h5a5a_0f0f_3c3c_9696,
               unused);
  endtask

  task automatic check_histories(input bit zero, input int seed);
    logic [63:0] read;
    logic [63:0] want;
    for (int memory = 0; memory < 2; memory++)
      for (int row = 0; row < 256; row++) begin
        access(memory[0], row[7:0], 1'b0, '0, read);
        want = zero ? '0 : {32'(seed + row), 32'(memory * 256 + row)} ^ 64'h5a5a_0f0f_3c3c_9696;
        if (read !== want)
          fail($sformatf("hist%0d row %0d reads %016h, want %016h", memory, row, read, want));
      end
  endtask

  task automatic check_drained();
    for (int s = 0; s < 8; s++) begin
      if (mix_expect[s].size() != 0)
        fail($sformatf("stream %0d: %0d mixer outputs missing", s, mix_expect[s].size()));
      if (dec_expect[s].size() != 0)
        fail($sformatf("stream %0d: %0d decimated outputs missing", s, dec_expect[s].size()));
    end
    if (!u_decim.u_input_queue.empty || !u_decim.u_forward_queue.empty || !u_decim.u_return_queue.empty)
      fail("queues not empty after the drain");
    if (u_decim.u_engine0.busy || u_decim.u_engine1.busy)
      fail("engines still busy after the drain");
  endtask

  task automatic clear_statistics();
    beats_taken = 0;
    busy_cycles = '{0, 0};
    input_max = 0;
    forward_max = 0;
    return_max = 0;
  endtask

  task automatic report_statistics(input string name, input int window);
    $display("%s: %0d beats in %0d cycles (%.3f cycles a beat)", name, beats_taken, window,
             real'(window) / real'(beats_taken));
    $display("%s: engine 0 %.3f, engine 1 %.3f busy cycles a beat (%.1f%%, %.1f%%)", name,
             real'(busy_cycles[0]) / real'(beats_taken), real'(busy_cycles[1]) / real'(beats_taken),
             100.0 * real'(busy_cycles[0]) / real'(window), 100.0 * real'(busy_cycles[1]) / real'(window));
    $display("%s: largest queue levels: input %0d, forward %0d, return %0d", name, input_max,
             forward_max, return_max);
  endtask

  // DIRECTED TESTS
  task automatic directed();
    logic [63:0] unused;

    // History access while idle
    reset_all();
    if (!filt_idle || filt_run)
      fail("filters not idle after reset");
    fill_histories(11);
    check_histories(1'b0, 11);

    // Clear on enable
    enable(1'b0);
    disable_filters();
    check_histories(1'b1, 0);

    // Enable dropped during the clear, then a whole clear
    fill_histories(23);
    @(negedge clk);
    filt_en = 1'b1;
    wait_cycles(100);
    filt_en = 1'b0;
    wait_cycles(2);
    if (!filt_idle)
      fail("filters not idle after FILT_EN fell during the clear");
    access(1'b1, 8'd200, 1'b0, '0, unused);
    if (unused !== ({32'(23 + 200), 32'(456)} ^ 64'h5a5a_0f0f_3c3c_9696))
      fail($sformatf("row 200 of hist1 reads %016h after a clear stopped before it", unused));
    enable(1'b1);
    disable_filters();
    check_histories(1'b1, 0);

    // Overload with back-to-back beats in both modes
    for (int mode = 0; mode < 2; mode++) begin
      checking = 1'b0;
      enable(mode[0]);
      clear_statistics();
      overflows = 0;
      for (int index = 0; index < 3000; index++) begin
        @(negedge clk);
        s_axis_smp_tvalid = 1'b1;
        s_axis_smp_tuser = 3'(mode != 0 ? index % 4 : index % 8);
        s_axis_smp_tdata = $urandom;
      end
      @(negedge clk);
      s_axis_smp_tvalid = 1'b0;
      $display("overload mode %0d: %0d beats dropped, %0d taken", mode, overflows, beats_taken);
      report_statistics($sformatf("overload mode %0d", mode), 3000);
      wait_cycles(2000);
      if (overflows == 0)
        fail($sformatf("mode %0d: no FILT_OVF under back-to-back beats", mode));
      check_drained();
      checking = 1'b1;
    end

    // Bursts of 16 back-to-back beats at the average rate
    for (int mode = 0; mode < 2; mode++) begin
      real due;
      int time_now;
      checking = 1'b0;
      enable(mode[0]);
      clear_statistics();
      overflows = 0;
      due = 0.0;
      time_now = 0;
      for (int index = 0; index < 16000; index++) begin
        while (index % 16 == 0 && real'(time_now) < due) begin
          @(negedge clk);
          s_axis_smp_tvalid = 1'b0;
          time_now++;
        end
        @(negedge clk);
        s_axis_smp_tvalid = 1'b1;
        s_axis_smp_tuser = 3'(mode != 0 ? index % 4 : index % 8);
        s_axis_smp_tdata = $urandom;
        time_now++;
        due += 4.07;
      end
      @(negedge clk);
      s_axis_smp_tvalid = 1'b0;
      report_statistics($sformatf("bursts of 16 mode %0d", mode), time_now);
      wait_cycles(2000);
      if (overflows != 0)
        fail($sformatf("mode %0d: %0d input queue overflows with bursts of 16", mode, overflows));
      check_drained();
      checking = 1'b1;
    end
    disable_filters();
  endtask

  // CASES FROM THE MODEL
  logic [63:0] records [RECORDS];

  task automatic run_case(input string path);
    int mixes;
    int decs;
    int want_id_errors;
    int want_starts;
    int index;
    int window_start;
    logic [63:0] record;

    $readmemh(path, records);
    mixes = 0;
    decs = 0;
    for (index = 0; index < RECORDS; index++) begin
      record = records[index];
      if (record[63:60] == 4'h2) begin
        mix_expect[record[34:32]].push_back(record[35:0]);
        mixes++;
      end else if (record[63:60] == 4'h3) begin
        dec_expect[record[34:32]].push_back(record[35:0]);
        decs++;
      end else if (record[63:60] == 4'h7) begin
        want_id_errors = int'(record[31:16]);
        want_starts = int'(record[15:0]);
      end else if (record[63:60] == 4'hf)
        break;
    end
    if (index == RECORDS)
      fail("case has no end record");

    reset_all();
    id_errors = 0;
    starts = 0;
    overflows = 0;
    mix_seen = 0;
    dec_seen = 0;
    window_start = -1;

    for (index = 0; index < RECORDS; index++) begin
      record = records[index];
      case (record[63:60])
        4'h1: begin
          repeat (int'(record[59:48])) begin
            @(negedge clk);
            s_axis_smp_tvalid = 1'b0;
          end
          @(negedge clk);
          s_axis_smp_tvalid = 1'b1;
          s_axis_smp_tuser = record[42:40];
          s_axis_smp_tdata = record[31:0];
          // The arm pulse meets the beat in the input register
          if (record[47])
            fork
              begin
                @(negedge clk);
                occ_arm = 1'b1;
                @(negedge clk);
                occ_arm = 1'b0;
              end
            join_none
        end
        4'h4: nco_freq[record[34:32]] = record[31:0];
        4'h5: begin
          @(negedge clk);
          s_axis_smp_tvalid = 1'b0;
          if (window_start >= 0) begin
            wait_cycles(1000);
            report_statistics(path, cycle - window_start - 1000);
          end
          enable(record[0]);
          clear_statistics();
          window_start = cycle;
        end
        4'h6: mode_cfg = record[0];
        default: ;
      endcase
      if (record[63:60] == 4'hf)
        break;
    end

    @(negedge clk);
    s_axis_smp_tvalid = 1'b0;
    report_statistics(path, cycle - window_start);
    wait_cycles(1000);
    check_drained();
    if (id_errors != want_id_errors)
      fail($sformatf("%0d ID errors, want %0d", id_errors, want_id_errors));
    if (starts != want_starts)
      fail($sformatf("%0d occasion starts, want %0d", starts, want_starts));
    if (overflows != 0)
      fail($sformatf("%0d input queue overflows", overflows));
    $display("%s: %0d of %0d mixer and %0d of %0d decimated outputs compared", path, mix_seen, mixes,
             dec_seen, decs);
  endtask

  initial begin
    string path;
    if ($value$plusargs("case=%s", path))
      run_case(path);
    else
      directed();

    if (errors == 0)
      $display("front_tb PASSED");
    else
      $error("front_tb FAILED with %0d errors", errors);
    $finish;
  end

endmodule
