// The balanced case with the second flop four buffers further down the clock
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
  wire late_1;
  wire late_2;
  wire late_3;
  wire late_4;
  wire gated_clock;
  wire phy_leaf;
  wire first_q;

  BUFx4_ASAP7_75t_R core_root_buffer (.A(core_clk), .Y(core_root));
  BUFx2_ASAP7_75t_R core_leaf_buffer_0 (.A(core_root), .Y(core_leaf_0));
  BUFx2_ASAP7_75t_R core_leaf_buffer_1 (.A(core_root), .Y(core_leaf_1));
  BUFx4_ASAP7_75t_R core_leaf_buffer_2 (.A(core_root), .Y(core_leaf_2));
  DFFHQNx1_ASAP7_75t_R first_reg (.CLK(core_leaf_0), .D(d), .QN(first_q));
  BUFx2_ASAP7_75t_R late_buffer_1 (.A(core_leaf_1), .Y(late_1));
  BUFx2_ASAP7_75t_R late_buffer_2 (.A(late_1), .Y(late_2));
  BUFx2_ASAP7_75t_R late_buffer_3 (.A(late_2), .Y(late_3));
  BUFx2_ASAP7_75t_R late_buffer_4 (.A(late_3), .Y(late_4));
  DFFHQNx1_ASAP7_75t_R second_reg (.CLK(late_4), .D(first_q), .QN(q));
  ICGx1_ASAP7_75t_R core_gate (.CLK(core_leaf_0), .ENA(d), .SE(d), .GCLK(gated_clock));
  DFFHQNx1_ASAP7_75t_R gated_reg (.CLK(gated_clock), .D(first_q), .QN(g));
  fakeregfile_128x64 memory (.wclk(core_leaf_2), .rclk(core_leaf_2));
  BUFx2_ASAP7_75t_R phy_buffer (.A(phy_clk), .Y(phy_leaf));
  DFFHQNx1_ASAP7_75t_R phy_reg (.CLK(phy_leaf), .D(d), .QN(p));
endmodule
