// Partition of the small flat cases, one register on each clock
module flat_case_chan (core_clk, phy_clk, d_in, q_out, dfi_rddata, dfi_wrdata);
  input core_clk;
  input phy_clk;
  input d_in;
  output q_out;
  input dfi_rddata;
  output dfi_wrdata;
  wire core_root;
  wire core_q;
  wire phy_root;
  wire phy_in;
  wire phy_q;

  BUFx4_ASAP7_75t_R core_clock_buffer (.A(core_clk), .Y(core_root));
  DFFHQNx1_ASAP7_75t_R core_reg (.CLK(core_root), .D(d_in), .QN(core_q));
  INVx1_ASAP7_75t_R core_out (.A(core_q), .Y(q_out));
  BUFx4_ASAP7_75t_R phy_clock_buffer (.A(phy_clk), .Y(phy_root));
  BUFx2_ASAP7_75t_R phy_in_buffer (.A(dfi_rddata), .Y(phy_in));
  DFFHQNx1_ASAP7_75t_R phy_reg (.CLK(phy_root), .D(phy_in), .QN(phy_q));
  INVx1_ASAP7_75t_R phy_out (.A(phy_q), .Y(dfi_wrdata));
endmodule
