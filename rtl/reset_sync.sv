// Reset synchronizer with asynchronous assertion and release on the second edge.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst
);

  logic stage;
  logic held;

  // These are the only asynchronous-reset registers in the design.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= 1'b0;
      held <= 1'b0;
    end else begin
      stage <= 1'b1;
      held <= stage;
    end
  end

  // Scan mode hands the reset to the pin
  assign rst = scan_mode ? !arst_n : !held;

endmodule
