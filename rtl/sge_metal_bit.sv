// Metal-programmable bit: a tie-low cell drives the bit, and a tie-high cell stands beside it
// with its output open. A change in the metal layers alone sets the bit by moving its net from
// the tie-low cell to the tie-high cell (plan, Spare cells and metal-only changes). Both cells
// are instantiated so that synthesis and layout keep them, and layout places them as a pair.
module sge_metal_bit (
  output logic value
);

  logic spare_high;

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L (value)
  );

  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (spare_high)
  );

endmodule
