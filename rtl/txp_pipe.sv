// Two-stage transit register pipe for the 256-bit bus that crosses the block.
module txp_pipe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [255:0] txp_in_data,
  input  logic         txp_in_valid,
  output logic [255:0] txp_out_data,
  output logic         txp_out_valid
);

  logic         gclk_first;
  logic         gclk_second;
  logic [255:0] data_first;
  logic         valid_first;

  // FIRST STAGE
  clock_gate u_gate_first (
    .clk     (clk),
    .en      (txp_in_valid),
    .test_en (scan_en),
    .gclk    (gclk_first)
  );

  always_ff @(posedge gclk_first) begin
    data_first <= txp_in_data;
  end

  always_ff @(posedge clk) begin
    valid_first <= txp_in_valid;
  end

  // SECOND STAGE
  clock_gate u_gate_second (
    .clk     (clk),
    .en      (valid_first),
    .test_en (scan_en),
    .gclk    (gclk_second)
  );

  always_ff @(posedge gclk_second) begin
    txp_out_data <= data_first;
  end

  always_ff @(posedge clk) begin
    txp_out_valid <= valid_first;
  end

endmodule
