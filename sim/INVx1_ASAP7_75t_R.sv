// Behavioural model of a kit cell that the RTL instantiates, for the
// project's own simulations; sign-off uses the kit's views.
module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
