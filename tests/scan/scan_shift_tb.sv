module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 96;
  localparam int MAX_LENGTH = 4096;
  localparam real HALF_PERIOD_NS = 5.0;

  // PINS
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [63:0]  m_axis_bin_tdata;
  logic [7:0]   m_axis_bin_tkeep;
  logic [7:0]   m_axis_bin_tuser;
  logic         m_axis_bin_tlast;
  logic         m_axis_bin_tvalid;
  logic [255:0] txp_out_data;
  logic         txp_out_valid;
  logic [31:0]  apb_rdata;
  logic         apb_ready;
  logic         apb_slverr;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  prach_fde dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .s_axis_smp_tdata  (32'd0),
    .s_axis_smp_tvalid (1'b0),
    .s_axis_smp_tuser  (3'd0),
    .occ_strobe        (1'b0),
    .m_axis_bin_tdata  (m_axis_bin_tdata),
    .m_axis_bin_tkeep  (m_axis_bin_tkeep),
    .m_axis_bin_tuser  (m_axis_bin_tuser),
    .m_axis_bin_tlast  (m_axis_bin_tlast),
    .m_axis_bin_tvalid (m_axis_bin_tvalid),
    .m_axis_bin_tready (1'b1),
    .txp_in_data       (256'd0),
    .txp_in_valid      (1'b0),
    .txp_out_data      (txp_out_data),
    .txp_out_valid     (txp_out_valid),
    .pclk              (pclk),
    .presetn           (presetn),
    .apb_addr          (12'd0),
    .apb_sel           (1'b0),
    .apb_enable        (1'b0),
    .apb_write         (1'b0),
    .apb_wdata         (32'd0),
    .apb_rdata         (apb_rdata),
    .apb_ready         (apb_ready),
    .apb_slverr        (apb_slverr),
    .scan_en           (scan_en),
    .scan_mode         (scan_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // CHAIN TABLE
  // One word a chain: length in [23:4], 1 in [0] when the chain inverts.
  logic [23:0] chain_words [0:CHAINS-1];
  int          lengths [0:CHAINS-1];
  bit          inverts [0:CHAINS-1];
  bit          pattern [0:CHAINS-1][0:MAX_LENGTH+EXTRA_BITS-1];
  int          errors = 0;
  int          compared [0:CHAINS-1];

  task automatic shift(input bit core);
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if ((chain != 0) == core && lengths[chain] > longest)
        longest = lengths[chain];

    for (int step = 0; step < longest + EXTRA_BITS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if ((chain != 0) == core)
          scan_in[chain] = pattern[chain][step];
      #(HALF_PERIOD_NS);
      if (core)
        clk = 1'b1;
      else
        pclk = 1'b1;
      #(HALF_PERIOD_NS / 2.0);

      // The first bit leaves after as many edges as the chain has flops.
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        if ((chain != 0) != core)
          continue;
        sent = step - lengths[chain] + 1;
        if (sent < 0)
          continue;
        compared[chain]++;
        if (scan_out[chain] !== (pattern[chain][sent] ^ inverts[chain])) begin
          errors++;
          if (errors <= 20)
            $display("SCAN FAIL chain %0d, edge %0d: scan_out %b, bit %0d was %b", chain, step,
                     scan_out[chain], sent, pattern[chain][sent]);
        end
      end
      #(HALF_PERIOD_NS / 2.0);
      clk = 1'b0;
      pclk = 1'b0;
    end
  endtask

  initial begin
    string path;
    int    seed;
    if (!$value$plusargs("chains=%s", path)) begin
      $error("SCAN FAIL: no +chains file");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      chain_words[chain] = 'x;
    $readmemh(path, chain_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[chain]) || chain_words[chain][23:4] == 0
          || chain_words[chain][23:4] > MAX_LENGTH) begin
        $error("SCAN FAIL: no usable length for chain %0d in %s", chain, path);
        $finish;
      end
      lengths[chain] = chain_words[chain][23:4];
      inverts[chain] = chain_words[chain][0];
      compared[chain] = 0;
      for (int bit_index = 0; bit_index < MAX_LENGTH + EXTRA_BITS; bit_index++)
        pattern[chain][bit_index] = 1'($urandom);
    end

    // The pclk chain shifts first with clk still, then the clk chains with
    // pclk still, so a flop on the other clock breaks its chain.
    #(HALF_PERIOD_NS);
    shift(1'b0);
    shift(1'b1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, %s, %0d bits compared", chain, lengths[chain],
               inverts[chain] ? "inverting" : "not inverting", compared[chain]);
      if (compared[chain] < EXTRA_BITS) begin
        errors++;
        $display("SCAN FAIL chain %0d: %0d bits compared", chain, compared[chain]);
      end
    end
    if (errors == 0)
      $display("SCAN PASS");
    else
      $error("SCAN FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
