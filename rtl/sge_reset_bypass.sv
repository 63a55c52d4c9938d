// Test-mode reset bypass: rst_n = test_mode ? test_rst_n : func_rst_n
// Built from instantiated gates, which synthesis keeps as they are. A multiplexer left to
// synthesis was mapped with a consensus term of both inputs, so the raw reset still reached
// the synchronized reset nets with test_mode held at 0. Here test_mode = 0 holds the test
// term's NAND at 1, and only func_rst_n reaches the output.
module sge_reset_bypass (
  input  logic test_mode,
  input  logic test_rst_n,
  input  logic func_rst_n,
  output logic rst_n
);

  logic func_select;
  logic test_term_n;
  logic func_term_n;

  INVx1_ASAP7_75t_R u_func_select (
    .A (test_mode),
    .Y (func_select)
  );

  NAND2x1_ASAP7_75t_R u_test_term (
    .A (test_mode),
    .B (test_rst_n),
    .Y (test_term_n)
  );

  NAND2x1_ASAP7_75t_R u_func_term (
    .A (func_select),
    .B (func_rst_n),
    .Y (func_term_n)
  );

  NAND2x1_ASAP7_75t_R u_output (
    .A (test_term_n),
    .B (func_term_n),
    .Y (rst_n)
  );

endmodule
