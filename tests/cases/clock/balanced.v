// Two core_clk flops, a gated flop, an SRAM and a phy_clk flop behind balanced buffers
module clock_case (core_clk, phy_clk, d, q, p, g);
  input core_clk;
  input phy_clk;
  input d;
  output q;
  output p;
  output g;
  wire core_root;
  wire core_leaf_0;
  wire core_leaf_1;
  wire core_leaf_2;
  wire gated_clock;
  wire phy_leaf;
  wire first_q;

  BUFx4_ASAP7_75t_R core_root_buffer (.A(core_clk), .Y(core_root));
  BUFx2_ASAP7_75t_R core_leaf_buffer_0 (.A(core_root), .Y(core_leaf_0));
  BUFx2_ASAP7_75t_R core_leaf_buffer_1 (.A(core_root), .Y(core_leaf_1));
  BUFx4_ASAP7_75t_R core_leaf_buffer_2 (.A(core_root), .Y(core_leaf_2));
  DFFHQNx1_ASAP7_75t_R first_reg (.CLK(core_leaf_0), .D(d), .QN(first_q));
  DFFHQNx1_ASAP7_75t_R second_reg (.CLK(core_leaf_1), .D(first_q), .QN(q));
  ICGx1_ASAP7_75t_R core_gate (.CLK(core_leaf_0), .ENA(d), .SE(d), .GCLK(gated_clock));
  DFFHQNx1_ASAP7_75t_R gated_reg (.CLK(gated_clock), .D(first_q), .QN(g));
  fakeregfile_128x64 memory (.wclk(core_leaf_2), .rclk(core_leaf_2));
  BUFx2_ASAP7_75t_R phy_buffer (.A(phy_clk), .Y(phy_leaf));
  DFFHQNx1_ASAP7_75t_R phy_reg (.CLK(phy_leaf), .D(d), .QN(p));
endmodule
