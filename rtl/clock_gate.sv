// Clock gate built on the kit's integrated clock-gating cell.
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_L u_icg (
    .GCLK (gclk),
    .ENA  (en),
    .SE   (test_en),
    .CLK  (clk)
  );

endmodule
