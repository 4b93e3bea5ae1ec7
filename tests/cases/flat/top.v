// Top of the small flat cases, two partitions on one clock trunk
module flat_case (core_clk, phy_clk0, phy_clk1, req, res, dfi0_rddata, dfi0_wrdata, dfi1_rddata, dfi1_wrdata);
  input core_clk;
  input phy_clk0;
  input phy_clk1;
  input req;
  output res;
  input dfi0_rddata;
  output dfi0_wrdata;
  input dfi1_rddata;
  output dfi1_wrdata;
  wire core_trunk;
  wire req_q;
  wire to_chan;
  wire chan0_q;
  wire chan1_q;
  wire both_q;
  wire res_q;
  wire phy_root0;
  wire phy_root1;
  wire rddata0;
  wire rddata1;
  wire wrdata0;
  wire wrdata1;

  BUFx4_ASAP7_75t_R core_clock_buffer (.A(core_clk), .Y(core_trunk));
  DFFHQNx1_ASAP7_75t_R req_reg (.CLK(core_trunk), .D(req), .QN(req_q));
  INVx1_ASAP7_75t_R req_inverter (.A(req_q), .Y(to_chan));
  AND2x2_ASAP7_75t_R result_and (.A(chan0_q), .B(chan1_q), .Y(both_q));
  DFFHQNx1_ASAP7_75t_R res_reg (.CLK(core_trunk), .D(both_q), .QN(res_q));
  INVx1_ASAP7_75t_R res_inverter (.A(res_q), .Y(res));
  BUFx2_ASAP7_75t_R phy_clock_buffer0 (.A(phy_clk0), .Y(phy_root0));
  BUFx2_ASAP7_75t_R phy_clock_buffer1 (.A(phy_clk1), .Y(phy_root1));
  BUFx2_ASAP7_75t_R rddata_buffer0 (.A(dfi0_rddata), .Y(rddata0));
  BUFx2_ASAP7_75t_R rddata_buffer1 (.A(dfi1_rddata), .Y(rddata1));
  BUFx2_ASAP7_75t_R wrdata_buffer0 (.A(wrdata0), .Y(dfi0_wrdata));
  BUFx2_ASAP7_75t_R wrdata_buffer1 (.A(wrdata1), .Y(dfi1_wrdata));

  flat_case_chan u_chan0 (.core_clk(core_trunk), .phy_clk(phy_root0), .d_in(to_chan), .q_out(chan0_q),
    .dfi_rddata(rddata0), .dfi_wrdata(wrdata0));
  flat_case_chan u_chan1 (.core_clk(core_trunk), .phy_clk(phy_root1), .d_in(to_chan), .q_out(chan1_q),
    .dfi_rddata(rddata1), .dfi_wrdata(wrdata1));
endmodule
