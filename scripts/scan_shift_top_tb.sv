// Scan shift through every chain of the top netlist with its six lane netlists
`timescale 1ns/1ps

module scan_shift_top_tb;

  localparam int CHAINS = 16;

  logic clk = 1'b0;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode: scan_en and test_mode high, both resets and every other input held low.
  // The pclk chain shifts on the same clock as the clk chains; no chain mixes the two.
  sge_top dut (
    .clk         (clk),
    .rst_n       (1'b0),
    .pclk        (clk),
    .presetn     (1'b0),
    .seg_tvalid  (1'b0),
    .seg_tready  (),
    .seg_tdata   ('0),
    .seg_tdest   ('0),
    .seg_tlast   (1'b0),
    .out_tvalid  (),
    .out_tready  (1'b0),
    .out_tdata   (),
    .out_tkeep   (),
    .out_tdest   (),
    .out_tuser   (),
    .out_tlast   (),
    .sel_valid   (1'b0),
    .sel_ready   (),
    .sel_data    ('0),
    .sel_last    (1'b0),
    .apb_psel    (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_pstrb   ('0),
    .apb_penable (1'b0),
    .apb_pprot   ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #5 clk = ~clk;

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
