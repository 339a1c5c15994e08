module flat_case (clk, d, q, spare);
  input clk;
  input d;
  output q;
  output spare;

  wire n0;
  wire n1;
  wire n2;
  wire n3;

  DFFHQNx1_ASAP7_75t_L r_launch (.CLK(clk), .D(d), .QN(n0));
  flat_block u_block0 (.clk(clk), .a(n0), .y(n1));
  flat_block \g_block1.u_block1  (.clk(clk), .a(n1), .y(n2));
  DFFHQNx1_ASAP7_75t_L r_capture (.CLK(clk), .D(n2), .QN(n3));
  INVx1_ASAP7_75t_L u_q (.A(n3), .Y(q));
  BUFx4_ASAP7_75t_Q u_spare (.A(n3), .Y(spare));
endmodule
