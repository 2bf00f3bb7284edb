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

  // x and y carry 5 guard bits and stay within [-49743, 1048543], which 21
  // bits hold. The angle left after iteration k is below ATAN[k] in size, so
  // it needs only 19 - k bits.
  for (genvar k = 1; k <= LAST; k++) begin : stage
    localparam int IN_WIDTH = (k == 2) ? 18 : 20 - k;

    logic                 valid;
    logic [1:0]           quadrant;
    logic [TAG_WIDTH-1:0] tag;

    if (k == 1) begin : first
      // ITERATIONS 0 AND 1
      // Iteration 0 always turns forward from (636731, 0), so this stage only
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
      // The last stage keeps only the bits that the rounding reads.
      localparam int LOW = (k == LAST) ? 4 : 0;

      logic signed [20:0]         x_in;
      logic signed [20:0]         y_in;
      logic signed [IN_WIDTH-1:0] z_in;
      logic                       forward;
      logic signed [20:0]         x_shift;
      logic signed [20:0]         y_shift;
      logic signed [20:LOW]       x_next;
      logic signed [20:LOW]       y_next;
      logic signed [20:LOW]       x;
      logic signed [20:LOW]       y;

      if (k == 2) begin : from_first
        assign x_in = stage[1].first.turn ? 21'sd318366 : 21'sd955096;
        assign y_in = stage[1].first.turn ? 21'sd955096 : 21'sd318366;
        assign z_in = stage[1].first.z;
      end else begin : from_rotate
        assign x_in = stage[k-1].rotate.x;
        assign y_in = stage[k-1].rotate.y;
        assign z_in = stage[k-1].rotate.angle.z;
      end

      assign forward = !z_in[IN_WIDTH-1];
      assign x_shift = x_in >>> k;
      assign y_shift = y_in >>> k;
      assign x_next = (21 - LOW)'((forward ? x_in - y_shift : x_in + y_shift) >>> LOW);
      assign y_next = (21 - LOW)'((forward ? y_in + x_shift : y_in - x_shift) >>> LOW);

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
          x <= x_next;
          y <= y_next;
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

  // ROUNDING AND QUADRANT
  // Bit 4 rounds half up. The results lie in [0, 32767] for every angle, so
  // they need no clip.
  logic signed [15:0] x_round;
  logic signed [15:0] y_round;

  assign x_round = stage[LAST].rotate.x[20:5] + 16'(stage[LAST].rotate.x[4]);
  assign y_round = stage[LAST].rotate.y[20:5] + 16'(stage[LAST].rotate.y[4]);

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
          out_cos <= x_round;
          out_sin <= y_round;
        end
        2'd1: begin
          out_cos <= -y_round;
          out_sin <= x_round;
        end
        2'd2: begin
          out_cos <= -x_round;
          out_sin <= -y_round;
        end
        default: begin
          out_cos <= y_round;
          out_sin <= -x_round;
        end
      endcase
    end
  end

endmodule
