// Radix-2 butterfly with a rounded sum and a twiddled difference, four stages deep.
module xform_bfly (
  input  logic        clk,
  input  logic [31:0] upper,                // {Q, I}
  input  logic [31:0] lower,
  input  logic [31:0] twiddle,              // {sin, cos}
  input  logic [1:0]  shift,
  output logic [31:0] sum,
  output logic [31:0] difference
);

  function automatic logic [15:0] saturate(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7fff;
    end
    if (value < -34'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] round_small(input logic signed [16:0] value, input logic [1:0] amount);
    logic signed [33:0] wide;
    wide = 34'(value);
    if (amount != 2'd0) begin
      wide = (wide + (34'sd1 <<< (amount - 2'd1))) >>> amount;
    end
    return saturate(wide);
  endfunction

  logic signed [16:0] sum_re_1;
  logic signed [16:0] sum_im_1;
  logic signed [16:0] diff_re_1;
  logic signed [16:0] diff_im_1;
  logic [15:0]        cos_1;
  logic [15:0]        sin_1;

  logic [31:0]        sum_2;
  logic signed [24:0] re_cos_high_2;
  logic signed [24:0] re_cos_low_2;
  logic signed [24:0] im_sin_high_2;
  logic signed [24:0] im_sin_low_2;
  logic signed [24:0] im_cos_high_2;
  logic signed [24:0] im_cos_low_2;
  logic signed [24:0] re_sin_high_2;
  logic signed [24:0] re_sin_low_2;

  logic [31:0]        sum_3;
  logic signed [33:0] re_3;
  logic signed [33:0] im_3;
  logic signed [33:0] rounding;

  // PRE-ADD
  always_ff @(posedge clk) begin
    sum_re_1 <= $signed(upper[15:0]) + $signed(lower[15:0]);
    sum_im_1 <= $signed(upper[31:16]) + $signed(lower[31:16]);
    diff_re_1 <= $signed(upper[15:0]) - $signed(lower[15:0]);
    diff_im_1 <= $signed(upper[31:16]) - $signed(lower[31:16]);
    cos_1 <= twiddle[15:0];
    sin_1 <= twiddle[31:16];
  end

  // PARTIAL PRODUCTS
  always_ff @(posedge clk) begin
    sum_2 <= {round_small(sum_im_1, shift), round_small(sum_re_1, shift)};
    re_cos_high_2 <= diff_re_1 * $signed(cos_1[15:8]);
    re_cos_low_2 <= diff_re_1 * $signed({1'b0, cos_1[7:0]});
    im_sin_high_2 <= diff_im_1 * $signed(sin_1[15:8]);
    im_sin_low_2 <= diff_im_1 * $signed({1'b0, sin_1[7:0]});
    im_cos_high_2 <= diff_im_1 * $signed(cos_1[15:8]);
    im_cos_low_2 <= diff_im_1 * $signed({1'b0, cos_1[7:0]});
    re_sin_high_2 <= diff_re_1 * $signed(sin_1[15:8]);
    re_sin_low_2 <= diff_re_1 * $signed({1'b0, sin_1[7:0]});
  end

  // PRODUCT SUMS
  always_ff @(posedge clk) begin
    sum_3 <= sum_2;
    re_3 <= (34'(re_cos_high_2) <<< 8) + 34'(re_cos_low_2) + (34'(im_sin_high_2) <<< 8) + 34'(im_sin_low_2);
    im_3 <= (34'(im_cos_high_2) <<< 8) + 34'(im_cos_low_2) - (34'(re_sin_high_2) <<< 8) - 34'(re_sin_low_2);
  end

  // ROUND AND SATURATE
  assign rounding = 34'sd1 <<< (5'd14 + 5'(shift));

  always_ff @(posedge clk) begin
    sum <= sum_3;
    difference <= {saturate((im_3 + rounding) >>> (5'd15 + 5'(shift))), saturate((re_3 + rounding) >>> (5'd15 + 5'(shift)))};
  end

endmodule
