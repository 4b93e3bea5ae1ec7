// Launch flop four buffers behind the capture flop on the clock
module hold_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire launch_q;
  wire clock_1;
  wire clock_2;
  wire clock_3;
  wire clock_4;

  DFFHQNx1_ASAP7_75t_R launch_reg (.CLK(clock_4), .D(d), .QN(launch_q));
  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clk), .Y(clock_1));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clock_1), .Y(clock_2));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.A(clock_2), .Y(clock_3));
  BUFx2_ASAP7_75t_R clock_buffer_4 (.A(clock_3), .Y(clock_4));
  DFFHQNx1_ASAP7_75t_R capture_reg (.CLK(clk), .D(launch_q), .QN(q));
endmodule
