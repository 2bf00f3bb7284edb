// Capture of decimated samples into the banks in Good-Thomas order.
module capture (
  input  logic             clk,
  input  logic             rst,
  input  logic             cap_active,
  input  logic             mode_run,
  input  logic [1:0]       format,
  input  logic [15:0]      cap_offset,
  input  logic             dec_valid,
  input  logic [2:0]       dec_stream,
  input  logic [31:0]      dec_data,
  input  logic             dec_first,
  output logic             cap_done,
  output logic [7:0][1:0]  cap_class,
  output logic             cap_ce,
  output logic             cap_we,
  output logic [1:0]       cap_group,
  output logic [1:0]       cap_bank,
  output logic [7:0]       cap_row,
  output logic [127:0]     cap_wdata,
  input  logic [127:0]     cap_rdata
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [1:0]  group;         // n1
    logic [2:0]  stream;
    logic [8:0]  point;         // n2
    logic [31:0] value;         // {Q, I} after the repetition shift
    logic        first_pass;
    logic        last_pass;
  } entry_t;

  // Class from the top three bits of a 16-bit value
  function automatic logic [1:0] scale_class(input logic [2:0] top);
    if (top == 3'b000 || top == 3'b111) return 2'd0;
    if (top[2:1] == 2'b00 || top[2:1] == 2'b11) return 2'd1;
    return 2'd2;
  endfunction

  // INPUT REGISTER
  logic        sample_valid;
  logic [2:0]  sample_stream;
  logic [31:0] sample_data;
  logic        sample_first;

  always_ff @(posedge clk) begin
    if (rst) sample_valid <= 1'b0;
    else sample_valid <= dec_valid && cap_active;
  end

  always_ff @(posedge clk) begin
    sample_stream <= dec_stream;
    sample_data <= dec_data;
    sample_first <= dec_first;
  end

  // STREAM COUNTERS
  logic [7:0]        started;
  logic [7:0]        finished;
  logic [7:0][15:0]  skip;          // samples left before the window
  logic [7:0][1:0]   group;
  logic [7:0][8:0]   point;
  logic [7:0][1:0]   repetition;

  logic        fresh;
  logic        take;
  logic [15:0] skip_now;
  logic [1:0]  group_now;
  logic [8:0]  point_now;
  logic [1:0]  repetition_now;
  logic        in_window;
  logic        end_of_pass;
  logic        last_pass;
  logic [15:0] skip_next;
  logic [1:0]  group_next;
  logic [8:0]  point_next;
  logic [1:0]  repetition_next;

  assign fresh = !started[sample_stream];
  assign take = sample_valid && !finished[sample_stream] && (started[sample_stream] || sample_first);

  assign skip_now = fresh ? cap_offset : skip[sample_stream];
  assign group_now = fresh ? 2'd0 : group[sample_stream];
  assign point_now = fresh ? 9'd0 : point[sample_stream];
  assign repetition_now = fresh ? 2'd0 : repetition[sample_stream];

  assign in_window = skip_now == 16'd0;

  // Index 1535 is n1 = 1, n2 = 341
  assign end_of_pass = group_now == 2'd1 && point_now == 9'd341;

  // Last repetition 0, 1 or 3
  assign last_pass = repetition_now == {format[1], |format};

  always_comb begin
    skip_next = skip_now;
    group_next = group_now;
    point_next = point_now;
    repetition_next = repetition_now;
    if (!in_window) begin
      skip_next = skip_now - 16'd1;
    end else begin
      case (group_now)
        2'd0:    group_next = 2'd2;
        2'd1:    group_next = 2'd0;
        default: group_next = 2'd1;
      endcase
      point_next = point_now + 9'd171;
      if (end_of_pass) repetition_next = repetition_now + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= '0;
      finished <= '0;
    end else if (!cap_active) begin
      started <= '0;
      finished <= '0;
    end else if (take) begin
      started[sample_stream] <= 1'b1;
      if (in_window && end_of_pass && last_pass) finished[sample_stream] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      skip[sample_stream] <= skip_next;
      group[sample_stream] <= group_next;
      point[sample_stream] <= point_next;
      repetition[sample_stream] <= repetition_next;
    end
  end

  // QUEUE
  entry_t                   queue [DEPTH];
  logic [1:0]               write_index;
  logic [1:0]               read_index;
  logic [2:0]               queue_count;
  logic                     push;
  logic                     pop;
  entry_t                   incoming;
  entry_t                   head;

  assign incoming.group = group_now;
  assign incoming.stream = sample_stream;
  assign incoming.point = point_now;
  assign incoming.value[15:0] = $signed(sample_data[15:0]) >>> format;
  assign incoming.value[31:16] = $signed(sample_data[31:16]) >>> format;
  assign incoming.first_pass = repetition_now == 2'd0;
  assign incoming.last_pass = last_pass;

  assign push = take && in_window;
  assign head = queue[read_index];

  always_ff @(posedge clk) begin
    if (push) queue[write_index] <= incoming;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
    end else begin
      if (push) write_index <= write_index + 2'd1;
      if (pop) read_index <= read_index + 2'd1;
      if (push != pop) queue_count <= pop ? queue_count - 3'd1 : queue_count + 3'd1;
    end
  end

  // READ, MODIFY, WRITE
  // A sample is read in cycle t and its word is written from a register in
  // t + 4. Reads wait while a write holds the port, so the port alternates in
  // runs of up to four.
  entry_t        stage1;
  entry_t        stage2;
  entry_t        stage3;
  logic          stage1_valid;
  logic          stage2_valid;
  logic          stage3_valid;
  logic [127:0]  word;
  logic [31:0]   old_lane;
  logic [31:0]   new_lane;
  logic          write_valid;
  logic [1:0]    write_group;
  logic [2:0]    write_stream;
  logic [6:0]    write_row;
  logic [1:0]    write_class;
  logic          class_valid;
  logic [1:0]    class_low;
  logic [1:0]    class_high;
  logic [1:0]    class_lane;
  logic [11:0]   head_word;
  logic [11:0]   stage1_word;
  logic [11:0]   stage2_word;
  logic [11:0]   stage3_word;
  logic          conflict;

  // Samples n and n + 3 of a stream share a word, so a read waits for any
  // earlier write to the same word.
  assign head_word = {head.group, head.stream, head.point[8:2]};
  assign stage1_word = {stage1.group, stage1.stream, stage1.point[8:2]};
  assign stage2_word = {stage2.group, stage2.stream, stage2.point[8:2]};
  assign stage3_word = {stage3.group, stage3.stream, stage3.point[8:2]};
  assign conflict = (stage1_valid && stage1_word == head_word) || (stage2_valid && stage2_word == head_word) || (stage3_valid && stage3_word == head_word);

  assign pop = queue_count != 3'd0 && !write_valid && !conflict;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      stage1_valid <= pop;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      write_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) stage1 <= head;
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) stage2 <= stage1;
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) stage3 <= stage2;
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) word <= cap_rdata;
  end

  assign old_lane = word[32 * stage3.point[1:0] +: 32];
  assign new_lane[15:0] = stage3.first_pass ? stage3.value[15:0] : old_lane[15:0] + stage3.value[15:0];
  assign new_lane[31:16] = stage3.first_pass ? stage3.value[31:16] : old_lane[31:16] + stage3.value[31:16];

  // Class of the new lane
  assign class_low = scale_class(new_lane[15:13]);
  assign class_high = scale_class(new_lane[31:29]);
  assign class_lane = class_high > class_low ? class_high : class_low;

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      write_group <= stage3.group;
      write_stream <= stage3.stream;
      write_row <= stage3.point[8:2];
      write_class <= class_lane;
      // Lane by lane with fixed selects: a variable part-select written over
      // the whole word was lost in one simulator's reading of the netlist.
      for (int lane = 0; lane < 4; lane++)
        cap_wdata[32 * lane +: 32] <= stage3.point[1:0] == 2'(lane) ? new_lane : word[32 * lane +: 32];
    end
  end

  assign cap_ce = pop || write_valid;
  assign cap_we = write_valid;
  assign cap_group = write_valid ? write_group : head.group;
  assign cap_bank = write_valid ? write_stream[1:0] : head.stream[1:0];
  assign cap_row = write_valid ? {write_stream[2], write_row} : {head.stream[2], head.point[8:2]};

  // SCALING CLASS
  always_ff @(posedge clk) begin
    if (rst) class_valid <= 1'b0;
    else class_valid <= stage3_valid && stage3.last_pass;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (take && fresh && sample_stream == 3'(s)) cap_class[s] <= 2'd0;
      else if (class_valid && write_stream == 3'(s) && write_class > cap_class[s]) cap_class[s] <= write_class;
    end
  end

  // DONE
  assign cap_done = (&(finished | (mode_run ? 8'hF0 : 8'h00))) && queue_count == 3'd0 && !stage1_valid && !stage2_valid && !stage3_valid && !write_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && push) begin
      assert (queue_count != 3'(DEPTH) || pop)
      else $error("capture: queue overflow");
    end
  end

endmodule
