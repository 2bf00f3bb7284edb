// Register queue of filter jobs, read from the head without delay.
module decim_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             flush,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  localparam int INDEX = $clog2(DEPTH);

  logic [INDEX:0]   level;

  logic [WIDTH-1:0] entry [DEPTH];
  logic [INDEX-1:0] write_index;
  logic [INDEX-1:0] read_index;

  // STORAGE
  always_ff @(posedge clk) begin
    if (push)
      entry[write_index] <= push_data;
  end

  assign head = entry[read_index];

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst || flush)
      write_index <= '0;
    else if (push)
      write_index <= write_index + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      read_index <= '0;
    else if (pop)
      read_index <= read_index + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst || flush)
      level <= '0;
    else if (push != pop)
      level <= pop ? level - 1'b1 : level + 1'b1;
  end

  assign empty = (level == '0);
  assign full = (level == DEPTH[INDEX:0]);

  // CHECKS
  assert property (@(posedge clk) disable iff (rst || flush) !(push && full && !pop))
    else $error("decim_queue: push into a full queue");
  assert property (@(posedge clk) disable iff (rst || flush) !(pop && empty))
    else $error("decim_queue: pop from an empty queue");

endmodule
