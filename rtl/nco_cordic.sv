// Pipelined 16-iteration rotation CORDIC giving cosine and sine of a 32-bit phase.
module nco_cordic #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 in_valid,
  input  logic [31:12]         in_theta,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic signed [15:0]   out_cos,
  output logic signed [15:0]   out_sin,
  output logic [TAG_WIDTH-1:0] out_tag
);

  localparam int LAST = 15;
  localparam int ATAN [16] = '{
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652, 326, 163, 81, 41, 20, 10, 5
  };

  // x and y stay within [-1553, 32770]. The angle left after iteration k is
  // below ATAN[k] in size, so it needs only 19 - k bits.
  for (genvar k = 1; k <= LAST; k++) begin : stage
    localparam int IN_WIDTH = (k == 2) ? 18 : 20 - k;

    logic                 valid;
    logic [1:0]           quadrant;
    logic [TAG_WIDTH-1:0] tag;

    if (k == 1) begin : first
      // ITERATIONS 0 AND 1
      // Iteration 0 always turns forward from (19898, 0), so this stage only
      // keeps the direction of iteration 1 and the angle after it.
      logic               turn;
      logic signed [17:0] z;
      logic signed [17:0] z_start;

      assign z_start = {!in_theta[29], in_theta[28:12]};

      always_ff @(posedge clk) begin
        if (rst)
          valid <= 1'b0;
        else
          valid <= in_valid;
      end

      always_ff @(posedge clk) begin
        if (in_valid) begin
          quadrant <= in_theta[31:30];
          tag <= in_tag;
          turn <= in_theta[29];
          if (in_theta[29])
            z <= z_start - 18'sd77376;
          else
            z <= z_start + 18'sd77376;
        end
      end
    end else begin : rotate
      // ITERATIONS 2 TO 15
      logic signed [16:0]         x_in;
      logic signed [16:0]         y_in;
      logic signed [IN_WIDTH-1:0] z_in;
      logic signed [16:0]         x;
      logic signed [16:0]         y;
      logic                       forward;
      logic signed [16:0]         x_shift;
      logic signed [16:0]         y_shift;

      if (k == 2) begin : from_first
        assign x_in = stage[1].first.turn ? 17'sd9949 : 17'sd29847;
        assign y_in = stage[1].first.turn ? 17'sd29847 : 17'sd9949;
        assign z_in = stage[1].first.z;
      end else begin : from_rotate
        assign x_in = stage[k-1].rotate.x;
        assign y_in = stage[k-1].rotate.y;
        assign z_in = stage[k-1].rotate.angle.z;
      end

      assign forward = !z_in[IN_WIDTH-1];
      assign x_shift = x_in >>> k;
      assign y_shift = y_in >>> k;

      always_ff @(posedge clk) begin
        if (rst)
          valid <= 1'b0;
        else
          valid <= stage[k-1].valid;
      end

      always_ff @(posedge clk) begin
        if (stage[k-1].valid) begin
          quadrant <= stage[k-1].quadrant;
          tag <= stage[k-1].tag;
          if (forward) begin
            x <= x_in - y_shift;
            y <= y_in + x_shift;
          end else begin
            x <= x_in + y_shift;
            y <= y_in - x_shift;
          end
        end
      end

      // The last iteration needs only the sign of the angle.
      if (k < LAST) begin : angle
        localparam int OUT_WIDTH = 19 - k;

        logic signed [OUT_WIDTH-1:0] z;

        always_ff @(posedge clk) begin
          if (stage[k-1].valid) begin
            if (forward)
              z <= OUT_WIDTH'(z_in - ATAN[k]);
            else
              z <= OUT_WIDTH'(z_in + ATAN[k]);
          end
        end
      end
    end
  end

  // CLIP AND QUADRANT
  logic signed [15:0] x_clip;
  logic signed [15:0] y_clip;

  function automatic logic signed [15:0] clip(input logic signed [16:0] value);
    if (value > 17'sd32767)
      return 16'sd32767;
    else if (value < -17'sd32767)
      return -16'sd32767;
    else
      return value[15:0];
  endfunction

  assign x_clip = clip(stage[LAST].rotate.x);
  assign y_clip = clip(stage[LAST].rotate.y);

  always_ff @(posedge clk) begin
    if (rst)
      out_valid <= 1'b0;
    else
      out_valid <= stage[LAST].valid;
  end

  always_ff @(posedge clk) begin
    if (stage[LAST].valid) begin
      out_tag <= stage[LAST].tag;
      case (stage[LAST].quadrant)
        2'd0: begin
          out_cos <= x_clip;
          out_sin <= y_clip;
        end
        2'd1: begin
          out_cos <= -y_clip;
          out_sin <= x_clip;
        end
        2'd2: begin
          out_cos <= -x_clip;
          out_sin <= -y_clip;
        end
        default: begin
          out_cos <= y_clip;
          out_sin <= -x_clip;
        end
      endcase
    end
  end

endmodule
