// Output unit that reads a stream's bins in frequency order and sends two a beat.
module bin_out (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [2:0]       stream,
  input  logic [4:0]       exponent,
  input  logic [10:0]      start_bin,
  output logic             done,
  output logic             busy,
  output logic [2:0]       out_ce,
  output logic [2:0][7:0]  out_row,
  output logic [2:0][1:0]  out_lane,
  output logic [1:0]       out_bank,
  input  logic [2:0][31:0] out_rdata,
  output logic [63:0]      m_axis_bin_tdata,
  output logic [7:0]       m_axis_bin_tkeep,
  output logic [7:0]       m_axis_bin_tuser,
  output logic             m_axis_bin_tlast,
  output logic             m_axis_bin_tvalid,
  input  logic             m_axis_bin_tready
);

  localparam int BEATS = 420;
  localparam int SLOTS = 4;     // output register, queue and reads in flight

  function automatic logic [8:0] bitrev9(input logic [8:0] value);
    for (int i = 0; i < 9; i++) bitrev9[i] = value[8 - i];
  endfunction

  // Sum of base-4 digits keeps the residue mod 3
  function automatic logic [1:0] residue3(input logic [10:0] value);
    logic [4:0] sum;
    sum = 5'(value[1:0]) + 5'(value[3:2]) + 5'(value[5:4]) + 5'(value[7:6]) + 5'(value[9:8]) + 5'(value[10]);
    return 2'(sum % 5'd3);
  endfunction

  function automatic logic [1:0] next_group(input logic [1:0] value);
    return value == 2'd2 ? 2'd0 : value + 2'd1;
  endfunction

  // STREAM
  logic       reading;
  logic [8:0] beat;
  logic [1:0] first_group;      // k mod 3 of the beat's first bin
  logic [8:0] first_point;      // k mod 512 of the beat's first bin
  logic [8:0] second_point;
  logic [2:0] stream_q;
  logic [4:0] exponent_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_q <= '0;
      exponent_q <= '0;
    end else if (start) begin
      stream_q <= stream;
      exponent_q <= exponent;
    end
  end

  // READ REQUESTS
  logic       issue;
  logic       last_beat;
  logic [1:0] second_group;
  logic [8:0] first_address;
  logic [8:0] second_address;
  logic [2:0] occupancy;
  logic       flight1;
  logic       flight2;
  logic [1:0] flight1_group;
  logic [1:0] flight2_group;
  logic       flight1_last;
  logic       flight2_last;
  logic [1:0] queue_count;

  assign occupancy = 3'(m_axis_bin_tvalid) + 3'(queue_count) + 3'(flight1) + 3'(flight2);
  assign issue = reading && occupancy < 3'(SLOTS);
  assign last_beat = beat == 9'(BEATS - 1);

  assign second_group = next_group(first_group);
  assign first_address = bitrev9(first_point);
  assign second_address = bitrev9(second_point);

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      if (first_group == 2'(g)) begin
        out_ce[g] = issue;
        out_row[g] = {stream_q[2], first_address[8:2]};
        out_lane[g] = first_address[1:0];
      end else begin
        out_ce[g] = issue && second_group == 2'(g) && !last_beat;
        out_row[g] = {stream_q[2], second_address[8:2]};
        out_lane[g] = second_address[1:0];
      end
    end
  end

  assign out_bank = stream_q[1:0];

  always_ff @(posedge clk) begin
    if (rst) reading <= 1'b0;
    else if (start) reading <= 1'b1;
    else if (issue && last_beat) reading <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat <= '0;
      first_group <= residue3(start_bin);
      first_point <= start_bin[8:0];
      second_point <= start_bin[8:0] + 9'd1;
    end else if (issue) begin
      beat <= beat + 9'd1;
      first_group <= next_group(second_group);
      first_point <= first_point + 9'd2;
      second_point <= second_point + 9'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flight1 <= 1'b0;
      flight2 <= 1'b0;
    end else begin
      flight1 <= issue;
      flight2 <= flight1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      flight1_group <= first_group;
      flight1_last <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (flight1) begin
      flight2_group <= flight1_group;
      flight2_last <= flight1_last;
    end
  end

  // LANDING
  logic [63:0] landed;
  logic [31:0] first_bin;
  logic [31:0] second_bin;

  assign first_bin = out_rdata[flight2_group];
  assign second_bin = flight2_last ? 32'd0 : out_rdata[next_group(flight2_group)];
  assign landed = {second_bin, first_bin};

  // SKID QUEUE
  // Reads cannot be stalled once issued, so every read in flight already
  // owns a slot here or in the output register.
  logic [63:0] queue_data [SLOTS - 1];
  logic        queue_last [SLOTS - 1];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic        accept;
  logic        output_free;
  logic        push;
  logic        pop;

  assign accept = m_axis_bin_tvalid && m_axis_bin_tready;
  assign output_free = !m_axis_bin_tvalid || m_axis_bin_tready;
  assign pop = output_free && queue_count != 2'd0;
  assign push = flight2 && !(output_free && queue_count == 2'd0);

  always_ff @(posedge clk) begin
    if (push) begin
      queue_data[write_index] <= landed;
      queue_last[write_index] <= flight2_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      queue_count <= '0;
    end else begin
      if (push) write_index <= write_index == 2'(SLOTS - 2) ? 2'd0 : write_index + 2'd1;
      if (pop) read_index <= read_index == 2'(SLOTS - 2) ? 2'd0 : read_index + 2'd1;
      if (push != pop) queue_count <= pop ? queue_count - 2'd1 : queue_count + 2'd1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) m_axis_bin_tvalid <= 1'b0;
    else if (output_free) m_axis_bin_tvalid <= queue_count != 2'd0 || flight2;
  end

  // Data and user fields are reset too, because the port stays low during reset
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_bin_tdata <= '0;
      m_axis_bin_tlast <= 1'b0;
    end else if (pop) begin
      m_axis_bin_tdata <= queue_data[read_index];
      m_axis_bin_tlast <= queue_last[read_index];
    end else if (output_free && flight2) begin
      m_axis_bin_tdata <= landed;
      m_axis_bin_tlast <= flight2_last;
    end
  end

  assign m_axis_bin_tkeep = {{4{m_axis_bin_tvalid && !m_axis_bin_tlast}}, {4{m_axis_bin_tvalid}}};
  assign m_axis_bin_tuser = {exponent_q, stream_q};

  // DONE
  always_ff @(posedge clk) begin
    if (rst) done <= 1'b0;
    else done <= accept && m_axis_bin_tlast;
  end

  always_ff @(posedge clk) begin
    if (rst) busy <= 1'b0;
    else if (start) busy <= 1'b1;
    else if (accept && m_axis_bin_tlast) busy <= 1'b0;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && start) begin
      assert (!busy)
      else $error("bin_out: start while busy");
    end
    if (!rst && push) begin
      assert (queue_count != 2'(SLOTS - 1))
      else $error("bin_out: skid queue overflow");
    end
  end

endmodule
