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

  // test_mode hands the raw reset to the logic so that scan controls it
  assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule
