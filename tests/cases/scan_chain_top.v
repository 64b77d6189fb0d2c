// a level with one chain of its own and one partition copy, whose chains
// reach the level's ports through repeaters, one of them inverting
module scan_top (clk,
    d,
    q,
    rst_n,
    scan_en,
    test_mode,
    scan_in,
    scan_out);
 input clk;
 input d;
 output q;
 input rst_n;
 input scan_en;
 input test_mode;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire n1;
 wire n2;
 wire part_in;
 wire part_q;
 wire part_out0;
 wire part_out1;
 wire part_clk;

 SDFHx1_ASAP7_75t_R t0 (.CLK(clk),
    .D(part_q),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(n1));
 SDFHx1_ASAP7_75t_R t1 (.CLK(clk),
    .D(n1),
    .SE(scan_en),
    .SI(n1),
    .QN(scan_out[2]));
 BUFx2_ASAP7_75t_R output_q (.A(n1),
    .Y(q));
 INVx1_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(n2));
 INVx1_ASAP7_75t_R input1 (.A(n2),
    .Y(part_in));
 BUFx2_ASAP7_75t_R clock0 (.A(clk),
    .Y(part_clk));
 scan_case u_part (.clk(part_clk),
    .d(d),
    .q(part_q),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[1],
    part_in}),
    .scan_out({part_out1,
    part_out0}));
 BUFx2_ASAP7_75t_R output0 (.A(part_out0),
    .Y(scan_out[0]));
 INVx1_ASAP7_75t_R output1 (.A(part_out1),
    .Y(scan_out[1]));
endmodule
