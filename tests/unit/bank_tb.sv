// Bank array: request owners, read latency of every path and the debug handshake.
module bank_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  always #1 clk = !clk;

  logic [2:0]        eng_ce;
  logic [2:0]        eng_we;
  logic [2:0][7:0]   eng_row;
  logic [2:0][127:0] eng_wdata;
  logic [1:0]        eng_bank;
  logic [2:0][127:0] eng_rdata;
  logic [2:0]        out_ce;
  logic [2:0][7:0]   out_row;
  logic [2:0][1:0]   out_lane;
  logic [1:0]        out_bank;
  logic [2:0][31:0]  out_rdata;
  logic              cap_ce;
  logic              cap_we;
  logic [1:0]        cap_group;
  logic [1:0]        cap_bank;
  logic [7:0]        cap_row;
  logic [127:0]      cap_wdata;
  logic [127:0]      cap_rdata;
  logic              dbg_req;
  logic [3:0]        dbg_sel;
  logic [7:0]        dbg_row;
  logic              dbg_we;
  logic [127:0]      dbg_wdata;
  logic              dbg_ack;
  logic [127:0]      dbg_rdata;

  bank_array dut (.*);

  // REFERENCE
  logic [127:0] memory [12][256];
  int           errors = 0;
  int           checks = 0;
  logic [127:0] last_debug_read;

  logic [2:0][127:0] engine_expect [2];
  logic [2:0]        engine_check [2];
  logic [2:0][31:0]  output_expect [2];
  logic [2:0]        output_check [2];
  logic [127:0]      capture_expect [2];
  logic              capture_check [2];

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic idle_requests();
    eng_ce = '0;
    eng_we = '0;
    out_ce = '0;
    cap_ce = 1'b0;
    cap_we = 1'b0;
    dbg_req = 1'b0;
  endtask

  // Compares what was requested two cycles ago, then shifts the expectations.
  task automatic check_and_shift();
    for (int g = 0; g < 3; g++) begin
      if (engine_check[1][g]) begin
        checks++;
        if (eng_rdata[g] !== engine_expect[1][g]) begin
          $error("engine read, tower %0d: %h, expected %h", g, eng_rdata[g], engine_expect[1][g]);
          errors++;
        end
      end
      if (output_check[1][g]) begin
        checks++;
        if (out_rdata[g] !== output_expect[1][g]) begin
          $error("output read, tower %0d: %h, expected %h", g, out_rdata[g], output_expect[1][g]);
          errors++;
        end
      end
    end
    if (capture_check[1]) begin
      checks++;
      if (cap_rdata !== capture_expect[1]) begin
        $error("capture read: %h, expected %h", cap_rdata, capture_expect[1]);
        errors++;
      end
    end
    engine_expect[1] = engine_expect[0];
    engine_check[1] = engine_check[0];
    output_expect[1] = output_expect[0];
    output_check[1] = output_check[0];
    capture_expect[1] = capture_expect[0];
    capture_check[1] = capture_check[0];
    engine_check[0] = '0;
    output_check[0] = '0;
    capture_check[0] = 1'b0;
  endtask

  task automatic step();
    @(negedge clk);
    check_and_shift();
  endtask

  task automatic capture_access(input logic write, input int group, input int bank, input int row, input logic [127:0] word);
    cap_ce = 1'b1;
    cap_we = write;
    cap_group = 2'(group);
    cap_bank = 2'(bank);
    cap_row = 8'(row);
    cap_wdata = word;
    if (write) begin
      memory[4 * group + bank][row] = word;
    end else begin
      capture_expect[0] = memory[4 * group + bank][row];
      capture_check[0] = 1'b1;
    end
  endtask

  task automatic debug_access(input logic write, input int index, input int row, input logic [127:0] word);
    int latency;
    dbg_req = 1'b1;
    dbg_sel = 4'(index);
    dbg_row = 8'(row);
    dbg_we = write;
    dbg_wdata = word;
    step();
    dbg_req = 1'b0;
    latency = 1;
    while (!dbg_ack && latency < 10) begin
      step();
      latency++;
    end
    checks++;
    if (latency != 3) begin
      $error("debug acknowledge after %0d cycles", latency);
      errors++;
    end
    checks++;
    if (write) begin
      memory[index][row] = word;
      if (dbg_rdata !== last_debug_read) begin
        $error("debug read data changed by a write");
        errors++;
      end
    end else if (dbg_rdata !== memory[index][row]) begin
      $error("debug read of bank %0d row %0d: %h, expected %h", index, row, dbg_rdata, memory[index][row]);
      errors++;
    end
    last_debug_read = dbg_rdata;
  endtask

  // SEQUENCE
  initial begin
    engine_check = '{default: '0};
    output_check = '{default: '0};
    capture_check = '{default: 1'b0};
    idle_requests();
    repeat (3) step();
    rst = 1'b0;
    step();

    // fill every bank through the capture port
    for (int index = 0; index < 12; index++) begin
      for (int row = 0; row < 256; row++) begin
        capture_access(1'b1, index / 4, index % 4, row, random_word());
        step();
      end
    end
    cap_ce = 1'b0;

    // capture reads of every bank, back to back
    for (int i = 0; i < 600; i++) begin
      capture_access(1'b0, $urandom_range(2), $urandom_range(3), $urandom_range(255), '0);
      step();
    end
    cap_ce = 1'b0;
    step();
    step();

    // engine and output unit on two banks of every tower at once
    for (int i = 0; i < 4000; i++) begin
      logic [1:0] engine_bank;
      logic [1:0] output_bank;
      engine_bank = 2'(i / 250);
      output_bank = engine_bank - 2'd1;
      eng_bank = engine_bank;
      out_bank = output_bank;
      for (int g = 0; g < 3; g++) begin
        logic       active;
        logic       write;
        logic [7:0] row;
        logic [7:0] lane_row;
        logic [1:0] lane;
        logic [127:0] word;
        active = $urandom_range(3) != 0;
        write = $urandom_range(1) == 1;
        row = 8'($urandom_range(255));
        word = random_word();
        eng_ce[g] = active;
        eng_we[g] = write;
        eng_row[g] = row;
        eng_wdata[g] = word;
        if (active && write) begin
          memory[4 * g + int'(engine_bank)][row] = word;
        end else if (active) begin
          engine_expect[0][g] = memory[4 * g + int'(engine_bank)][row];
          engine_check[0][g] = 1'b1;
        end
        active = $urandom_range(3) != 0;
        lane_row = 8'($urandom_range(255));
        lane = 2'($urandom_range(3));
        out_ce[g] = active;
        out_row[g] = lane_row;
        out_lane[g] = lane;
        if (active) begin
          output_expect[0][g] = memory[4 * g + int'(output_bank)][lane_row][32 * lane +: 32];
          output_check[0][g] = 1'b1;
        end
      end
      step();
    end
    idle_requests();
    step();
    step();

    // debug port writes and reads of every bank
    debug_access(1'b0, 0, 0, '0);
    for (int i = 0; i < 200; i++) begin
      debug_access($urandom_range(1) == 1, $urandom_range(11), $urandom_range(255), random_word());
    end

    $display("bank array: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0) begin
      $fatal(1, "bank unit bench failed");
    end
    $finish;
  end

endmodule
