// Filter engine that runs pair jobs against its history macro with two complex-by-real MACs.
module decim_fir #(
  parameter int ENGINE = 0,
  parameter int LEVEL_BITS = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,
  input  logic                  mode,
  input  logic                  job_valid,
  input  logic [63:0]           job_pair,
  input  logic                  job_first,
  input  logic [3:0]            job_pointer,
  input  logic [2:0]            job_stream,
  input  logic [LEVEL_BITS-1:0] job_level,
  output logic                  job_take,
  input  logic                  side_valid,
  input  logic                  side_write,
  input  logic [7:0]            side_addr,
  input  logic [63:0]           side_wdata,
  output logic                  mem_ce,
  output logic                  mem_we,
  output logic [7:0]            mem_addr,
  output logic [63:0]           mem_wdata,
  input  logic [63:0]           mem_rdata,
  output logic                  out_valid,
  output logic [2:0]            out_stream,
  output logic [LEVEL_BITS-1:0] out_level,
  output logic                  out_first,
  output logic [31:0]           out_data
);

  typedef enum logic [1:0] {
    HALF_A,
    HALF_B,
    CHANNEL
  } filter_t;

  // FILTER OF A STAGE
  filter_t    head_filter;
  logic [4:0] head_base;
  logic [3:0] head_mask;
  logic [3:0] head_last;
  logic [2:0] head_stage;

  assign head_stage = 3'(2 * job_level + ENGINE);

  always_comb begin
    case (head_stage)
      3'd0, 3'd1: head_filter = HALF_A;
      3'd2: head_filter = mode ? HALF_A : HALF_B;
      3'd3: head_filter = mode ? HALF_B : CHANNEL;
      default: head_filter = CHANNEL;
    endcase

    case (head_filter)
      HALF_A: begin
        head_base = (head_stage == 3'd2) ? 5'd4 : 5'd0;
        head_mask = 4'd3;
        head_last = 4'd3;
      end
      HALF_B: begin
        head_base = 5'd8;
        head_mask = 4'd7;
        head_last = 4'd5;
      end
      default: begin
        head_base = 5'd16;
        head_mask = 4'd15;
        head_last = 4'd15;
      end
    endcase
  end

  // JOB SEQUENCE
  // The take cycle writes the new pair over the oldest word, and the
  // following cycles read the older words, newest first.
  logic       take;
  logic       busy;
  logic [3:0] count;
  logic [3:0] last;
  logic [3:0] pointer;
  logic [4:0] base;
  logic [3:0] mask;
  filter_t    filter;
  logic [2:0] stream;
  logic [LEVEL_BITS-1:0] level;
  logic       first;
  logic [3:0] offset;

  assign take = job_valid && !busy && !flush;
  assign job_take = take;

  always_ff @(posedge clk) begin
    if (rst || flush)
      busy <= 1'b0;
    else if (take)
      busy <= 1'b1;
    else if (count == last)
      busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take)
      count <= 4'd1;
    else if (busy)
      count <= count + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      last <= head_last;
      pointer <= job_pointer;
      base <= head_base;
      mask <= head_mask;
      filter <= head_filter;
      stream <= job_stream;
      level <= job_level;
      first <= job_first;
    end
  end

  assign offset = (pointer - count) & mask;

  // MACRO REQUEST
  logic       request;
  logic       request_write;
  logic [7:0] request_addr;

  assign request = side_valid || take || busy;
  assign request_write = side_valid ? side_write : take;

  always_comb begin
    if (side_valid)
      request_addr = side_addr;
    else if (take)
      request_addr = {job_stream, head_base | {1'b0, job_pointer & head_mask}};
    else
      request_addr = {stream, base | {1'b0, offset}};
  end

  always_ff @(posedge clk) begin
    if (rst)
      mem_ce <= 1'b0;
    else
      mem_ce <= request;
  end

  always_ff @(posedge clk) begin
    if (request) begin
      mem_we <= request_write;
      mem_addr <= request_addr;
    end
  end

  // The write data register keeps the new pair until the next write, at
  // least four cycles later, so the MACs take the pair from it.
  always_ff @(posedge clk) begin
    if (request_write)
      mem_wdata <= side_valid ? side_wdata : job_pair;
  end

  // TERM TRACKING
  logic       issue_valid;
  logic [3:0] issue_count;
  logic       issue_last;
  logic       fetch_valid;
  logic [3:0] fetch_count;
  logic       fetch_last;
  filter_t    fetch_filter;
  logic [2:0] fetch_stream;
  logic [LEVEL_BITS-1:0] fetch_level;
  logic       fetch_first;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      issue_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      issue_valid <= take || busy;
      fetch_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (take || busy) begin
      issue_count <= take ? 4'd0 : count;
      issue_last <= busy && (count == last);
    end
  end

  // The job registers still hold this job one cycle after its last read.
  always_ff @(posedge clk) begin
    if (issue_valid) begin
      fetch_count <= issue_count;
      fetch_last <= issue_last;
      fetch_filter <= filter;
      fetch_stream <= stream;
      fetch_level <= level;
      fetch_first <= first;
    end
  end

  // COEFFICIENTS
  // Word k holds taps 2k (its second sample) and 2k + 1 (its first).
  function automatic logic [31:0] taps(input filter_t kind, input logic [3:0] k);
    case ({kind, k})
      {HALF_A, 4'd0}: return {-16'sd1024, 16'sd0};
      {HALF_A, 4'd1}: return {16'sd9216, 16'sd16384};
      {HALF_A, 4'd2}: return {16'sd9216, 16'sd0};
      {HALF_A, 4'd3}: return {-16'sd1024, 16'sd0};
      {HALF_B, 4'd0}: return {16'sd192, 16'sd0};
      {HALF_B, 4'd1}: return {-16'sd1600, 16'sd0};
      {HALF_B, 4'd2}: return {16'sd9600, 16'sd16384};
      {HALF_B, 4'd3}: return {16'sd9600, 16'sd0};
      {HALF_B, 4'd4}: return {-16'sd1600, 16'sd0};
      {HALF_B, 4'd5}: return {16'sd192, 16'sd0};
      {CHANNEL, 4'd0}: return {-16'sd1, 16'sd6};
      {CHANNEL, 4'd1}: return {16'sd12, -16'sd30};
      {CHANNEL, 4'd2}: return {-16'sd63, 16'sd72};
      {CHANNEL, 4'd3}: return {16'sd213, -16'sd101};
      {CHANNEL, 4'd4}: return {-16'sd542, 16'sd25};
      {CHANNEL, 4'd5}: return {16'sd1162, 16'sd367};
      {CHANNEL, 4'd6}: return {-16'sd2312, -16'sd1717};
      {CHANNEL, 4'd7}: return {16'sd5553, 16'sd13740};
      {CHANNEL, 4'd8}: return {16'sd13740, 16'sd5553};
      {CHANNEL, 4'd9}: return {-16'sd1717, -16'sd2312};
      {CHANNEL, 4'd10}: return {16'sd367, 16'sd1162};
      {CHANNEL, 4'd11}: return {16'sd25, -16'sd542};
      {CHANNEL, 4'd12}: return {-16'sd101, 16'sd213};
      {CHANNEL, 4'd13}: return {16'sd72, -16'sd63};
      {CHANNEL, 4'd14}: return {-16'sd30, 16'sd12};
      {CHANNEL, 4'd15}: return {16'sd6, -16'sd1};
      default: return '0;
    endcase
  endfunction

  // WORD AND TAPS
  logic        word_valid;
  logic [63:0] word;
  logic [31:0] word_taps;
  logic        word_start;
  logic        word_last;
  logic [2:0]  word_stream;
  logic [LEVEL_BITS-1:0] word_level;
  logic        word_first;

  always_ff @(posedge clk) begin
    if (rst || flush)
      word_valid <= 1'b0;
    else
      word_valid <= fetch_valid;
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      word <= (fetch_count == 4'd0) ? mem_wdata : mem_rdata;
      word_taps <= taps(fetch_filter, fetch_count);
      word_start <= (fetch_count == 4'd0);
      word_last <= fetch_last;
      word_stream <= fetch_stream;
      word_level <= fetch_level;
      word_first <= fetch_first;
    end
  end

  assert property (@(posedge clk) disable iff (rst) (fetch_valid && fetch_count != 4'd0) |-> $past(mem_ce))
    else $error("decim_fir: history read data taken without an access");

  // PARTIAL PRODUCTS
  // Each product is split on the tap's bytes: signed high, unsigned low.
  logic signed [15:0] second_i;
  logic signed [15:0] second_q;
  logic signed [15:0] first_i;
  logic signed [15:0] first_q;
  logic signed [7:0]  second_high;
  logic signed [8:0]  second_low;
  logic signed [7:0]  first_high;
  logic signed [8:0]  first_low;

  assign first_i = word[15:0];
  assign first_q = word[31:16];
  assign second_i = word[47:32];
  assign second_q = word[63:48];
  assign second_high = word_taps[31:24];
  assign second_low = {1'b0, word_taps[23:16]};
  assign first_high = word_taps[15:8];
  assign first_low = {1'b0, word_taps[7:0]};

  logic               part_valid;
  logic               part_start;
  logic               part_last;
  logic [2:0]         part_stream;
  logic [LEVEL_BITS-1:0] part_level;
  logic               part_first;
  logic signed [23:0] second_i_high;
  logic signed [24:0] second_i_low;
  logic signed [23:0] second_q_high;
  logic signed [24:0] second_q_low;
  logic signed [23:0] first_i_high;
  logic signed [24:0] first_i_low;
  logic signed [23:0] first_q_high;
  logic signed [24:0] first_q_low;

  always_ff @(posedge clk) begin
    if (rst || flush)
      part_valid <= 1'b0;
    else
      part_valid <= word_valid;
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      part_start <= word_start;
      part_last <= word_last;
      part_stream <= word_stream;
      part_level <= word_level;
      part_first <= word_first;
      second_i_high <= second_i * second_high;
      second_i_low <= second_i * second_low;
      second_q_high <= second_q * second_high;
      second_q_low <= second_q * second_low;
      first_i_high <= first_i * first_high;
      first_i_low <= first_i * first_low;
      first_q_high <= first_q * first_high;
      first_q_low <= first_q * first_low;
    end
  end

  // TERM SUMS
  logic               term_valid;
  logic               term_start;
  logic               term_last;
  logic [2:0]         term_stream;
  logic [LEVEL_BITS-1:0] term_level;
  logic               term_first;
  logic signed [31:0] term_i;
  logic signed [31:0] term_q;

  always_ff @(posedge clk) begin
    if (rst || flush)
      term_valid <= 1'b0;
    else
      term_valid <= part_valid;
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      term_start <= part_start;
      term_last <= part_last;
      term_stream <= part_stream;
      term_level <= part_level;
      term_first <= part_first;
      term_i <= ((32'(second_i_high) + 32'(first_i_high)) <<< 8) + 32'(second_i_low) + 32'(first_i_low);
      term_q <= ((32'(second_q_high) + 32'(first_q_high)) <<< 8) + 32'(second_q_low) + 32'(first_q_low);
    end
  end

  // ACCUMULATION
  // The largest sum is 32768 times the CF's absolute tap sum of 51832,
  // below 2^31, so 32 bits hold every sum exactly.
  localparam logic signed [31:0] HALF = 32'sd16384;

  logic               sum_done;
  logic [2:0]         sum_stream;
  logic [LEVEL_BITS-1:0] sum_level;
  logic               sum_first;
  logic signed [31:0] sum_i;
  logic signed [31:0] sum_q;

  always_ff @(posedge clk) begin
    if (rst || flush)
      sum_done <= 1'b0;
    else
      sum_done <= term_valid && term_last;
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      sum_i <= (term_start ? HALF : sum_i) + term_i;
      sum_q <= (term_start ? HALF : sum_q) + term_q;
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid && term_last) begin
      sum_stream <= term_stream;
      sum_level <= term_level;
      sum_first <= term_first;
    end
  end

  // RESULT
  function automatic logic [15:0] saturate(input logic signed [16:0] scaled);
    if (scaled > 17'sd32767)
      return 16'h7fff;
    else if (scaled < -17'sd32768)
      return 16'h8000;
    else
      return scaled[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst || flush)
      out_valid <= 1'b0;
    else
      out_valid <= sum_done;
  end

  always_ff @(posedge clk) begin
    if (sum_done) begin
      out_stream <= sum_stream;
      out_level <= sum_level;
      out_first <= sum_first;
      out_data <= {saturate(sum_q[31:15]), saturate(sum_i[31:15])};
    end
  end

endmodule
