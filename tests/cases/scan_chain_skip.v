// the second flop of chain 0 is skipped: f2 shifts from f0
module scan_case (clk,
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
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire gated_clk;

 SDFHx1_ASAP7_75t_R f0 (.CLK(clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(n1));
 SDFHx1_ASAP7_75t_R f1 (.CLK(clk),
    .D(n1),
    .SE(scan_en),
    .SI(n1),
    .QN(n2));
 SDFHx1_ASAP7_75t_R f2 (.CLK(clk),
    .D(n2),
    .SE(scan_en),
    .SI(n1),
    .QN(scan_out[0]));
 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(1'b0),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L f3 (.CLK(gated_clk),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(n3));
 BUFx2_ASAP7_75t_R repair (.A(n3),
    .Y(n4));
 SDFHx1_ASAP7_75t_L f4 (.CLK(gated_clk),
    .D(n4),
    .SE(scan_en),
    .SI(n4),
    .QN(scan_out[1]));
 INVx1_ASAP7_75t_R out (.A(n2),
    .Y(q));
endmodule
