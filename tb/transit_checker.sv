module transit_checker (
  input  logic         clk,
  input  logic [255:0] in_data,
  input  logic         in_valid,
  input  logic [255:0] out_data,
  input  logic         out_valid,
  output int           failures
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [255:0] data_first = '0;
  logic [255:0] data_second = '0;
  logic [255:0] data_last = '0;
  logic         valid_first = 1'b0;
  logic         valid_second = 1'b0;
  logic         have_last = 1'b0;
  int           edges = 0;

  initial failures = 0;

  // Data seen with valid low must be the last delivered word, because the
  // stages load only on valid.
  always @(posedge clk) begin
    if (edges >= 2) begin
      if (out_valid !== valid_second) begin
        failures++;
        if (failures <= 10)
          $display("BENCH FAIL %0.3f ns: transit valid %b, sent %b two cycles before",
                   $realtime, out_valid, valid_second);
      end else if (valid_second && out_data !== data_second) begin
        failures++;
        if (failures <= 10)
          $display("BENCH FAIL %0.3f ns: transit data differs from the word sent two cycles before",
                   $realtime);
      end else if (!valid_second && have_last && out_data !== data_last) begin
        failures++;
        if (failures <= 10)
          $display("BENCH FAIL %0.3f ns: transit data changed while valid was low", $realtime);
      end
      if (valid_second) begin
        data_last <= data_second;
        have_last <= 1'b1;
      end
    end

    data_second <= data_first;
    valid_second <= valid_first;
    data_first <= in_data;
    valid_first <= in_valid;
    if (edges < 2)
      edges <= edges + 1;
  end

endmodule
