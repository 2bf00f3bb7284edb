module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ACTIVE_CYCLES = 3000;

  // PINS
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [31:0]  s_axis_smp_tdata = '0;
  logic         s_axis_smp_tvalid = 1'b0;
  logic [2:0]   s_axis_smp_tuser = '0;
  logic         occ_strobe = 1'b0;
  logic [63:0]  m_axis_bin_tdata;
  logic [7:0]   m_axis_bin_tkeep;
  logic [7:0]   m_axis_bin_tuser;
  logic         m_axis_bin_tlast;
  logic         m_axis_bin_tvalid;
  logic         m_axis_bin_tready = 1'b1;
  logic [255:0] txp_in_data = '0;
  logic         txp_in_valid = 1'b0;
  logic [255:0] txp_out_data;
  logic         txp_out_valid;
  logic [11:0]  apb_addr = '0;
  logic         apb_sel = 1'b0;
  logic         apb_enable = 1'b0;
  logic         apb_write = 1'b0;
  logic [31:0]  apb_wdata = '0;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  prach_fde dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_smp_tdata  (s_axis_smp_tdata),
    .s_axis_smp_tvalid (s_axis_smp_tvalid),
    .s_axis_smp_tuser  (s_axis_smp_tuser),
    .occ_strobe        (occ_strobe),
    .m_axis_bin_tdata  (m_axis_bin_tdata),
    .m_axis_bin_tkeep  (m_axis_bin_tkeep),
    .m_axis_bin_tuser  (m_axis_bin_tuser),
    .m_axis_bin_tlast  (m_axis_bin_tlast),
    .m_axis_bin_tvalid (m_axis_bin_tvalid),
    .m_axis_bin_tready (m_axis_bin_tready),
    .txp_in_data       (txp_in_data),
    .txp_in_valid      (txp_in_valid),
    .txp_out_data      (txp_out_data),
    .txp_out_valid     (txp_out_valid),
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_addr          (apb_addr),
    .apb_sel           (apb_sel),
    .apb_enable        (apb_enable),
    .apb_write         (apb_write),
    .apb_wdata         (apb_wdata),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CLOCKS
  always #0.5 clk = ~clk;

  initial begin
    #3.37;
    forever #5.0 pclk = ~pclk;
  end

  // CHECKS
  int  errors = 0;
  bit  core_checked = 1'b0;
  bit  apb_checked = 1'b0;

  always @(posedge clk) begin
    if (core_checked && $isunknown({m_axis_bin_tvalid, m_axis_bin_tlast, m_axis_bin_tkeep,
                                     txp_out_valid, scan_out})) begin
      errors++;
      if (errors <= 20)
        $display("XCHECK FAIL %0.3f ns: tvalid %b tlast %b tkeep %b txp_out_valid %b scan_out %b",
                 $realtime, m_axis_bin_tvalid, m_axis_bin_tlast, m_axis_bin_tkeep, txp_out_valid,
                 scan_out);
    end
  end

  always @(posedge pclk) begin
    if (apb_checked && $isunknown({apb_ready, apb_slverr})) begin
      errors++;
      if (errors <= 20)
        $display("XCHECK FAIL %0.3f ns: apb_ready %b apb_slverr %b", $realtime, apb_ready,
                 apb_slverr);
    end
  end

  // STIMULUS
  // Known but busy inputs from time 0: samples, strobes, transit words and
  // stalls on the bin stream.
  always @(negedge clk) begin
    logic [31:0] word;
    word = $urandom;
    s_axis_smp_tvalid <= word[0] & word[1];
    s_axis_smp_tuser <= word[4:2];
    s_axis_smp_tdata <= $urandom;
    occ_strobe <= word[15:5] == 11'd0;
    m_axis_bin_tready <= word[16] | word[17];
    txp_in_valid <= word[18];
    txp_in_data <= {txp_in_data[223:0], $urandom};
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(negedge pclk);
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = data;
    @(negedge pclk);
    apb_enable = 1'b1;
    waits = 0;
    @(posedge pclk);
    while (apb_ready !== 1'b1 && waits < 400) begin
      waits++;
      @(posedge pclk);
    end
    @(negedge pclk);
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // Both resets are low from time 0. The core's synchronizer asserts at the
    // first clk edge and its registers clear at the second, so the core's
    // checks start at the third edge. presetn passes two stages in pclk, and
    // the APB response loads at the third pclk edge, so the APB checks start
    // at the fourth. Both start inside the resets.
    fork
      begin
        repeat (3) @(posedge clk);
        core_checked = 1'b1;
      end
      begin
        repeat (4) @(posedge pclk);
        apb_checked = 1'b1;
      end
    join_none
    #60.3;
    presetn = 1'b1;
    #7.1;
    rst_n = 1'b1;
    repeat (3) @(posedge pclk);

    // Filters on in rate mode 1, then random register traffic.
    apb_access(1'b1, 12'h004, 32'h3);
    for (int i = 0; i < 40; i++) begin
      logic [31:0] word;
      word = $urandom;
      apb_access(word[31], {word[11:2], 2'b00}, $urandom);
    end
    repeat (ACTIVE_CYCLES) @(posedge clk);

    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
