module pair (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire clk_buffered;
  wire first_n;
  wire second_n;

  BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_buffered));
  DFFHQNx1_ASAP7_75t_L first (.CLK(clk_buffered), .D(din), .QN(first_n));
  DFFHQNx1_ASAP7_75t_L second (.CLK(clk_buffered), .D(first_n), .QN(second_n));
  BUFx2_ASAP7_75t_L output_buffer (.A(second_n), .Y(dout));
endmodule
