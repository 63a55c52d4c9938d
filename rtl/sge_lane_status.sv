// Lane status counters, read through the status port
module sge_lane_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seg_event,
  input  logic        isect_event,
  input  logic        beat_event,
  input  logic        err_event,
  input  logic        clash_event,
  input  logic        batch_event,
  input  logic [2:0]  sts_sel,
  output logic [31:0] sts_data
);

  import sge_pkg::*;

  localparam int COUNTERS = 6;

  logic [COUNTERS-1:0] event_pulse;
  logic [31:0] counter [COUNTERS];
  logic [2:0]  select;
  logic [31:0] selected;

  assign event_pulse[STS_SEGMENTS] = seg_event;
  assign event_pulse[STS_INTERSECTIONS] = isect_event;
  assign event_pulse[STS_OUT_BEATS] = beat_event;
  assign event_pulse[STS_ERRORS] = err_event;
  assign event_pulse[STS_CLASHES] = clash_event;
  assign event_pulse[STS_BATCHES] = batch_event;

  // counters, wrapping
  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (!rst_n) begin
        counter[k] <= 32'd0;
      end else if (event_pulse[k]) begin
        counter[k] <= counter[k] + 32'd1;
      end
    end
  end

  // Select and data are registered here, so sts_data follows sts_sel after
  // two cycles and the lane may add one register within the port's three.
  always_comb begin
    selected = 32'd0;
    for (int k = 0; k < COUNTERS; k++) begin
      if (select == 3'(k)) begin
        selected = counter[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 3'd0;
      sts_data <= 32'd0;
    end else begin
      select <= sts_sel;
      sts_data <= selected;
    end
  end

endmodule
