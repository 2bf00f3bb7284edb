// Clock gate sized to drive one memory's clock pin.
module memory_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // Unlike the unit gates, the enable is not forced on during reset. The
  // reset asserts asynchronously, and an enable that changes inside the
  // latch's setup window could cut short a write in flight.
  ICGx8DC_ASAP7_75t_SL u_icg (
    .GCLK (gclk),
    .ENA  (en),
    .SE   (test_en),
    .CLK  (clk)
  );

endmodule
