module sou_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2;

  // the kit flops only have QN: the first stage holds 1 in reset, the second
  // is set by the reset so that its QN is 0 until two edges have passed
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage2)
  );

  logic functional;

  // test_mode hands the raw reset to the logic so that scan controls it; the
  // bypass is built from kit cells so that synthesis adds no consensus term,
  // which would leave the raw reset structurally on the functional path
  INVx1_ASAP7_75t_R u_functional (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (stage2),
    .Y  (rst_sync_n)
  );

endmodule
