// Transform engine and bank array against the reference vectors in tests/cases.
module xform_tb;

  parameter int NUM_BFLY = 2;
  parameter int CYCLE_LIMIT = NUM_BFLY == 1 ? 9000 : NUM_BFLY == 2 ? 4600 : 3200;

  localparam int CASE_WORDS = 4 + 2 * 1536 + 256;
  localparam int INPUT_BASE = 4;
  localparam int RESULT_BASE = 4 + 1536;
  localparam int TWIDDLE_BASE = 4 + 2 * 1536;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // DESIGN
  logic              start;
  logic [2:0]        stream;
  logic [1:0]        sh0;
  logic              done;
  logic [4:0]        exponent;
  logic              busy;
  logic [2:0]        eng_ce;
  logic [2:0]        eng_we;
  logic [2:0][7:0]   eng_row;
  logic [2:0][127:0] eng_wdata;
  logic [1:0]        eng_bank;
  logic [2:0][127:0] eng_rdata;
  logic              twiddle_req;
  logic [6:0]        twiddle_row;
  logic              twiddle_we;
  logic [63:0]       twiddle_wdata;
  logic              twiddle_ack;
  logic [63:0]       twiddle_rdata;

  logic              cap_ce;
  logic              cap_we;
  logic [1:0]        cap_group;
  logic [1:0]        cap_bank;
  logic [7:0]        cap_row;
  logic [127:0]      cap_wdata;
  logic [127:0]      cap_rdata;
  logic              bank_dbg_req;
  logic [3:0]        bank_dbg_sel;
  logic [7:0]        bank_dbg_row;
  logic              bank_dbg_we;
  logic [127:0]      bank_dbg_wdata;
  logic              bank_dbg_ack;
  logic [127:0]      bank_dbg_rdata;
  logic [2:0][31:0]  out_rdata;

  xform_engine #(
    .NUM_BFLY (NUM_BFLY)
  ) dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .start     (start),
    .stream    (stream),
    .sh0       (sh0),
    .done      (done),
    .exponent  (exponent),
    .busy      (busy),
    .eng_ce    (eng_ce),
    .eng_we    (eng_we),
    .eng_row   (eng_row),
    .eng_wdata (eng_wdata),
    .eng_bank  (eng_bank),
    .eng_rdata (eng_rdata),
    .dbg_req   (twiddle_req),
    .dbg_row   (twiddle_row),
    .dbg_we    (twiddle_we),
    .dbg_wdata (twiddle_wdata),
    .dbg_ack   (twiddle_ack),
    .dbg_rdata (twiddle_rdata)
  );

  bank_array banks (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .eng_ce    (eng_ce),
    .eng_we    (eng_we),
    .eng_row   (eng_row),
    .eng_wdata (eng_wdata),
    .eng_bank  (eng_bank),
    .eng_rdata (eng_rdata),
    .out_ce    (3'b000),
    .out_row   ('0),
    .out_lane  ('0),
    .out_bank  (2'd0),
    .out_rdata (out_rdata),
    .cap_ce    (cap_ce),
    .cap_we    (cap_we),
    .cap_group (cap_group),
    .cap_bank  (cap_bank),
    .cap_row   (cap_row),
    .cap_wdata (cap_wdata),
    .cap_rdata (cap_rdata),
    .dbg_req   (bank_dbg_req),
    .dbg_sel   (bank_dbg_sel),
    .dbg_row   (bank_dbg_row),
    .dbg_we    (bank_dbg_we),
    .dbg_wdata (bank_dbg_wdata),
    .dbg_ack   (bank_dbg_ack),
    .dbg_rdata (bank_dbg_rdata)
  );

  // CASE DATA
  logic [31:0] case_words [2][CASE_WORDS];
  logic [31:0] file_words [CASE_WORDS];
  string       cases_dir;
  int          passed = 0;
  int          failed = 0;

  function automatic logic [127:0] case_word(input int slot, input int base, input int group, input int row);
    logic [127:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word[32 * lane +: 32] = case_words[slot][base + 512 * group + 4 * row + lane];
    end
    return word;
  endfunction

  function automatic logic [127:0] filler(input int group, input int row);
    return {4{8'(group), 8'(row), 16'hc3a5}} ^ {32{4'(row)}};
  endfunction

  function automatic int bank_of(input int slot);
    return int'(case_words[slot][0][1:0]);
  endfunction

  function automatic int half_of(input int slot);
    return int'(case_words[slot][0][2]);
  endfunction

  // PORT ACCESS
  task automatic clear_requests();
    start = 1'b0;
    cap_ce = 1'b0;
    cap_we = 1'b0;
    twiddle_req = 1'b0;
    bank_dbg_req = 1'b0;
  endtask

  task automatic bank_write(input int group, input int bank, input int row, input logic [127:0] word);
    cap_ce = 1'b1;
    cap_we = 1'b1;
    cap_group = 2'(group);
    cap_bank = 2'(bank);
    cap_row = 8'(row);
    cap_wdata = word;
    @(negedge clk);
    cap_ce = 1'b0;
  endtask

  task automatic bank_read(input int group, input int bank, input int row, output logic [127:0] word);
    cap_ce = 1'b1;
    cap_we = 1'b0;
    cap_group = 2'(group);
    cap_bank = 2'(bank);
    cap_row = 8'(row);
    @(negedge clk);
    cap_ce = 1'b0;
    @(negedge clk);
    word = cap_rdata;
  endtask

  task automatic bank_debug_read(input int group, input int bank, input int row, output logic [127:0] word);
    bank_dbg_req = 1'b1;
    bank_dbg_sel = 4'(4 * group + bank);
    bank_dbg_row = 8'(row);
    bank_dbg_we = 1'b0;
    bank_dbg_wdata = '0;
    @(negedge clk);
    bank_dbg_req = 1'b0;
    while (!bank_dbg_ack) begin
      @(negedge clk);
    end
    word = bank_dbg_rdata;
  endtask

  task automatic twiddle_access(input logic write, input int row, input logic [63:0] data, output logic [63:0] word);
    int wait_cycles;
    twiddle_req = 1'b1;
    twiddle_we = write;
    twiddle_row = 7'(row);
    twiddle_wdata = data;
    @(negedge clk);
    twiddle_req = 1'b0;
    wait_cycles = 0;
    while (!twiddle_ack) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 10) begin
        $error("no twiddle acknowledge");
        break;
      end
    end
    word = twiddle_rdata;
  endtask

  // CASE STEPS
  task automatic load_case(input int slot, input string name, output bit ok);
    string path;
    path = {cases_dir, "/", name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++) begin
      file_words[i] = 'x;
    end
    $readmemh(path, file_words);
    case_words[slot] = file_words;
    ok = !$isunknown(case_words[slot][CASE_WORDS - 1]);
    if (!ok) begin
      $error("%s: case file missing or short", path);
    end
  endtask

  task automatic load_twiddles(input int slot, inout int errors);
    logic [63:0] word;
    for (int m = 0; m < 128; m++) begin
      twiddle_access(1'b1, m, {case_words[slot][TWIDDLE_BASE + 2 * m + 1], case_words[slot][TWIDDLE_BASE + 2 * m]}, word);
    end
    twiddle_access(1'b0, 77, '0, word);
    if (word !== {case_words[slot][TWIDDLE_BASE + 155], case_words[slot][TWIDDLE_BASE + 154]}) begin
      $error("twiddle 77 read back as %h", word);
      errors++;
    end
  endtask

  // The other half of the stream's bank gets a pattern that the transform must leave alone.
  task automatic preload(input int slot);
    for (int g = 0; g < 3; g++) begin
      for (int row = 0; row < 128; row++) begin
        bank_write(g, bank_of(slot), 128 * half_of(slot) + row, case_word(slot, INPUT_BASE, g, row));
        bank_write(g, bank_of(slot), 128 * (1 - half_of(slot)) + row, filler(g, row));
      end
    end
  endtask

  task automatic request_start(input int slot);
    start = 1'b1;
    stream = case_words[slot][0][2:0];
    sh0 = case_words[slot][1][1:0];
    @(negedge clk);
    start = 1'b0;
    stream = 'x;
    sh0 = 'x;
  endtask

  // Waits for done and leaves the bench in the cycle that shows it.
  task automatic wait_done(input string name, output int cycles, inout int errors);
    cycles = 1;
    while (!done && cycles < 2 * CYCLE_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    if (!done) begin
      $error("%s: no done after %0d cycles", name, cycles);
      errors++;
    end
    if (busy) begin
      $error("%s: busy with done", name);
      errors++;
    end
    if (cycles > CYCLE_LIMIT) begin
      $error("%s: %0d cycles, limit %0d", name, cycles, CYCLE_LIMIT);
      errors++;
    end
  endtask

  task automatic check_exponent(input int slot, input string name, inout int errors);
    if (exponent !== 5'(case_words[slot][2])) begin
      $error("%s: exponent %0d, expected %0d", name, exponent, case_words[slot][2]);
      errors++;
    end
  endtask

  task automatic check_banks(input int slot, input string name, inout int errors);
    logic [127:0] word;
    logic [127:0] expected;
    int           mismatches;
    mismatches = 0;
    for (int g = 0; g < 3; g++) begin
      for (int row = 0; row < 128; row++) begin
        bank_read(g, bank_of(slot), 128 * half_of(slot) + row, word);
        expected = case_word(slot, RESULT_BASE, g, row);
        if (word !== expected) begin
          if (mismatches < 12) begin
            $error("%s: group %0d row %0d: %h, expected %h", name, g, row, word, expected);
          end
          mismatches++;
        end
      end
    end
    for (int g = 0; g < 3; g++) begin
      for (int row = 0; row < 128; row += 9) begin
        bank_debug_read(g, bank_of(slot), 128 * (1 - half_of(slot)) + row, word);
        if (word !== filler(g, row)) begin
          $error("%s: other half of group %0d row %0d changed", name, g, row);
          mismatches++;
        end
      end
    end
    errors += mismatches;
  endtask

  task automatic score(input string name, input int slot, input int cycles, input int errors);
    $display("%s: NUM_BFLY %0d, stream %0d, sh0 %0d, exponent %0d, %0d cycles, %0d errors",
             name, NUM_BFLY, case_words[slot][0], case_words[slot][1], case_words[slot][2], cycles, errors);
    if (errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  // SCENARIOS
  task automatic single_run(input string name);
    bit ok;
    int errors;
    int cycles;
    errors = 0;
    cycles = 0;
    load_case(0, name, ok);
    if (ok) begin
      load_twiddles(0, errors);
      preload(0);
      request_start(0);
      wait_done(name, cycles, errors);
      check_exponent(0, name, errors);
      check_banks(0, name, errors);
    end
    score(name, 0, cycles, ok ? errors : 1);
  endtask

  // The second stream starts in the cycle that shows the first one's done.
  task automatic back_to_back(input string first, input string second);
    bit ok_first;
    bit ok_second;
    int errors;
    int cycles;
    errors = 0;
    cycles = 0;
    load_case(0, first, ok_first);
    load_case(1, second, ok_second);
    if (ok_first && ok_second) begin
      preload(0);
      preload(1);
      request_start(0);
      wait_done(first, cycles, errors);
      check_exponent(0, first, errors);
      request_start(1);
      wait_done(second, cycles, errors);
      check_exponent(1, second, errors);
      check_banks(0, first, errors);
      check_banks(1, second, errors);
    end
    score({"back to back ", first, ", ", second}, 1, cycles, ok_first && ok_second ? errors : 1);
  endtask

  // A core reset part way through a transform must leave the engine ready for a clean run.
  task automatic reset_during(input string name);
    bit ok;
    int errors;
    int cycles;
    errors = 0;
    cycles = 0;
    load_case(0, name, ok);
    if (ok) begin
      preload(0);
      request_start(0);
      repeat (1500) @(negedge clk);
      rst = 1'b1;
      repeat (3) @(negedge clk);
      rst = 1'b0;
      @(negedge clk);
      if (busy || done) begin
        $error("%s: busy or done after reset", name);
        errors++;
      end
      preload(0);
      request_start(0);
      wait_done(name, cycles, errors);
      check_exponent(0, name, errors);
      check_banks(0, name, errors);
    end
    score({"reset during ", name}, 0, cycles, ok ? errors : 1);
  endtask

  // SEQUENCE
  initial begin
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases";
    end
    clear_requests();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    single_run("xform_small");
    single_run("xform_medium");
    single_run("xform_full");
    single_run("xform_tone");
    back_to_back("xform_medium", "xform_small");
    reset_during("xform_full");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "xform unit bench failed");
    end
    $finish;
  end

endmodule
