// Unit bench for bin_out with preloaded banks and a checking stream sink.

module bin_out_tb;

  localparam int BEATS = 420;
  localparam int BINS = 839;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             start = 1'b0;
  logic [2:0]       stream = '0;
  logic [4:0]       exponent = '0;
  logic [10:0]      start_bin = '0;
  logic             done;
  logic             busy;
  logic [2:0]       out_ce;
  logic [2:0][7:0]  out_row;
  logic [2:0][1:0]  out_lane;
  logic [1:0]       out_bank;
  logic [2:0][31:0] out_rdata;
  logic [63:0]      m_axis_bin_tdata;
  logic [7:0]       m_axis_bin_tkeep;
  logic [7:0]       m_axis_bin_tuser;
  logic             m_axis_bin_tlast;
  logic             m_axis_bin_tvalid;
  logic             m_axis_bin_tready = 1'b0;

  bin_out dut (.*);

  always #0.5 clk = !clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int unsigned lane_value(int group, int bank, int row, int lane);
    int unsigned x;
    x = 32'h2545F491 ^ ((((group * 4 + bank) * 256 + row) * 4 + lane) * 32'h9E3779B1);
    repeat (3) begin
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
    end
    return x;
  endfunction

  function automatic int bitrev9(int value);
    int result;
    result = 0;
    for (int i = 0; i < 9; i++) if (value & (1 << i)) result |= 1 << (8 - i);
    return result;
  endfunction

  function automatic int unsigned bin_value(int s, int first, int i);
    int k;
    int p;
    k = (first + i) % 1536;
    p = bitrev9(k % 512);
    return lane_value(k % 3, s % 4, (s / 4) * 128 + p / 4, p % 4);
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
    .out_ce    (out_ce),
    .out_row   (out_row),
    .out_lane  (out_lane),
    .out_bank  (out_bank),
    .out_rdata (out_rdata),
    .cap_ce    (1'b0),
    .cap_we    (1'b0),
    .cap_group ('0),
    .cap_bank  ('0),
    .cap_row   ('0),
    .cap_wdata ('0),
    .cap_rdata (),
    .dbg_req   (1'b0),
    .dbg_sel   ('0),
    .dbg_row   ('0),
    .dbg_we    (1'b0),
    .dbg_wdata ('0),
    .dbg_ack   (),
    .dbg_rdata ()
  );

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

  // SINK
  int          beat;
  int          active_stream;
  int          active_first;
  int          active_exponent;
  int          beats_total = 0;
  logic        held = 1'b0;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic [7:0]  held_user;
  logic        held_last;
  logic        last_accepted = 1'b0;

  task automatic fail(string text);
    if (errors < 20) $display("ERROR: cycle %0d: %s", cycle, text);
    errors++;
  endtask

  // The reset is synchronous, so the outputs fall at the first edge in reset
  logic rst_seen = 1'b1;

  always @(posedge clk) rst_seen <= rst;

  always @(posedge clk) begin
    if (rst) begin
      if (rst_seen && m_axis_bin_tvalid) fail("TVALID during reset");
      held <= 1'b0;
    end else begin
      if (held) begin
        if (!m_axis_bin_tvalid) fail("TVALID fell before acceptance");
        else if (m_axis_bin_tdata !== held_data || m_axis_bin_tkeep !== held_keep || m_axis_bin_tuser !== held_user || m_axis_bin_tlast !== held_last) fail("beat changed while held");
      end
      held <= m_axis_bin_tvalid && !m_axis_bin_tready;
      held_data <= m_axis_bin_tdata;
      held_keep <= m_axis_bin_tkeep;
      held_user <= m_axis_bin_tuser;
      held_last <= m_axis_bin_tlast;

      if (out_ce != 3'b000 && out_bank !== 2'(active_stream % 4)) fail("read outside the stream's bank");
      if (out_ce == 3'b111) fail("three towers read in one cycle");

      if (last_accepted !== done) fail("done is not the cycle after the last beat");
      last_accepted <= 1'b0;

      if (m_axis_bin_tvalid && m_axis_bin_tready) begin
        logic [63:0] expected;
        expected[31:0] = bin_value(active_stream, active_first, 2 * beat);
        expected[63:32] = beat == BEATS - 1 ? 32'd0 : bin_value(active_stream, active_first, 2 * beat + 1);
        if (m_axis_bin_tdata !== expected) fail($sformatf("stream %0d beat %0d data %h, expected %h", active_stream, beat, m_axis_bin_tdata, expected));
        if (m_axis_bin_tkeep !== (beat == BEATS - 1 ? 8'h0F : 8'hFF)) fail($sformatf("beat %0d keep %h", beat, m_axis_bin_tkeep));
        if (m_axis_bin_tlast !== (beat == BEATS - 1)) fail($sformatf("beat %0d last %b", beat, m_axis_bin_tlast));
        if (m_axis_bin_tuser !== {5'(active_exponent), 3'(active_stream)}) fail($sformatf("beat %0d user %h", beat, m_axis_bin_tuser));
        if (beat == BEATS - 1) last_accepted <= 1'b1;
        beat <= beat + 1;
        beats_total <= beats_total + 1;
      end
    end
  end

  // STIMULUS
  int ready_mode;

  always @(negedge clk) begin
    case (ready_mode)
      0: m_axis_bin_tready = 1'b1;
      1: m_axis_bin_tready = 1'($urandom % 2);
      2: m_axis_bin_tready = ($urandom % 8) != 0;
      default: m_axis_bin_tready = 1'b0;
    endcase
  end

  task automatic send_stream(int s, int first, int exp, int mode, output int cycles);
    int begin_cycle;
    @(negedge clk);
    ready_mode = mode;
    active_stream = s;
    active_first = first;
    active_exponent = exp;
    beat = 0;
    start = 1'b1;
    stream = 3'(s);
    exponent = 5'(exp);
    start_bin = 11'(first);
    begin_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    stream = 'x;
    exponent = 'x;
    start_bin = 'x;
    while (!done) begin
      @(negedge clk);
      if (cycle - begin_cycle > 20000) begin
        fail("stream never finished");
        break;
      end
    end
    cycles = cycle - begin_cycle;
    if (beat != BEATS) fail($sformatf("stream %0d ended after %0d beats", s, beat));
    if (busy) fail("busy after done");
  endtask

  initial begin
    int cycles;
    static int firsts [8] = '{0, 1535, 1534, 511, 512, 1023, 700, 3};

    for (int g = 0; g < 3; g++) begin
      for (int b = 0; b < 4; b++) begin
        for (int row = 0; row < 256; row++) begin
          logic [127:0] word;
          for (int lane = 0; lane < 4; lane++) word[32 * lane +: 32] = lane_value(g, b, row, lane);
          load_word(g, b, row, word);
        end
      end
    end

    ready_mode = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    // Full rate
    for (int s = 0; s < 8; s++) begin
      send_stream(s, firsts[s], 3 * s + 1, 0, cycles);
      $display("stream %0d start bin %0d: %0d cycles with TREADY high", s, firsts[s], cycles);
      if (cycles > BEATS + 6) fail($sformatf("stream took %0d cycles at full rate", cycles));
    end

    // Random TREADY
    for (int s = 0; s < 8; s++) begin
      send_stream(s, $urandom % 1536, $urandom % 32, 1 + s % 2, cycles);
    end

    // Long stall in the middle of a stream
    fork
      send_stream(5, 1200, 31, 0, cycles);
      begin
        repeat (100) @(negedge clk);
        ready_mode = 3;
        repeat (3000) @(negedge clk);
        ready_mode = 0;
      end
    join
    $display("stream with a 3000-cycle stall: %0d cycles", cycles);

    // Reset in the middle of a stream
    @(negedge clk);
    active_stream = 2;
    active_first = 17;
    active_exponent = 9;
    beat = 0;
    start = 1'b1;
    stream = 3'd2;
    exponent = 5'd9;
    start_bin = 11'd17;
    @(negedge clk);
    start = 1'b0;
    repeat (50) @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    if (m_axis_bin_tvalid || m_axis_bin_tdata != 64'd0 || m_axis_bin_tkeep != 8'd0 || m_axis_bin_tuser != 8'd0 || m_axis_bin_tlast) fail("bin stream not low during reset");
    rst = 1'b0;
    repeat (20) @(negedge clk);
    if (m_axis_bin_tvalid) fail("TVALID after reset without a start");
    send_stream(6, 838, 0, 2, cycles);

    $display("%0d beats checked", beats_total);
    if (errors != 0) $fatal(1, "bin_out_tb FAILED with %0d errors", errors);
    $display("bin_out_tb PASSED at cycle %0d", cycle);
    $finish;
  end

endmodule
