// Scan shift through every chain of the lane netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 4;

  logic clk = 1'b0;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode: scan_en and test_mode high, every other input held low
  sge_lane dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .seg_valid      (1'b0),
    .seg_data       ('0),
    .seg_last       (1'b0),
    .seg_hdr_credit (),
    .seg_pay_credit (),
    .rng_valid      (1'b0),
    .rng_data       ('0),
    .rng_last       (1'b0),
    .rng_credit     (),
    .out_valid      (),
    .out_ready      (1'b0),
    .out_data       (),
    .out_keep       (),
    .out_last       (),
    .out_runform    (),
    .sts_sel        ('0),
    .sts_data       (),
    .sts_idle       (),
    .cfg_runform    (1'b0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #5 clk = ~clk;

  scan_shift_check #(.CHAINS(CHAINS)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
