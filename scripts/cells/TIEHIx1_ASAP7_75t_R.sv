// Behavioural model of the ASAP7 tie-high cell for the project's own simulations
module TIEHIx1_ASAP7_75t_R (
  output logic H
);

  assign H = 1'b1;

endmodule
