// Sample stream input register with stream check and occasion start.
module smp_in (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] s_axis_smp_tdata,
  input  logic        s_axis_smp_tvalid,
  input  logic [2:0]  s_axis_smp_tuser,
  input  logic        filt_run,
  input  logic        mode_run,
  input  logic        occ_arm,
  output logic        smp_valid,
  output logic [2:0]  smp_stream,
  output logic [31:0] smp_data,
  output logic        smp_first,
  output logic        occ_start,
  output logic        id_err
);

  logic        beat_valid;
  logic [2:0]  beat_stream;
  logic [31:0] beat_data;
  logic        armed;
  logic [7:0]  waiting;       // streams still to see sample 0
  logic        bad_stream;
  logic        start;
  logic [7:0]  stream_mask;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= s_axis_smp_tvalid;
  end

  always_ff @(posedge clk) begin
    if (s_axis_smp_tvalid) begin
      beat_stream <= s_axis_smp_tuser;
      beat_data <= s_axis_smp_tdata;
    end
  end

  // DROPPING
  assign bad_stream = mode_run && beat_stream[2];
  assign smp_valid = beat_valid && filt_run && !bad_stream;
  assign id_err = beat_valid && filt_run && bad_stream;

  // OCCASION START
  // The arm pulse lines up with the input register, so a beat seen with it
  // belongs to the time before and only a later stream-0 beat starts.
  assign start = smp_valid && armed && (beat_stream == 3'd0);
  assign stream_mask = mode_run ? 8'h0e : 8'hfe;

  always_ff @(posedge clk) begin
    if (rst)
      armed <= 1'b0;
    else if (occ_arm)
      armed <= 1'b1;
    else if (start)
      armed <= 1'b0;
  end

  // Marks left over from a stopped occasion must not survive into the next run.
  always_ff @(posedge clk) begin
    if (rst)
      waiting <= '0;
    else if (!filt_run)
      waiting <= '0;
    else if (start)
      waiting <= stream_mask;
    else if (smp_valid)
      waiting[beat_stream] <= 1'b0;
  end

  // OUTPUTS
  assign smp_stream = beat_stream;
  assign smp_data = beat_data;
  assign smp_first = start || (smp_valid && waiting[beat_stream]);
  assign occ_start = start;

endmodule
