// Counter loader of the saturation run on the RTL, bound into the testbench
module saturate_load_rtl;
  import sge_pkg::*;

  localparam int LANE_COUNTERS = `SATURATE_LANE_COUNTERS;

  initial sge_tb.saturate_parts = N_LANES * LANE_COUNTERS + 2;

  // lane counters
  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    for (genvar k = 0; k < LANE_COUNTERS; k++) begin : g_counter
      localparam int ID = 8 * lane + k;

      always @(sge_tb.saturate_request) begin
        if (sge_tb.saturate_enable[ID])
          sge_tb.dut.g_lane[lane].u_lane.u_status.counter[k] = sge_tb.saturate_value[ID];
        sge_tb.saturate_loads++;
      end

      always @(posedge sge_tb.clk)
        if (sge_tb.saturate_step_time[ID] == 0 && &sge_tb.dut.g_lane[lane].u_lane.u_status.counter[k])
          sge_tb.saturate_step_time[ID] = $realtime;
    end
  end

  // DROPS and SEL_ERRORS
  always @(sge_tb.saturate_request) begin
    if (sge_tb.saturate_enable[sge_tb.SATURATE_DROPS])
      sge_tb.dut.u_seg_in.drops = sge_tb.saturate_value[sge_tb.SATURATE_DROPS];
    if (sge_tb.saturate_enable[sge_tb.SATURATE_SEL_ERRORS])
      sge_tb.dut.u_sel_decode.errors = sge_tb.saturate_value[sge_tb.SATURATE_SEL_ERRORS];
    sge_tb.saturate_loads += 2;
  end

  always @(posedge sge_tb.clk) begin
    if (sge_tb.saturate_step_time[sge_tb.SATURATE_DROPS] == 0 && &sge_tb.dut.u_seg_in.drops)
      sge_tb.saturate_step_time[sge_tb.SATURATE_DROPS] = $realtime;
    if (sge_tb.saturate_step_time[sge_tb.SATURATE_SEL_ERRORS] == 0 && &sge_tb.dut.u_sel_decode.errors)
      sge_tb.saturate_step_time[sge_tb.SATURATE_SEL_ERRORS] = $realtime;
  end

endmodule

bind sge_tb saturate_load_rtl u_saturate_load ();
