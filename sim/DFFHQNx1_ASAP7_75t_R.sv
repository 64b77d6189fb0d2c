// Behavioural model of a kit cell that the RTL instantiates, for the
// project's own simulations; sign-off uses the kit's views.
module DFFHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  always_ff @(posedge CLK)
    QN <= ~D;

endmodule
