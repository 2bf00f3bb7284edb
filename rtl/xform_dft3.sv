// Three-point DFT of two lanes a cycle, collected into the three output words.
module xform_dft3 #(
  parameter int SLOT_CYCLES = 1,
  parameter bit DELAY_LAST = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         valid,
  input  logic         half,                // lanes 2 and 3
  input  logic [63:0]  x0,                  // two lanes of group 0
  input  logic [63:0]  x1,
  input  logic [63:0]  x2,
  input  logic [1:0]   shift,
  output logic [127:0] word0,
  output logic [127:0] word1,
  output logic [127:0] word2
);

  localparam int DEPTH = 4;                // registers ahead of the output words

  function automatic logic [15:0] saturate(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7fff;
    end
    if (value < -34'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  logic [DEPTH-1:0]   valid_pipe;
  logic [DEPTH-1:0]   half_pipe;
  logic [63:0]        lanes0;
  logic [63:0]        lanes1;
  logic [63:0]        lanes2;
  logic signed [33:0] rounding;
  logic signed [33:0] small_rounding;

  assign rounding = 34'sd1 <<< (5'd14 + 5'(shift));
  assign small_rounding = shift == 2'd0 ? 34'sd0 : 34'sd1 <<< (shift - 2'd1);

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-2:0], valid};
    end
    half_pipe <= {half_pipe[DEPTH-2:0], half};
  end

  // LANES
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic signed [16:0] s_re_1;
    logic signed [16:0] s_im_1;
    logic signed [16:0] t_re_1;
    logic signed [16:0] t_im_1;
    logic signed [15:0] x0_re_1;
    logic signed [15:0] x0_im_1;

    logic signed [17:0] sum_re_2;
    logic signed [17:0] sum_im_2;
    logic signed [17:0] base_re_2;
    logic signed [17:0] base_im_2;
    logic signed [23:0] kt_im_high_2;     // 111 t, weight 256
    logic signed [22:0] kt_im_low_2;      // -38 t
    logic signed [23:0] kt_re_high_2;
    logic signed [22:0] kt_re_low_2;

    logic [31:0]        out0_3;
    logic signed [33:0] plus_re_3;
    logic signed [33:0] plus_im_3;
    logic signed [33:0] minus_re_3;
    logic signed [33:0] minus_im_3;

    logic [31:0]        out0_4;
    logic [31:0]        out1_4;
    logic [31:0]        out2_4;

    // sum and difference of x1, x2
    always_ff @(posedge clk) begin
      s_re_1 <= $signed(x1[32 * l +: 16]) + $signed(x2[32 * l +: 16]);
      s_im_1 <= $signed(x1[32 * l + 16 +: 16]) + $signed(x2[32 * l + 16 +: 16]);
      t_re_1 <= $signed(x1[32 * l +: 16]) - $signed(x2[32 * l +: 16]);
      t_im_1 <= $signed(x1[32 * l + 16 +: 16]) - $signed(x2[32 * l + 16 +: 16]);
      x0_re_1 <= x0[32 * l +: 16];
      x0_im_1 <= x0[32 * l + 16 +: 16];
    end

    // K t in two parts, 28378 = 111 * 256 - 38
    always_ff @(posedge clk) begin
      sum_re_2 <= 18'(x0_re_1) + 18'(s_re_1);
      sum_im_2 <= 18'(x0_im_1) + 18'(s_im_1);
      base_re_2 <= (18'(x0_re_1) <<< 1) - 18'(s_re_1);
      base_im_2 <= (18'(x0_im_1) <<< 1) - 18'(s_im_1);
      kt_im_high_2 <= t_im_1 * 24'sd111;
      kt_im_low_2 <= t_im_1 * -23'sd38;
      kt_re_high_2 <= t_re_1 * 24'sd111;
      kt_re_low_2 <= t_re_1 * -23'sd38;
    end

    // X1 = base + m and X2 = base - m with m = (K t.im, -K t.re)
    always_ff @(posedge clk) begin
      out0_3 <= {saturate((34'(sum_im_2) + small_rounding) >>> shift), saturate((34'(sum_re_2) + small_rounding) >>> shift)};
      plus_re_3 <= (34'(base_re_2) <<< 14) + (34'(kt_im_high_2) <<< 8) + 34'(kt_im_low_2) + rounding;
      plus_im_3 <= (34'(base_im_2) <<< 14) - (34'(kt_re_high_2) <<< 8) - 34'(kt_re_low_2) + rounding;
      minus_re_3 <= (34'(base_re_2) <<< 14) - (34'(kt_im_high_2) <<< 8) - 34'(kt_im_low_2) + rounding;
      minus_im_3 <= (34'(base_im_2) <<< 14) + (34'(kt_re_high_2) <<< 8) + 34'(kt_re_low_2) + rounding;
    end

    always_ff @(posedge clk) begin
      out0_4 <= out0_3;
      out1_4 <= {saturate(plus_im_3 >>> (5'd15 + 5'(shift))), saturate(plus_re_3 >>> (5'd15 + 5'(shift)))};
      out2_4 <= {saturate(minus_im_3 >>> (5'd15 + 5'(shift))), saturate(minus_re_3 >>> (5'd15 + 5'(shift)))};
    end

    assign lanes0[32 * l +: 32] = out0_4;
    assign lanes1[32 * l +: 32] = out1_4;
    assign lanes2[32 * l +: 32] = out2_4;
  end

  // OUTPUT WORDS
  always_ff @(posedge clk) begin
    if (valid_pipe[DEPTH-1]) begin
      if (half_pipe[DEPTH-1]) begin
        word0[127:64] <= lanes0;
        word1[127:64] <= lanes1;
      end else begin
        word0[63:0] <= lanes0;
        word1[63:0] <= lanes1;
      end
    end
  end

  if (DELAY_LAST) begin : g_delayed
    logic [63:0]            last_hold;
    logic [SLOT_CYCLES-1:0] last_valid;
    logic [SLOT_CYCLES-1:0] last_half;

    // Group 2 leaves one slot after group 1, so its lanes wait one slot to avoid
    // being overwritten by the next row before they are written.
    always_ff @(posedge clk) begin
      if (rst) begin
        last_valid <= '0;
      end else begin
        last_valid <= SLOT_CYCLES'({last_valid, valid_pipe[DEPTH-1]});
      end
      last_half <= SLOT_CYCLES'({last_half, half_pipe[DEPTH-1]});
      if (valid_pipe[DEPTH-1]) begin
        last_hold <= lanes2;
      end
    end

    always_ff @(posedge clk) begin
      if (last_valid[SLOT_CYCLES-1]) begin
        if (last_half[SLOT_CYCLES-1]) begin
          word2[127:64] <= last_hold;
        end else begin
          word2[63:0] <= last_hold;
        end
      end
    end
  end else begin : g_direct
    always_ff @(posedge clk) begin
      if (valid_pipe[DEPTH-1]) begin
        if (half_pipe[DEPTH-1]) begin
          word2[127:64] <= lanes2;
        end else begin
          word2[63:0] <= lanes2;
        end
      end
    end
  end

endmodule
