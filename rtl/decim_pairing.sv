// Pairing of filter stage inputs, one holding register and write pointer a context.
module decim_pairing #(
  parameter int CONTEXTS = 8
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        flush,
  input  logic                        in_valid,
  input  logic [$clog2(CONTEXTS)-1:0] in_context,
  input  logic [31:0]                 in_data,
  input  logic                        in_first,
  output logic                        pair_valid,
  output logic [63:0]                 pair_data,
  output logic                        pair_first,
  output logic [3:0]                  pair_pointer
);

  logic [CONTEXTS-1:0] held;
  logic [CONTEXTS-1:0] held_first;
  logic [31:0]         held_data [CONTEXTS];
  logic [3:0]          pointer [CONTEXTS];
  logic                complete;

  // A marked sample always opens a new pair and drops a waiting first sample.
  assign complete = in_valid && !in_first && held[in_context];

  assign pair_valid = complete;
  assign pair_data = {in_data, held_data[in_context]};
  assign pair_first = held_first[in_context];
  assign pair_pointer = pointer[in_context];

  for (genvar c = 0; c < CONTEXTS; c++) begin : slot
    logic hit;

    assign hit = in_valid && (in_context == c);

    always_ff @(posedge clk) begin
      if (rst || flush)
        held[c] <= 1'b0;
      else if (hit)
        held[c] <= !complete;
    end

    always_ff @(posedge clk) begin
      if (hit && !complete) begin
        held_first[c] <= in_first;
        held_data[c] <= in_data;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || flush)
        pointer[c] <= '0;
      else if (hit && complete)
        pointer[c] <= pointer[c] + 1'b1;
    end
  end

endmodule
