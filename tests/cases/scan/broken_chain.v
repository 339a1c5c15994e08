module scan_case (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0, a1, a2, b0, b1, b2, low;

  SDFHx1_ASAP7_75t_L a0_reg (.CLK(clk), .D(a0), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L a1_reg (.CLK(clk), .D(a1), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_L a2_reg (.CLK(clk), .D(a2), .SE(scan_en), .SI(a1), .QN(a2));
  BUFx2_ASAP7_75t_L out0 (.A(a2), .Y(scan_out[0]));

  // chain 1 is cut: its second flop shifts in a constant instead of the first flop's output
  TIELOx1_ASAP7_75t_L tie (.L(low));
  SDFHx1_ASAP7_75t_L b0_reg (.CLK(clk), .D(b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L b1_reg (.CLK(clk), .D(b1), .SE(scan_en), .SI(low), .QN(b1));
  SDFHx1_ASAP7_75t_L b2_reg (.CLK(clk), .D(b2), .SE(scan_en), .SI(b1), .QN(b2));
  BUFx2_ASAP7_75t_L out1 (.A(b2), .Y(scan_out[1]));
endmodule
