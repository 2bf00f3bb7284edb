// The twelve capture banks with their request registers and the read paths of each tower.
module bank_array (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic [2:0]        eng_ce,
  input  logic [2:0]        eng_we,
  input  logic [2:0][7:0]   eng_row,
  input  logic [2:0][127:0] eng_wdata,
  input  logic [1:0]        eng_bank,
  output logic [2:0][127:0] eng_rdata,

  input  logic [2:0]        out_ce,
  input  logic [2:0][7:0]   out_row,
  input  logic [2:0][1:0]   out_lane,
  input  logic [1:0]        out_bank,
  output logic [2:0][31:0]  out_rdata,

  input  logic              cap_ce,
  input  logic              cap_we,
  input  logic [1:0]        cap_group,
  input  logic [1:0]        cap_bank,
  input  logic [7:0]        cap_row,
  input  logic [127:0]      cap_wdata,
  output logic [127:0]      cap_rdata,

  input  logic              dbg_req,
  input  logic [3:0]        dbg_sel,
  input  logic [7:0]        dbg_row,
  input  logic              dbg_we,
  input  logic [127:0]      dbg_wdata,
  output logic              dbg_ack,
  output logic [127:0]      dbg_rdata
);

  logic [2:0][3:0]        engine_hit;
  logic [2:0][3:0]        output_hit;
  logic [2:0][3:0]        capture_hit;
  logic [2:0][3:0]        debug_hit;

  logic [2:0][3:0]        bank_ce;
  logic [2:0][3:0]        bank_we;
  logic [2:0][3:0][7:0]   bank_addr;
  logic [2:0][3:0][127:0] bank_wdata;
  logic [2:0][3:0][127:0] bank_rdata;

  logic [2:0][3:0]        word_select;          // wide path, one cycle before the data
  logic [2:0][3:0]        word_select_data;
  logic [2:0][3:0]        lane_select;
  logic [2:0][3:0]        lane_select_data;
  logic [2:0][1:0]        lane_index;
  logic [2:0][1:0]        lane_index_data;

  logic [2:0][127:0]      tower_word;
  logic [2:0][127:0]      tower_lane_word;

  logic [1:0]             capture_group;
  logic [1:0]             capture_group_data;
  logic [2:0]             debug_pending;
  logic [1:0]             debug_reading;
  logic [1:0]             debug_group;
  logic [1:0]             debug_group_data;

  function automatic logic [127:0] tower(input logic [2:0][127:0] words, input logic [1:0] index);
    if (index == 2'd0) begin
      return words[0];
    end
    return index == 2'd1 ? words[1] : words[2];
  endfunction

  // REQUEST OWNERS
  for (genvar g = 0; g < 3; g++) begin : g_tower_hits
    for (genvar b = 0; b < 4; b++) begin : g_bank_hits
      assign engine_hit[g][b] = eng_ce[g] && eng_bank == 2'(b);
      assign output_hit[g][b] = out_ce[g] && out_bank == 2'(b);
      assign capture_hit[g][b] = cap_ce && cap_group == 2'(g) && cap_bank == 2'(b);
      assign debug_hit[g][b] = dbg_req && dbg_sel == 4'(4 * g + b);
    end
  end

  // BANKS
  for (genvar g = 0; g < 3; g++) begin : g_tower
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic any_hit;
      logic wide_read;

      assign any_hit = engine_hit[g][b] || output_hit[g][b] || capture_hit[g][b] || debug_hit[g][b];

      always_comb begin
        wide_read = 1'b0;
        if (engine_hit[g][b]) begin
          wide_read = !eng_we[g];
        end else if (output_hit[g][b]) begin
          wide_read = 1'b0;
        end else if (capture_hit[g][b]) begin
          wide_read = !cap_we;
        end else if (debug_hit[g][b]) begin
          wide_read = !dbg_we;
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          bank_ce[g][b] <= 1'b0;
          word_select[g][b] <= 1'b0;
          lane_select[g][b] <= 1'b0;
        end else begin
          bank_ce[g][b] <= any_hit;
          word_select[g][b] <= wide_read;
          lane_select[g][b] <= output_hit[g][b] && !engine_hit[g][b];
        end
      end

      always_ff @(posedge clk) begin
        if (any_hit) begin
          if (engine_hit[g][b]) begin
            bank_we[g][b] <= eng_we[g];
            bank_addr[g][b] <= eng_row[g];
            bank_wdata[g][b] <= eng_wdata[g];
          end else if (output_hit[g][b]) begin
            bank_we[g][b] <= 1'b0;
            bank_addr[g][b] <= out_row[g];
          end else if (capture_hit[g][b]) begin
            bank_we[g][b] <= cap_we;
            bank_addr[g][b] <= cap_row;
            bank_wdata[g][b] <= cap_wdata;
          end else begin
            bank_we[g][b] <= dbg_we;
            bank_addr[g][b] <= dbg_row;
            bank_wdata[g][b] <= dbg_wdata;
          end
        end
      end
    end
  end

  // MACROS
  sram_256x128 bank_g0_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0][0]),
    .we      (bank_we[0][0]),
    .addr    (bank_addr[0][0]),
    .wdata   (bank_wdata[0][0]),
    .rdata   (bank_rdata[0][0])
  );

  sram_256x128 bank_g0_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0][1]),
    .we      (bank_we[0][1]),
    .addr    (bank_addr[0][1]),
    .wdata   (bank_wdata[0][1]),
    .rdata   (bank_rdata[0][1])
  );

  sram_256x128 bank_g0_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0][2]),
    .we      (bank_we[0][2]),
    .addr    (bank_addr[0][2]),
    .wdata   (bank_wdata[0][2]),
    .rdata   (bank_rdata[0][2])
  );

  sram_256x128 bank_g0_b3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[0][3]),
    .we      (bank_we[0][3]),
    .addr    (bank_addr[0][3]),
    .wdata   (bank_wdata[0][3]),
    .rdata   (bank_rdata[0][3])
  );

  sram_256x128 bank_g1_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1][0]),
    .we      (bank_we[1][0]),
    .addr    (bank_addr[1][0]),
    .wdata   (bank_wdata[1][0]),
    .rdata   (bank_rdata[1][0])
  );

  sram_256x128 bank_g1_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1][1]),
    .we      (bank_we[1][1]),
    .addr    (bank_addr[1][1]),
    .wdata   (bank_wdata[1][1]),
    .rdata   (bank_rdata[1][1])
  );

  sram_256x128 bank_g1_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1][2]),
    .we      (bank_we[1][2]),
    .addr    (bank_addr[1][2]),
    .wdata   (bank_wdata[1][2]),
    .rdata   (bank_rdata[1][2])
  );

  sram_256x128 bank_g1_b3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[1][3]),
    .we      (bank_we[1][3]),
    .addr    (bank_addr[1][3]),
    .wdata   (bank_wdata[1][3]),
    .rdata   (bank_rdata[1][3])
  );

  sram_256x128 bank_g2_b0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2][0]),
    .we      (bank_we[2][0]),
    .addr    (bank_addr[2][0]),
    .wdata   (bank_wdata[2][0]),
    .rdata   (bank_rdata[2][0])
  );

  sram_256x128 bank_g2_b1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2][1]),
    .we      (bank_we[2][1]),
    .addr    (bank_addr[2][1]),
    .wdata   (bank_wdata[2][1]),
    .rdata   (bank_rdata[2][1])
  );

  sram_256x128 bank_g2_b2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2][2]),
    .we      (bank_we[2][2]),
    .addr    (bank_addr[2][2]),
    .wdata   (bank_wdata[2][2]),
    .rdata   (bank_rdata[2][2])
  );

  sram_256x128 bank_g2_b3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (bank_ce[2][3]),
    .we      (bank_we[2][3]),
    .addr    (bank_addr[2][3]),
    .wdata   (bank_wdata[2][3]),
    .rdata   (bank_rdata[2][3])
  );

  // SELECTS FOR THE READ DATA
  always_ff @(posedge clk) begin
    if (rst) begin
      word_select_data <= '0;
      lane_select_data <= '0;
    end else begin
      word_select_data <= word_select;
      lane_select_data <= lane_select;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      if (out_ce[g]) begin
        lane_index[g] <= out_lane[g];
      end
    end
    lane_index_data <= lane_index;
    capture_group <= cap_group;
    capture_group_data <= capture_group;
  end

  // TOWER READ PATHS
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      tower_word[g] = '0;
      tower_lane_word[g] = '0;
      for (int b = 0; b < 4; b++) begin
        tower_word[g] = tower_word[g] | ({128{word_select_data[g][b]}} & bank_rdata[g][b]);
        tower_lane_word[g] = tower_lane_word[g] | ({128{lane_select_data[g][b]}} & bank_rdata[g][b]);
      end
      eng_rdata[g] = tower_word[g];
      out_rdata[g] = tower_lane_word[g][32 * lane_index_data[g] +: 32];
    end
  end

  assign cap_rdata = tower(tower_word, capture_group_data);

  // DEBUG ACCESS
  always_ff @(posedge clk) begin
    if (rst) begin
      debug_pending <= '0;
    end else begin
      debug_pending <= {debug_pending[1:0], dbg_req};
    end
  end

  always_ff @(posedge clk) begin
    if (dbg_req) begin
      debug_group <= dbg_sel[3:2];
    end
    debug_reading <= {debug_reading[0], dbg_req && !dbg_we};
    debug_group_data <= debug_group;
    if (debug_pending[1] && debug_reading[1]) begin
      dbg_rdata <= tower(tower_word, debug_group_data);
    end
  end

  assign dbg_ack = debug_pending[2];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int g = 0; g < 3; g++) begin
        for (int b = 0; b < 4; b++) begin
          assert (32'(engine_hit[g][b]) + 32'(output_hit[g][b]) + 32'(capture_hit[g][b]) + 32'(debug_hit[g][b]) <= 1)
          else $error("bank_g%0d_b%0d has two requesters", g, b);
        end
        assert ($countones(word_select_data[g]) <= 1)
        else $error("tower %0d wide read path selects two banks", g);
        assert ($countones(lane_select_data[g]) <= 1)
        else $error("tower %0d lane read path selects two banks", g);
      end
      assert (!(dbg_req && dbg_sel > 4'd11))
      else $error("debug access to bank %0d", dbg_sel);
    end
  end

  // A gated macro keeps its last word on a cycle without an edge, where the
  // model of an ungated one would give X. The selects are checked instead.
  for (genvar g = 0; g < 3; g++) begin : g_tower_checks
    for (genvar b = 0; b < 4; b++) begin : g_bank_checks
      assert property (@(posedge clk) disable iff (rst)
        (word_select_data[g][b] || lane_select_data[g][b]) |-> $past(bank_ce[g][b]))
      else $error("bank_g%0d_b%0d read data selected without an access", g, b);
    end
  end

endmodule
