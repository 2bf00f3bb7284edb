// Write, overwrite, read and disabled-cycle behaviour of the three macro models.
module sram_models_tb;

  logic         clk = 0;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [127:0] rd_wide;
  logic [63:0]  rd_hist;
  logic [63:0]  rd_twiddle;
  logic         probe = 1'bx;
  int           errors = 0;
  int           checks = 0;

  always #1 clk = !clk;

  fakeram_256x128 u_wide (
    .rd_out  (rd_wide),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram_256x64 u_hist (
    .rd_out  (rd_hist),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata[63:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  fakeram7_128x64 u_twiddle (
    .rd_out  (rd_twiddle),
    .addr_in (addr[6:0]),
    .we_in   (we),
    .wd_in   (wdata[63:0]),
    .clk     (clk),
    .ce_in   (ce)
  );

  task automatic cycle(input logic enable, input logic write, input logic [7:0] row, input logic [127:0] data);
    ce = enable;
    we = write;
    addr = row;
    wdata = data;
    @(posedge clk);
    #0.5;
  endtask

  task automatic expect_read(input string step, input logic [127:0] data);
    checks++;
    if (rd_wide !== data || rd_hist !== data[63:0] || rd_twiddle !== data[63:0]) begin
      $error("%s: read %h %h %h, expected %h", step, rd_wide, rd_hist, rd_twiddle, data);
      errors++;
    end
  endtask

  localparam logic [127:0] FIRST = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
  localparam logic [127:0] SECOND = 128'h5a5a_0000_ffff_1234_0f0f_f0f0_8000_0001;

  initial begin
    #0.5;
    cycle(1, 1, 8'd5, FIRST);
    cycle(1, 0, 8'd5, '0);
    expect_read("read after write", FIRST);

    // Overwrite with fewer ones, so an OR into the old word would show
    cycle(1, 1, 8'd5, SECOND);
    expect_read("read during write returns the old word", FIRST);
    cycle(1, 0, 8'd5, '0);
    expect_read("read after overwrite", SECOND);

    cycle(1, 1, 8'd6, ~SECOND);
    cycle(1, 0, 8'd5, '0);
    expect_read("neighbour untouched", SECOND);
    cycle(1, 0, 8'd6, '0);
    expect_read("second row", ~SECOND);

    cycle(0, 0, 8'd6, '0);
    checks++;
    if ($isunknown(probe) && !($isunknown(rd_wide) && $isunknown(rd_hist) && $isunknown(rd_twiddle))) begin
      $error("read data known after a disabled cycle");
      errors++;
    end
    cycle(0, 1, 8'd6, '0);
    cycle(1, 0, 8'd6, '0);
    expect_read("disabled write changes nothing", ~SECOND);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "sram models failed");
    end
    $finish;
  end

endmodule
