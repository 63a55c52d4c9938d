// Count enable of a status counter, through a buffer cell that synthesis and layout keep.
// The counter then takes its increment through this one net, which a change in the metal
// layers alone can gate with spare cells (plan, Spare cells and metal-only changes).
module sge_count_enable (
  input  logic request,
  output logic enable
);

  BUFx2_ASAP7_75t_R u_cell (
    .A (request),
    .Y (enable)
  );

endmodule
