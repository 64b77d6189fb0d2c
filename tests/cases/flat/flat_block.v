module flat_block (clk, d, q);
  input clk;
  input d;
  output q;

  wire n_d;
  wire n_a;
  wire n_b;
  wire n_q;

  BUFx2_ASAP7_75t_R u_in (.A(d), .Y(n_d));
  DFFHQNx1_ASAP7_75t_R r_a (.CLK(clk), .D(n_d), .QN(n_a));
  INVx1_ASAP7_75t_R u_mid (.A(n_a), .Y(n_b));
  DFFHQNx1_ASAP7_75t_R r_b (.CLK(clk), .D(n_b), .QN(n_q));
  BUFx2_ASAP7_75t_R u_out (.A(n_q), .Y(q));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
