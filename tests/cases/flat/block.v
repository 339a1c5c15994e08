module flat_block (clk, a, y);
  input clk;
  input a;
  output y;

  wire n_in;
  wire n_q;

  BUFx2_ASAP7_75t_L u_in (.A(a), .Y(n_in));
  DFFHQNx1_ASAP7_75t_L r (.CLK(clk), .D(n_in), .QN(n_q));
  INVx1_ASAP7_75t_L u_out (.A(n_q), .Y(y));
endmodule
