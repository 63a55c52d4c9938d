// Small lane for the flat timing tests: its flops sit behind six clock buffers.
module sge_lane (clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;
  wire clock_1, clock_2, clock_3, clock_4, clock_5, clock_6, intake_1, intake_2, intake_3, intake_4, intake_5, intake_6, intake_7, intake_8, intake_9, intake_10;
  wire stage, stage_n, out_n;
  BUFx2_ASAP7_75t_L clock_buffer_1 (.A(clk), .Y(clock_1));
  BUFx2_ASAP7_75t_L clock_buffer_2 (.A(clock_1), .Y(clock_2));
  BUFx2_ASAP7_75t_L clock_buffer_3 (.A(clock_2), .Y(clock_3));
  BUFx2_ASAP7_75t_L clock_buffer_4 (.A(clock_3), .Y(clock_4));
  BUFx2_ASAP7_75t_L clock_buffer_5 (.A(clock_4), .Y(clock_5));
  BUFx2_ASAP7_75t_L clock_buffer_6 (.A(clock_5), .Y(clock_6));
  BUFx2_ASAP7_75t_L intake_buffer_1 (.A(in_data), .Y(intake_1));
  BUFx2_ASAP7_75t_L intake_buffer_2 (.A(intake_1), .Y(intake_2));
  BUFx2_ASAP7_75t_L intake_buffer_3 (.A(intake_2), .Y(intake_3));
  BUFx2_ASAP7_75t_L intake_buffer_4 (.A(intake_3), .Y(intake_4));
  BUFx2_ASAP7_75t_L intake_buffer_5 (.A(intake_4), .Y(intake_5));
  BUFx2_ASAP7_75t_L intake_buffer_6 (.A(intake_5), .Y(intake_6));
  BUFx2_ASAP7_75t_L intake_buffer_7 (.A(intake_6), .Y(intake_7));
  BUFx2_ASAP7_75t_L intake_buffer_8 (.A(intake_7), .Y(intake_8));
  BUFx2_ASAP7_75t_L intake_buffer_9 (.A(intake_8), .Y(intake_9));
  BUFx2_ASAP7_75t_L intake_buffer_10 (.A(intake_9), .Y(intake_10));
  DFFHQNx1_ASAP7_75t_L first (.CLK(clock_6), .D(intake_10), .QN(stage_n));
  INVx1_ASAP7_75t_L invert (.A(stage_n), .Y(stage));
  DFFHQNx1_ASAP7_75t_L last (.CLK(clock_6), .D(stage), .QN(out_n));
  INVx1_ASAP7_75t_L drive (.A(out_n), .Y(out_data));
endmodule
