// Two-stage transit register pipe for the 256-bit bus that crosses the block.
module txp_pipe #(
  parameter int SLICE_BITS = 16  // data bits behind each clock gate
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [255:0] txp_in_data,
  input  logic         txp_in_valid,
  output logic [255:0] txp_out_data,
  output logic         txp_out_valid
);

  localparam int SLICES = 256 / SLICE_BITS;

  logic [SLICES-1:0] gclk_first;
  logic [SLICES-1:0] gclk_second;
  logic [255:0]      data_first;
  logic              valid_first;

  // VALID STAGES
  always_ff @(posedge clk) begin
    valid_first <= txp_in_valid;
  end

  always_ff @(posedge clk) begin
    txp_out_valid <= valid_first;
  end

  // DATA STAGES
  // Each slice has its own pair of gates. A gate with one slice behind it
  // drives its flops directly after the clock tree is built, so the bus is
  // clocked with the other gated registers and not behind a subtree of its own.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    clock_gate u_gate_first (
      .clk     (clk),
      .en      (txp_in_valid),
      .test_en (scan_en),
      .gclk    (gclk_first[slice])
    );

    always_ff @(posedge gclk_first[slice]) begin
      data_first[slice*SLICE_BITS +: SLICE_BITS] <= txp_in_data[slice*SLICE_BITS +: SLICE_BITS];
    end

    clock_gate u_gate_second (
      .clk     (clk),
      .en      (valid_first),
      .test_en (scan_en),
      .gclk    (gclk_second[slice])
    );

    always_ff @(posedge gclk_second[slice]) begin
      txp_out_data[slice*SLICE_BITS +: SLICE_BITS] <= data_first[slice*SLICE_BITS +: SLICE_BITS];
    end
  end

endmodule
