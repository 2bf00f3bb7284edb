module axis_checker (
  input  logic        clk,
  input  logic        active,
  input  logic [63:0] tdata,
  input  logic [7:0]  tkeep,
  input  logic [7:0]  tuser,
  input  logic        tlast,
  input  logic        tvalid,
  input  logic        tready,
  output int          failures
);

  timeunit 1ns;
  timeprecision 1ps;

  initial failures = 0;

  // HANDSHAKE
  held_until_accepted: assert property (
    @(posedge clk) disable iff (!active)
    tvalid && !tready |=> tvalid
  ) else begin
    failures++;
    $display("BENCH FAIL %0.3f ns: bin TVALID dropped before the beat was accepted", $realtime);
  end

  payload_stable: assert property (
    @(posedge clk) disable iff (!active)
    tvalid && !tready |=> $stable({tdata, tkeep, tuser, tlast})
  ) else begin
    failures++;
    $display("BENCH FAIL %0.3f ns: bin payload changed while stalled", $realtime);
  end

  // BEAT FORMAT
  last_beat_shape: assert property (
    @(posedge clk) disable iff (!active)
    tvalid |-> (tlast ? (tkeep == 8'h0F && tdata[63:32] == 32'd0) : tkeep == 8'hFF)
  ) else begin
    failures++;
    $display("BENCH FAIL %0.3f ns: TKEEP %02h does not match TLAST %0d", $realtime, tkeep, tlast);
  end

  // KNOWN VALUES
  valid_known: assert property (
    @(posedge clk) disable iff (!active)
    !$isunknown(tvalid)
  ) else begin
    failures++;
    $display("BENCH FAIL %0.3f ns: bin TVALID unknown", $realtime);
  end

  payload_known: assert property (
    @(posedge clk) disable iff (!active)
    tvalid |-> !$isunknown({tdata, tkeep, tuser, tlast})
  ) else begin
    failures++;
    $display("BENCH FAIL %0.3f ns: bin payload unknown while valid", $realtime);
  end

endmodule
