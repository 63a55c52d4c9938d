// Small top for the flat timing tests: two lanes between an input and an output register.
module sge_top (clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;
  wire input_1, input_2, input_3, input_4;
  wire clock_top, in_n, to_lane, between, from_lane, out_n;
  BUFx4_ASAP7_75t_L clock_buffer (.A(clk), .Y(clock_top));
  BUFx2_ASAP7_75t_L input_buffer_1 (.A(in_data), .Y(input_1));
  BUFx2_ASAP7_75t_L input_buffer_2 (.A(input_1), .Y(input_2));
  BUFx2_ASAP7_75t_L input_buffer_3 (.A(input_2), .Y(input_3));
  BUFx2_ASAP7_75t_L input_buffer_4 (.A(input_3), .Y(input_4));
  DFFHQNx1_ASAP7_75t_L in_reg (.CLK(clock_top), .D(input_4), .QN(in_n));
  INVx1_ASAP7_75t_L in_invert (.A(in_n), .Y(to_lane));
  sge_lane lane_0 (.clk(clock_top), .in_data(to_lane), .out_data(between));
  sge_lane lane_1 (.clk(clock_top), .in_data(between), .out_data(from_lane));
  DFFHQNx1_ASAP7_75t_L out_reg (.CLK(clock_top), .D(from_lane), .QN(out_n));
  INVx1_ASAP7_75t_L out_invert (.A(out_n), .Y(out_data));
endmodule
