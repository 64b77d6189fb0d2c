module ir_top (clk, d, q);
  input clk;
  input d;
  output q;
  wire held;

  ir_block u_north ();
  ir_block u_south ();

  DFFHQNx1_ASAP7_75t_R held_reg (.CLK(clk), .D(d), .QN(held));
  BUFx2_ASAP7_75t_R out_buffer (.A(held), .Y(q));
endmodule
