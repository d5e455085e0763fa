module mini_part (clk, d, q);
  input clk;
  input d;
  output q;
  wire ck_i, n_in, n_a, n_m, n_qn;
  BUFx2_ASAP7_75t_L u_ck (.A(clk), .Y(ck_i));
  BUFx2_ASAP7_75t_L u_in (.A(d), .Y(n_in));
  DFFHQNx1_ASAP7_75t_L r_a (.CLK(ck_i), .D(n_in), .QN(n_a));
  INVx1_ASAP7_75t_L u_mid (.A(n_a), .Y(n_m));
  DFFHQNx1_ASAP7_75t_L r_q (.CLK(ck_i), .D(n_m), .QN(n_qn));
  INVx1_ASAP7_75t_L u_out (.A(n_qn), .Y(q));
endmodule
