// Unit bench for capture against generated bank contents.

module capture_tb;

  localparam int POINTS = 1536;
  localparam int EXTRA = 5;
  localparam int HEADER = 8;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             cap_active = 1'b0;
  logic             mode_run = 1'b0;
  logic [1:0]       format = '0;
  logic [15:0]      cap_offset = '0;
  logic             dec_valid = 1'b0;
  logic [2:0]       dec_stream = '0;
  logic [31:0]      dec_data = '0;
  logic             dec_first = 1'b0;
  logic             cap_done;
  logic [7:0][1:0]  cap_class;
  logic             cap_ce;
  logic             cap_we;
  logic [1:0]       cap_group;
  logic [1:0]       cap_bank;
  logic [7:0]       cap_row;
  logic [127:0]     cap_wdata;
  logic [127:0]     cap_rdata;

  capture dut (.*);

  always #0.5 clk = !clk;

  // CASE
  logic [127:0] case_words [HEADER + 3 * 4 * 256];
  string        case_path;
  int unsigned  seed;
  int           streams;
  int           repeats;
  int           errors = 0;

  function automatic int unsigned mix(int unsigned key, int unsigned a, int unsigned b);
    int unsigned x;
    x = key ^ (a * 32'h9E3779B1) ^ (b * 32'h85EBCA77);
    if (x == 0) x = 1;
    repeat (3) begin
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
    end
    return x;
  endfunction

  function automatic logic [31:0] sample(int stream, int index);
    int              u;
    int unsigned     word;
    logic [15:0]     i;
    logic [15:0]     q;
    u = index - int'(cap_offset);
    if (stream == 3 && repeats > 1 && u >= 0 && u < POINTS * repeats) begin
      word = mix(seed, 1 + stream, u % POINTS);
      i = word[15:0];
      q = word[31:16];
      if (u / POINTS >= repeats / 2) begin
        i = -i;
        q = -q;
      end
    end else begin
      word = mix(seed, 1 + stream, index);
      i = $signed(word[15:0]) >>> (stream % 4);
      q = $signed(word[31:16]) >>> (stream % 4);
    end
    return {q, i};
  endfunction

  function automatic logic [127:0] initial_word(int group, int bank, int row);
    logic [127:0] word;
    for (int lane = 0; lane < 4; lane++) word[32 * lane +: 32] = mix(seed, 32'h1000 + (4 * group + bank) * 256 + row, lane);
    return word;
  endfunction

  // BANKS
  bank_array u_banks (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .eng_ce    ('0),
    .eng_we    ('0),
    .eng_row   ('0),
    .eng_wdata ('0),
    .eng_bank  ('0),
    .eng_rdata (),
    .out_ce    ('0),
    .out_row   ('0),
    .out_lane  ('0),
    .out_bank  ('0),
    .out_rdata (),
    .cap_ce    (cap_ce),
    .cap_we    (cap_we),
    .cap_group (cap_group),
    .cap_bank  (cap_bank),
    .cap_row   (cap_row),
    .cap_wdata (cap_wdata),
    .cap_rdata (cap_rdata),
    .dbg_req   (1'b0),
    .dbg_sel   ('0),
    .dbg_row   ('0),
    .dbg_we    (1'b0),
    .dbg_wdata ('0),
    .dbg_ack   (),
    .dbg_rdata ()
  );

  function automatic logic [127:0] bank_word(int group, int bank, int row);
    case (4 * group + bank)
      0: return u_banks.bank_g0_b0.u_ram.memory[row];
      1: return u_banks.bank_g0_b1.u_ram.memory[row];
      2: return u_banks.bank_g0_b2.u_ram.memory[row];
      3: return u_banks.bank_g0_b3.u_ram.memory[row];
      4: return u_banks.bank_g1_b0.u_ram.memory[row];
      5: return u_banks.bank_g1_b1.u_ram.memory[row];
      6: return u_banks.bank_g1_b2.u_ram.memory[row];
      7: return u_banks.bank_g1_b3.u_ram.memory[row];
      8: return u_banks.bank_g2_b0.u_ram.memory[row];
      9: return u_banks.bank_g2_b1.u_ram.memory[row];
      10: return u_banks.bank_g2_b2.u_ram.memory[row];
      default: return u_banks.bank_g2_b3.u_ram.memory[row];
    endcase
  endfunction

  task automatic load_word(int group, int bank, int row, logic [127:0] value);
    case (4 * group + bank)
      0: u_banks.bank_g0_b0.u_ram.memory[row] = value;
      1: u_banks.bank_g0_b1.u_ram.memory[row] = value;
      2: u_banks.bank_g0_b2.u_ram.memory[row] = value;
      3: u_banks.bank_g0_b3.u_ram.memory[row] = value;
      4: u_banks.bank_g1_b0.u_ram.memory[row] = value;
      5: u_banks.bank_g1_b1.u_ram.memory[row] = value;
      6: u_banks.bank_g1_b2.u_ram.memory[row] = value;
      7: u_banks.bank_g1_b3.u_ram.memory[row] = value;
      8: u_banks.bank_g2_b0.u_ram.memory[row] = value;
      9: u_banks.bank_g2_b1.u_ram.memory[row] = value;
      10: u_banks.bank_g2_b2.u_ram.memory[row] = value;
      default: u_banks.bank_g2_b3.u_ram.memory[row] = value;
    endcase
  endtask

  always @(posedge clk) begin
    if (cap_ce && cap_group == 2'd3) begin
      $display("ERROR: capture addressed group 3");
      errors++;
    end
  end

  // STIMULUS
  int  next_index [8];
  int  junk [8];
  int  window_end;
  int  total;
  int  complete;
  logic done_seen;
  int  cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (cap_done && cap_active && complete < streams) begin
      $display("ERROR: cap_done at cycle %0d with %0d of %0d streams complete", cycle, complete, streams);
      errors++;
    end
  end

  task automatic send_junk(int count);
    repeat (count) begin
      @(negedge clk);
      dec_valid = 1'(($urandom % 2));
      dec_stream = 3'($urandom % streams);
      dec_first = 1'($urandom % 2);
      dec_data = $urandom;
    end
    @(negedge clk);
    dec_valid = 1'b0;
  endtask

  // Pass 0 sends the streams in turn with bursts of up to eight. Pass 1 picks
  // streams at random in bursts of up to four, which makes read-after-write
  // conflicts on one word frequent.
  task automatic run_occasion(int pass);
    int stream;
    int burst;
    int finished_streams;
    send_junk(12);
    cap_active = 1'b1;
    for (int s = 0; s < 8; s++) begin
      next_index[s] = 0;
      junk[s] = $urandom % 4;
    end
    complete = 0;
    finished_streams = 0;
    stream = streams - 1;
    while (finished_streams < streams) begin
      burst = pass == 0 ? 1 + $urandom % 8 : 1 + $urandom % 4;
      for (int b = 0; b < burst && finished_streams < streams; b++) begin
        if (pass == 0) begin
          do stream = (stream + 1) % streams; while (next_index[stream] == total);
        end else begin
          do stream = $urandom % streams; while (next_index[stream] == total);
        end
        @(negedge clk);
        dec_valid = 1'b1;
        dec_stream = 3'(stream);
        if (junk[stream] > 0) begin
          dec_first = 1'b0;
          dec_data = $urandom;
          junk[stream]--;
        end else begin
          dec_first = next_index[stream] == 0 || next_index[stream] >= window_end;
          dec_data = sample(stream, next_index[stream]);
          next_index[stream]++;
          if (next_index[stream] == window_end) complete++;
          if (next_index[stream] == total) finished_streams++;
        end
      end
      @(negedge clk);
      dec_valid = 1'b0;
      repeat (11 + $urandom % 32) @(negedge clk);
    end

    done_seen = 0;
    for (int wait_cycles = 0; wait_cycles < 100 && !done_seen; wait_cycles++) begin
      @(negedge clk);
      done_seen = cap_done;
    end
    if (!done_seen) begin
      $display("ERROR: cap_done missing");
      errors++;
    end
    cap_active = 1'b0;
    send_junk(20);
    repeat (8) @(negedge clk);
    if (cap_done) begin
      $display("ERROR: cap_done stays high after the capture");
      errors++;
    end
  endtask

  // CHECK
  task automatic check_banks(int pass);
    int           line;
    int           mismatches;
    logic [127:0] expected;
    line = HEADER;
    mismatches = 0;
    for (int g = 0; g < 3; g++) begin
      for (int b = 0; b < 4; b++) begin
        for (int row = 0; row < 256; row++) begin
          if (b + 4 * (row / 128) < streams) begin
            expected = case_words[line];
            line++;
          end else begin
            expected = initial_word(g, b, row);
          end
          if (bank_word(g, b, row) !== expected) begin
            if (mismatches < 10) $display("ERROR: pass %0d bank_g%0d_b%0d row %0d: %h, expected %h", pass, g, b, row, bank_word(g, b, row), expected);
            mismatches++;
          end
        end
      end
    end
    for (int s = 0; s < streams; s++) begin
      if (cap_class[s] !== case_words[4][2 * s +: 2]) begin
        $display("ERROR: pass %0d stream %0d class %0d, expected %0d", pass, s, cap_class[s], case_words[4][2 * s +: 2]);
        mismatches++;
      end
    end
    $display("pass %0d: %0d words checked, %0d mismatches", pass, line - HEADER, mismatches);
    errors += mismatches;
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_path)) case_path = "tests/cases/capture_m0_f1.hex";
    for (int i = 0; i < $size(case_words); i++) case_words[i] = 'x;
    $readmemh(case_path, case_words);
    if ($isunknown(case_words[4])) $fatal(1, "cannot read case %s", case_path);
    mode_run = case_words[0][0];
    format = case_words[1][1:0];
    cap_offset = case_words[2][15:0];
    seed = case_words[3][31:0];
    streams = mode_run ? 4 : 8;
    repeats = 1 << format;
    window_end = int'(cap_offset) + POINTS * repeats;
    total = window_end + EXTRA;
    $display("case %s: mode %0d format %0d offset %0d seed %0d", case_path, mode_run, format, cap_offset, seed);

    for (int g = 0; g < 3; g++) begin
      for (int b = 0; b < 4; b++) begin
        for (int row = 0; row < 256; row++) load_word(g, b, row, initial_word(g, b, row));
      end
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;

    for (int pass = 0; pass < 2; pass++) begin
      run_occasion(pass);
      check_banks(pass);
    end

    if (errors != 0) $fatal(1, "capture_tb FAILED with %0d errors", errors);
    $display("capture_tb PASSED at cycle %0d", cycle);
    $finish;
  end

endmodule
