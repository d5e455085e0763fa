module mini_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire s0, s1, s2, n_o;
  DFFHQNx1_ASAP7_75t_L r_src (.CLK(clk), .D(din), .QN(s0));
  mini_part u_part0 (.clk(clk), .d(s0), .q(s1));
  mini_part u_part1 (.clk(clk), .d(s1), .q(s2));
  DFFHQNx1_ASAP7_75t_L r_dst (.CLK(clk), .D(s2), .QN(n_o));
  INVx1_ASAP7_75t_L u_o (.A(n_o), .Y(dout));
endmodule
