// In-place 1536-point transform of one stream in ten passes with block floating point.
module xform_engine #(
  parameter int NUM_BFLY = 2
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              start,
  input  logic [2:0]        stream,
  input  logic [1:0]        sh0,
  output logic              done,
  output logic [4:0]        exponent,
  output logic              busy,

  output logic [2:0]        eng_ce,
  output logic [2:0]        eng_we,
  output logic [2:0][7:0]   eng_row,
  output logic [2:0][127:0] eng_wdata,
  output logic [1:0]        eng_bank,
  input  logic [2:0][127:0] eng_rdata,

  input  logic              dbg_req,
  input  logic [6:0]        dbg_row,
  input  logic              dbg_we,
  input  logic [63:0]       dbg_wdata,
  output logic              dbg_ack,
  output logic [63:0]       dbg_rdata
);

  // SCHEDULE CONSTANTS
  localparam int SLOT_CYCLES = NUM_BFLY == 2 ? 1 : 2;
  localparam int GROUPS = NUM_BFLY == 3 ? 1 : 3;          // groups in one word stream
  localparam int STREAMS = NUM_BFLY == 3 ? 3 : 1;
  localparam int HALF_PERIOD = GROUPS * SLOT_CYCLES;
  localparam int PERIOD = 2 * HALF_PERIOD;
  localparam int VISITS = 384 / STREAMS;
  localparam int RESULT_SLOTS = SLOT_CYCLES == 1 ? 5 : 3;  // butterfly input to result line
  localparam int WRITE_SLOTS = 2 * GROUPS + RESULT_SLOTS;
  localparam int WRITE_DELAY = 3 + SLOT_CYCLES * WRITE_SLOTS;
  localparam int FIRST_READ = HALF_PERIOD - 1;
  localparam int FIRST_WRITE = FIRST_READ + WRITE_DELAY;
  localparam int LAST_WRITE = FIRST_WRITE + SLOT_CYCLES * (VISITS - 1);
  localparam int PHASE_START = (PERIOD - (FIRST_READ + 3) % PERIOD) % PERIOD;

  if (NUM_BFLY < 1 || NUM_BFLY > 3) begin : g_bad_count
    $error("NUM_BFLY must be 1, 2 or 3");
  end
  if (NUM_BFLY == 2 && WRITE_DELAY % 3 == 0) begin : g_bad_delay
    $error("write delay must not be a multiple of 3");
  end

  function automatic logic [1:0] word_class(input logic [127:0] word);
    logic [1:0] top;
    top = 2'd0;
    for (int i = 0; i < 8; i++) begin
      if (word[16 * i + 15 -: 3] != 3'b000 && word[16 * i + 15 -: 3] != 3'b111) begin
        if (word[16 * i + 15] != word[16 * i + 14]) begin
          top = 2'd2;
        end else if (top == 2'd0) begin
          top = 2'd1;
        end
      end
    end
    return top;
  endfunction

  function automatic logic [127:0] tower(input logic [2:0][127:0] words, input logic [1:0] index);
    if (index == 2'd0) begin
      return words[0];
    end
    return index == 2'd1 ? words[1] : words[2];
  endfunction

  function automatic logic [1:0] larger(input logic [1:0] a, input logic [1:0] b);
    return a > b ? a : b;
  endfunction

  // Row of a visit: for spans of 4 and more the half bit sits at bit log2(d / 4)
  function automatic logic [6:0] visit_row(input logic [6:0] count, input logic half, input logic [3:0] pass);
    logic [2:0] position;
    logic [6:0] low_mask;
    if (pass == 4'd0 || pass > 4'd7) begin
      return count;
    end
    position = 3'(4'd7 - pass);
    low_mask = (7'd1 << position) - 7'd1;
    return ((count << 1) & ~((low_mask << 1) | 7'd1)) | (7'(half) << position) | (count & low_mask);
  endfunction

  function automatic logic [7:0] twiddle_exponent(input logic [6:0] pair, input logic [1:0] lane, input logic [3:0] pass);
    logic [6:0] pair_mask;
    if (pass == 4'd8) begin
      return lane[0] ? 8'd128 : 8'd0;
    end
    if (pass > 4'd8) begin
      return 8'd0;
    end
    pair_mask = (7'd1 << (4'd7 - pass)) - 7'd1;
    return 8'({(pair & pair_mask), lane} << (pass - 4'd1));
  endfunction

  // PASS STATE
  logic [2:0]  stream_q;
  logic [3:0]  pass;
  logic [10:0] tick;
  logic [1:0]  shift;
  logic [1:0]  class_seen;
  logic [1:0]  class_now;
  logic [1:0]  next_shift;
  logic        big;
  logic        single;
  logic        read_issue;
  logic        write_issue;
  logic        pass_end;

  assign big = pass != 4'd0 && pass < 4'd8;
  assign single = pass == 4'd9;
  assign read_issue = busy && tick >= 11'(FIRST_READ) && tick < 11'(FIRST_READ + SLOT_CYCLES * VISITS)
                      && (SLOT_CYCLES == 1 || tick[0] == 1'(FIRST_READ));
  assign write_issue = busy && tick >= 11'(FIRST_WRITE) && tick <= 11'(LAST_WRITE)
                       && (SLOT_CYCLES == 1 || tick[0] == 1'(FIRST_WRITE));
  assign pass_end = busy && tick == 11'(LAST_WRITE);
  assign next_shift = larger(class_seen, class_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 4'd0;
      tick <= '0;
      shift <= 2'd0;
      exponent <= 5'd0;
      class_seen <= 2'd0;
    end else begin
      done <= pass_end && pass == 4'd9;
      if (start && !busy) begin
        busy <= 1'b1;
        pass <= 4'd0;
        tick <= '0;
        shift <= sh0;
        exponent <= 5'(sh0);
        class_seen <= 2'd0;
      end else if (pass_end) begin
        tick <= '0;
        class_seen <= 2'd0;
        if (pass == 4'd9) begin
          busy <= 1'b0;
        end else begin
          pass <= pass + 4'd1;
          shift <= next_shift;
          exponent <= exponent + 5'(next_shift);
        end
      end else if (busy) begin
        tick <= tick + 11'd1;
        if (write_issue) begin
          class_seen <= next_shift;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      stream_q <= stream;
    end
  end

  assign eng_bank = stream_q[1:0];

  // VISIT COUNTERS
  logic [1:0] read_group;
  logic       read_half;
  logic [6:0] read_count;
  logic [1:0] write_group;
  logic       write_half;
  logic [6:0] write_count;
  logic [6:0] read_row;
  logic [6:0] write_row;
  logic       restart;

  assign restart = (start && !busy) || pass_end;

  always_ff @(posedge clk) begin
    if (restart) begin
      read_group <= 2'd0;
      read_half <= 1'b0;
      read_count <= 7'd0;
    end else if (read_issue) begin
      if (STREAMS == 3 || read_group == 2'd2) begin
        read_group <= 2'd0;
        read_half <= big && !read_half;
        if (!big || read_half) begin
          read_count <= read_count + 7'd1;
        end
      end else begin
        read_group <= read_group + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (restart) begin
      write_group <= 2'd0;
      write_half <= 1'b0;
      write_count <= 7'd0;
    end else if (write_issue) begin
      if (STREAMS == 3 || write_group == 2'd2) begin
        write_group <= 2'd0;
        write_half <= big && !write_half;
        if (!big || write_half) begin
          write_count <= write_count + 7'd1;
        end
      end else begin
        write_group <= write_group + 2'd1;
      end
    end
  end

  assign read_row = visit_row(read_count, read_half, pass);
  assign write_row = visit_row(write_count, write_half, pass);

  // SLOT PHASE
  // Phase 0 is the first cycle of a row pair at the butterfly inputs.
  logic [3:0] phase;
  logic       advance;
  logic       first_cycle;
  logic       sub;
  logic       b_phase;

  always_ff @(posedge clk) begin
    if (restart) begin
      phase <= 4'(PHASE_START);
    end else if (busy) begin
      phase <= phase == 4'(PERIOD - 1) ? 4'd0 : phase + 4'd1;
    end
  end

  assign sub = SLOT_CYCLES == 2 && phase[0];
  assign advance = busy && (SLOT_CYCLES == 1 || phase[0]);
  assign first_cycle = busy && SLOT_CYCLES == 2 && !phase[0];
  assign b_phase = phase >= 4'(HALF_PERIOD);

  // TWIDDLE MEMORY
  logic        fetch;
  logic [1:0]  fetch_lane;
  logic [6:0]  fetch_pair;
  logic [7:0]  fetch_exponent;
  logic        twiddle_ce;
  logic        twiddle_we;
  logic [6:0]  twiddle_addr;
  logic [63:0] twiddle_wdata;
  logic [63:0] twiddle_rdata;
  logic [1:0]  fetch_pending;
  logic [1:0][1:0] fetch_pending_lane;
  logic [1:0]  fetch_pending_high;
  logic [1:0]  debug_pending;
  logic [1:0]  debug_reading;
  logic [3:0][31:0] prefetched;
  logic [3:0][31:0] twiddles;

  // Lanes 0 and 1 are fetched just before the B slots start, lanes 2 and 3 just before the A slots.
  always_comb begin
    fetch = busy && pass != 4'd0;
    fetch_lane = 2'd0;
    if (phase == 4'(HALF_PERIOD - 2)) begin
      fetch_lane = 2'd0;
    end else if (phase == 4'(HALF_PERIOD - 1)) begin
      fetch_lane = 2'd1;
    end else if (phase == 4'(PERIOD - 2)) begin
      fetch_lane = 2'd2;
    end else if (phase == 4'(PERIOD - 1)) begin
      fetch_lane = 2'd3;
    end else begin
      fetch = 1'b0;
    end
  end

  assign fetch_exponent = twiddle_exponent(fetch_pair, fetch_lane, pass);

  always_ff @(posedge clk) begin
    if (restart) begin
      fetch_pair <= 7'd0;
    end else if (fetch && fetch_lane == 2'd3) begin
      fetch_pair <= fetch_pair + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      twiddle_ce <= 1'b0;
      fetch_pending <= '0;
      debug_pending <= '0;
    end else begin
      twiddle_ce <= dbg_req || fetch;
      fetch_pending <= {fetch_pending[0], fetch && !dbg_req};
      debug_pending <= {debug_pending[0], dbg_req};
    end
  end

  always_ff @(posedge clk) begin
    if (dbg_req) begin
      twiddle_we <= dbg_we;
      twiddle_addr <= dbg_row;
      twiddle_wdata <= dbg_wdata;
    end else if (fetch) begin
      twiddle_we <= 1'b0;
      twiddle_addr <= fetch_exponent[7:1];
    end
    fetch_pending_lane <= {fetch_pending_lane[0], fetch_lane};
    fetch_pending_high <= {fetch_pending_high[0], fetch_exponent[0]};
  end

  sram_128x64 twiddle (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (twiddle_ce),
    .we      (twiddle_we),
    .addr    (twiddle_addr),
    .wdata   (twiddle_wdata),
    .rdata   (twiddle_rdata)
  );

  always_ff @(posedge clk) begin
    if (fetch_pending[1]) begin
      prefetched[fetch_pending_lane[1]] <= fetch_pending_high[1] ? twiddle_rdata[63:32] : twiddle_rdata[31:0];
    end
    if (phase == 4'(HALF_PERIOD - 1)) begin
      twiddles[1:0] <= prefetched[1:0];
    end
    if (phase == 4'(PERIOD - 1)) begin
      twiddles[3:2] <= prefetched[3:2];
    end
  end

  always_ff @(posedge clk) begin
    debug_reading <= {debug_reading[0], dbg_req && !dbg_we};
    if (debug_pending[1] && debug_reading[1]) begin
      dbg_rdata <= twiddle_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dbg_ack <= 1'b0;
    end else begin
      dbg_ack <= debug_pending[1];
    end
  end

  // BUTTERFLY STREAMS
  logic [STREAMS-1:0][2*GROUPS:0][127:0] taps;
  logic [STREAMS-1:0][127:0]             lane_words;
  logic [STREAMS-1:0][127:0]             read_words;

  if (STREAMS == 3) begin : g_tower_reads
    assign read_words = eng_rdata;
  end else begin : g_group_reads
    logic [1:0] read_group_wait;
    logic [1:0] read_group_data;

    always_ff @(posedge clk) begin
      read_group_wait <= read_group;
      read_group_data <= read_group_wait;
    end

    assign read_words[0] = tower(eng_rdata, read_group_data);
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    xform_lane #(
      .GROUPS      (GROUPS),
      .SLOT_CYCLES (SLOT_CYCLES)
    ) u_lane (
      .clk         (clk),
      .advance     (advance),
      .first_cycle (first_cycle),
      .sub         (sub),
      .in_word     (read_words[s]),
      .big         (big),
      .single      (single),
      .b_phase     (b_phase),
      .twiddles    (twiddles),
      .shift       (shift),
      .write_sum   (!write_half),
      .taps        (taps[s]),
      .write_word  (lane_words[s])
    );
  end

  // THREE-POINT PASS
  logic         dft_valid;
  logic         dft_half;
  logic [63:0]  dft_x0;
  logic [63:0]  dft_x1;
  logic [63:0]  dft_x2;
  logic [2:0][127:0] dft_words;

  if (STREAMS == 3) begin : g_dft_parallel
    assign dft_valid = busy && pass == 4'd0;
    assign dft_half = sub;
    assign dft_x0 = sub ? taps[0][2][127:64] : taps[0][2][63:0];
    assign dft_x1 = sub ? taps[1][2][127:64] : taps[1][2][63:0];
    assign dft_x2 = sub ? taps[2][2][127:64] : taps[2][2][63:0];
  end else begin : g_dft_serial
    logic [3:0] slot;

    // A row's three words sit at taps 5, 4, 3 when lanes 0 and 1 are taken, and at 6, 5, 4 one slot later.
    assign slot = SLOT_CYCLES == 1 ? phase : phase >> 1;
    assign dft_half = slot == 4'd0 || slot == 4'd3;
    assign dft_valid = busy && pass == 4'd0 && !sub && (dft_half || slot == 4'd2 || slot == 4'd5);
    assign dft_x0 = dft_half ? taps[0][6][127:64] : taps[0][5][63:0];
    assign dft_x1 = dft_half ? taps[0][5][127:64] : taps[0][4][63:0];
    assign dft_x2 = dft_half ? taps[0][4][127:64] : taps[0][3][63:0];
  end

  xform_dft3 #(
    .SLOT_CYCLES (SLOT_CYCLES),
    .DELAY_LAST  (STREAMS == 1)
  ) u_dft3 (
    .clk   (clk),
    .rst   (rst),
    .valid (dft_valid),
    .half  (dft_half),
    .x0    (dft_x0),
    .x1    (dft_x1),
    .x2    (dft_x2),
    .shift (shift),
    .word0 (dft_words[0]),
    .word1 (dft_words[1]),
    .word2 (dft_words[2])
  );

  // BANK REQUESTS
  logic [2:0][127:0] write_words;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      if (pass == 4'd0) begin
        write_words[g] = STREAMS == 3 ? dft_words[g] : tower(dft_words, write_group);
      end else begin
        write_words[g] = STREAMS == 3 ? lane_words[g] : lane_words[0];
      end
    end
  end

  always_comb begin
    class_now = 2'd0;
    if (write_issue) begin
      for (int g = 0; g < STREAMS; g++) begin
        class_now = larger(class_now, word_class(write_words[g]));
      end
    end
  end

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      logic reads;
      logic writes;
      reads = read_issue && (STREAMS == 3 || read_group == 2'(g));
      writes = write_issue && (STREAMS == 3 || write_group == 2'(g));
      eng_ce[g] = reads || writes;
      eng_we[g] = writes;
      eng_row[g] = {stream_q[2], writes ? write_row : read_row};
      eng_wdata[g] = write_words[g];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(dbg_req && busy))
      else $error("twiddle access while the engine is busy");
      assert (!(start && busy))
      else $error("start while busy");
      assert (!(read_issue && write_issue && (STREAMS == 3 || read_group == write_group)))
      else $error("read and write of one tower in one cycle");
    end
  end

  assert property (@(posedge clk) disable iff (rst)
    (fetch_pending[1] || (debug_pending[1] && debug_reading[1])) |-> $past(twiddle_ce))
  else $error("twiddle read data taken without an access");

endmodule
