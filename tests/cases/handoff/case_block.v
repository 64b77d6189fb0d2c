module case_block (clk,
    ready,
    data_in,
    data_out);
 input clk;
 output ready;
 input [1:0] data_in;
 output [0:0] data_out;

 BUFx2_ASAP7_75t_R u_out (.A(data_in[0]),
    .Y(data_out[0]));
 DFFHQNx1_ASAP7_75t_R r_ready (.CLK(clk),
    .D(data_in[1]),
    .QN(ready));
endmodule
