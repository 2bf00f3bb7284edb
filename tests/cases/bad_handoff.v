module prach_fde (clk, pclk, s_axis_smp_tvalid, m_axis_bin_tvalid);
  input clk;
  input pclk;
  input s_axis_smp_tvalid;
  output m_axis_bin_tvalid;
  DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(clk), .D(s_axis_smp_tvalid), .QN(m_axis_bin_tvalid));
endmodule
