// Butterfly stream of the transform engine with its delay lines.
module xform_lane #(
  parameter int GROUPS = 3,                 // groups interleaved in the word stream
  parameter int SLOT_CYCLES = 1             // cycles per word
) (
  input  logic                      clk,
  input  logic                      advance,      // last cycle of a slot
  input  logic                      first_cycle,  // first of two cycles of a slot
  input  logic                      sub,          // butterfly lane within a half word
  input  logic [127:0]              in_word,
  input  logic                      big,          // spans of 4 and more
  input  logic                      single,       // span 1
  input  logic                      b_phase,
  input  logic [3:0][31:0]          twiddles,
  input  logic [1:0]                shift,
  input  logic                      write_sum,
  output logic [2*GROUPS:0][127:0]  taps,
  output logic [127:0]              write_word
);

  localparam int UNITS = 2 / SLOT_CYCLES;
  localparam int G = GROUPS;

  logic [UNITS-1:0][31:0] sums;
  logic [UNITS-1:0][31:0] differences;
  logic [G:0][127:0]      results;            // {d1, d0, s1, s0}
  logic [G:1][63:0]       late_differences;   // results G + 1 to 2G
  logic [2*G-1:0][127:0]  early_taps;
  logic [127:0]           last_tap;

  function automatic logic [31:0] lane(input logic [127:0] word, input int index);
    return word[32 * index +: 32];
  endfunction

  // INPUT DELAY LINE
  always_ff @(posedge clk) begin
    if (advance) begin
      early_taps[0] <= in_word;
      for (int i = 1; i < 2 * G; i++) begin
        early_taps[i] <= early_taps[i-1];
      end
    end
  end

  // The last tap feeds only lanes 2 and 3, except where the three-point pass reads it whole.
  if (G == 1) begin : g_full_last
    always_ff @(posedge clk) begin
      if (advance) begin
        last_tap <= early_taps[2*G-1];
      end
    end
  end else begin : g_half_last
    logic [63:0] last_high;

    always_ff @(posedge clk) begin
      if (advance) begin
        last_high <= early_taps[2*G-1][127:64];
      end
    end

    assign last_tap = {last_high, 64'd0};
  end

  assign taps = {last_tap, early_taps};

  // BUTTERFLIES
  for (genvar k = 0; k < UNITS; k++) begin : g_unit
    logic        position;
    logic [31:0] upper;
    logic [31:0] lower;

    assign position = SLOT_CYCLES == 1 ? 1'(k) : sub;

    always_comb begin
      if (big && b_phase) begin
        upper = lane(taps[G], int'(position));
        lower = lane(taps[0], int'(position));
      end else if (big) begin
        upper = lane(taps[2*G], 2 + int'(position));
        lower = lane(taps[G], 2 + int'(position));
      end else if (single) begin
        upper = lane(taps[G], 2 * int'(position));
        lower = lane(taps[G], 2 * int'(position) + 1);
      end else begin
        upper = lane(taps[G], int'(position));
        lower = lane(taps[G], 2 + int'(position));
      end
    end

    xform_bfly u_bfly (
      .clk        (clk),
      .upper      (upper),
      .lower      (lower),
      .twiddle    (twiddles[{!b_phase, position}]),
      .shift      (shift),
      .sum        (sums[k]),
      .difference (differences[k])
    );
  end

  // RESULT LINE
  logic [127:0] new_results;

  if (SLOT_CYCLES == 1) begin : g_pair
    assign new_results = {differences[1], differences[0], sums[1], sums[0]};
  end else begin : g_serial
    logic [63:0] first_results;

    always_ff @(posedge clk) begin
      if (first_cycle) begin
        first_results <= {differences[0], sums[0]};
      end
    end

    assign new_results = {differences[0], first_results[63:32], sums[0], first_results[31:0]};
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      results[0] <= new_results;
      for (int i = 1; i <= G; i++) begin
        results[i] <= results[i-1];
      end
      late_differences[1] <= results[G][127:64];
      for (int i = 2; i <= G; i++) begin
        late_differences[i] <= late_differences[i-1];
      end
    end
  end

  // WRITE WORD
  always_comb begin
    if (big && write_sum) begin
      write_word = {results[0][63:0], results[G][63:0]};
    end else if (big) begin
      write_word = {results[G][127:64], late_differences[G]};
    end else if (single) begin
      write_word = {results[G][127:96], results[G][63:32], results[G][95:64], results[G][31:0]};
    end else begin
      write_word = results[G];
    end
  end

endmodule
