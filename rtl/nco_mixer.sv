// Per-stream NCO and complex mixer that moves each stream's tone to 0 Hz.
module nco_mixer (
  input  logic            clk,
  input  logic            rst,
  input  logic            smp_valid,
  input  logic [2:0]      smp_stream,
  input  logic [31:0]     smp_data,
  input  logic            smp_first,
  input  logic [7:0][31:0] nco_freq,
  output logic            mix_valid,
  output logic [2:0]      mix_stream,
  output logic [31:0]     mix_data,
  output logic            mix_first
);

  // INPUT REGISTER
  logic        in_valid;
  logic [2:0]  in_stream;
  logic [31:0] in_data;
  logic        in_first;

  always_ff @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= smp_valid;
  end

  always_ff @(posedge clk) begin
    if (smp_valid) begin
      in_stream <= smp_stream;
      in_data <= smp_data;
      in_first <= smp_first;
    end
  end

  // PHASE ACCUMULATORS
  logic [7:0][31:0] phase;
  logic [7:0][31:0] step;
  logic [31:0]      phase_now;
  logic [31:0]      phase_next;
  logic [31:12]     theta;

  assign phase_now = phase[in_stream];
  assign phase_next = phase_now + step[in_stream];
  assign theta = in_first ? '0 : phase_now[31:12];

  for (genvar s = 0; s < 8; s++) begin : stream
    logic hit;

    assign hit = in_valid && (in_stream == s);

    always_ff @(posedge clk) begin
      if (rst)
        phase[s] <= '0;
      else if (hit)
        phase[s] <= in_first ? nco_freq[s] : phase_next;
    end

    always_ff @(posedge clk) begin
      if (rst)
        step[s] <= '0;
      else if (hit && in_first)
        step[s] <= nco_freq[s];
    end
  end

  // SINE AND COSINE
  logic               wave_valid;
  logic signed [15:0] wave_cos;
  logic signed [15:0] wave_sin;
  logic [35:0]        wave_tag;

  nco_cordic #(
    .TAG_WIDTH (36)
  ) u_cordic (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (in_valid),
    .in_theta  (theta),
    .in_tag    ({in_first, in_stream, in_data}),
    .out_valid (wave_valid),
    .out_cos   (wave_cos),
    .out_sin   (wave_sin),
    .out_tag   (wave_tag)
  );

  // PARTIAL PRODUCTS
  // Each 16 x 16 product is split on the cosine and sine bytes, so the
  // multiply spreads over two stages: signed high byte, unsigned low byte.
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [7:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  sin_low;

  assign sample_i = wave_tag[15:0];
  assign sample_q = wave_tag[31:16];
  assign cos_high = wave_cos[15:8];
  assign cos_low = {1'b0, wave_cos[7:0]};
  assign sin_high = wave_sin[15:8];
  assign sin_low = {1'b0, wave_sin[7:0]};

  logic               part_valid;
  logic [3:0]         part_tag;
  logic signed [23:0] ic_high;
  logic signed [24:0] ic_low;
  logic signed [23:0] qs_high;
  logic signed [24:0] qs_low;
  logic signed [23:0] qc_high;
  logic signed [24:0] qc_low;
  logic signed [23:0] is_high;
  logic signed [24:0] is_low;

  always_ff @(posedge clk) begin
    if (rst)
      part_valid <= 1'b0;
    else
      part_valid <= wave_valid;
  end

  always_ff @(posedge clk) begin
    if (wave_valid) begin
      part_tag <= wave_tag[35:32];
      ic_high <= sample_i * cos_high;
      ic_low <= sample_i * cos_low;
      qs_high <= sample_q * sin_high;
      qs_low <= sample_q * sin_low;
      qc_high <= sample_q * cos_high;
      qc_low <= sample_q * cos_low;
      is_high <= sample_i * sin_high;
      is_low <= sample_i * sin_low;
    end
  end

  // SUMS WITH ROUNDING
  // Partial sums may wrap, but every full sum fits 32 bits, so the wrapped
  // arithmetic still gives it exactly.
  localparam logic signed [31:0] HALF = 32'sd16384;

  logic               sum_valid;
  logic [3:0]         sum_tag;
  logic signed [31:0] total_i;
  logic signed [31:0] total_q;
  logic signed [16:0] sum_i;
  logic signed [16:0] sum_q;

  assign total_i = ((32'(ic_high) + 32'(qs_high)) <<< 8) + 32'(ic_low) + 32'(qs_low) + HALF;
  assign total_q = ((32'(qc_high) - 32'(is_high)) <<< 8) + 32'(qc_low) - 32'(is_low) + HALF;

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= 1'b0;
    else
      sum_valid <= part_valid;
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      sum_tag <= part_tag;
      sum_i <= total_i[31:15];
      sum_q <= total_q[31:15];
    end
  end

  // SCALE AND SATURATE
  function automatic logic [15:0] saturate(input logic signed [16:0] scaled);
    if (scaled > 17'sd32767)
      return 16'h7fff;
    else if (scaled < -17'sd32768)
      return 16'h8000;
    else
      return scaled[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (rst)
      mix_valid <= 1'b0;
    else
      mix_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      mix_first <= sum_tag[3];
      mix_stream <= sum_tag[2:0];
      mix_data <= {saturate(sum_q), saturate(sum_i)};
    end
  end

endmodule
