// Behavioural model of the ASAP7 buffer for the project's own simulations
module BUFx2_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = A;

endmodule
