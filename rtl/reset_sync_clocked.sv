// Reset synchronizer that asserts and releases on clock edges.
module reset_sync_clocked (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst
);

  logic stage;
  logic settled;

  always_ff @(posedge clk) begin
    stage <= arst_n;
    settled <= stage;
  end

  // Scan mode hands the reset to the pin
  assign rst = scan_mode ? !arst_n : !settled;

endmodule
