module flat_top (clk, in, out);
  input clk;
  input in;
  output out;

  wire n_clk;
  wire n_clk_b;
  wire n_clk_a0;
  wire n_clk_a;
  wire n_in;
  wire n_ab;
  wire n_bq;
  wire n_o;

  BUFx4_ASAP7_75t_R u_clk (.A(clk), .Y(n_clk));
  BUFx2_ASAP7_75t_R u_clk_b (.A(n_clk), .Y(n_clk_b));
  BUFx2_ASAP7_75t_R u_clk_a0 (.A(n_clk_b), .Y(n_clk_a0));
  BUFx2_ASAP7_75t_R u_clk_a1 (.A(n_clk_a0), .Y(n_clk_a));
  BUFx2_ASAP7_75t_R u_in (.A(in), .Y(n_in));
  flat_block u_a (.clk(n_clk_a), .d(n_in), .q(n_ab));
  flat_block u_b (.clk(n_clk_b), .d(n_ab), .q(n_bq));
  DFFHQNx1_ASAP7_75t_R r_top (.CLK(n_clk), .D(n_bq), .QN(n_o));
  BUFx2_ASAP7_75t_R u_out (.A(n_o), .Y(out));
  TAPCELL_ASAP7_75t_R tap_0 ();
endmodule
