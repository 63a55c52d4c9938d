// Control changes and status in the clk domain.
// The values requested through the registers are applied only at a batch boundary common to
// both input streams: no batch open on the selection side, every lane enabled before or after
// the change level with the selection's closed batches, every queue and lane empty. Until then
// the change is pending and the input ports are gated so that every batch begun on either side
// completes. While the engine is disabled a change waits for the queues and lanes alone.
module sge_ctrl
  import sge_pkg::*;
#(
  parameter int BATCH_BITS = 8
) (
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              requested_enable,
  input  logic                              requested_runform,
  input  logic [N_LANES-1:0]                requested_mask,

  output logic                              enable,
  output logic                              runform,
  output logic [N_LANES-1:0]                lane_mask,
  output logic                              enable_next,
  output logic                              pending,
  output logic                              realign,
  output logic                              hold_headers,
  output logic                              lane_ahead,

  input  logic [N_LANES-1:0][BATCH_BITS-1:0] lane_batches,
  input  logic [N_LANES-1:0]                lane_started,
  input  logic [N_LANES-1:0]                lane_placed,
  input  logic [N_LANES-1:0]                segment_credits_home,
  input  logic                              segment_boundary,
  input  logic                              segment_busy,
  input  logic                              beat_steered,

  input  logic [BATCH_BITS-1:0]             selection_batches,
  input  logic                              selection_open,
  input  logic                              selection_idle,
  input  logic [N_LANES-1:0]                range_credits_home,
  input  logic [N_LANES-1:0]                range_blocked,

  input  logic [N_LANES-1:0]                lane_idle,
  input  logic                              gather_busy,
  input  logic                              beat_sent,

  output logic [31:0]                       status
);

  // Lanes' idle flags are registered at the boundary
  logic [N_LANES-1:0] lanes_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lanes_idle <= '0;
    end else begin
      lanes_idle <= lane_idle;
    end
  end

  // Batch positions of the lanes against the selection
  logic [N_LANES-1:0] lane_behind;
  logic [N_LANES-1:0] lane_beyond;

  always_comb begin
    logic [BATCH_BITS-1:0] difference;
    for (int lane = 0; lane < N_LANES; lane++) begin
      difference = lane_batches[lane] - selection_batches;
      lane_behind[lane] = difference[BATCH_BITS-1];
      lane_beyond[lane] = !difference[BATCH_BITS-1] && (difference != '0 || lane_started[lane]);
    end
  end

  // Boundary
  // A lane that has taken a segment of a batch the selection has not closed is not at the
  // boundary, even when its own queues look empty. A column that the change enables must be
  // level too, unless the engine is or stays disabled. Idle flags, credits and batch counts
  // reach this point through registers of different depths, so the boundary must hold for
  // SETTLE_CYCLES in a row before the change applies.
  localparam int SETTLE_CYCLES = 4;

  logic [N_LANES-1:0]               level_lanes;
  logic [$clog2(SETTLE_CYCLES)-1:0] settle;
  logic                             apply;
  logic                             boundary;

  assign level_lanes = enable ? lane_mask | (requested_enable ? requested_mask : '0) : '0;
  assign pending = enable != requested_enable || runform != requested_runform || lane_mask != requested_mask;
  assign boundary = !selection_open && selection_idle && segment_boundary
                    && (&lanes_idle) && (&segment_credits_home) && (&range_credits_home)
                    && ((lane_behind | lane_beyond) & level_lanes) == '0;

  // Held columns
  // A column that has sent since it was disabled keeps its own count, so a change that enables
  // it on the disabled engine, or disables the engine, leaves it out until it is level. The
  // rest of the change applies, and the column's enable stays pending.
  logic [N_LANES-1:0] held_lanes;
  logic [N_LANES-1:0] applied_mask;
  logic               applicable;

  assign held_lanes = requested_mask & ~lane_mask & lane_placed & (lane_behind | lane_beyond);
  assign applied_mask = requested_mask & ~held_lanes;
  assign applicable = enable != requested_enable || runform != requested_runform || lane_mask != applied_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
      apply <= 1'b0;
    end else begin
      apply <= applicable && boundary && settle == $bits(settle)'(SETTLE_CYCLES - 1) && !apply;
      if (!applicable || !boundary || apply) begin
        settle <= '0;
      end else if (settle != $bits(settle)'(SETTLE_CYCLES - 1)) begin
        settle <= settle + 1'b1;
      end
    end
  end

  // Applied values
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      runform <= 1'b0;
      lane_mask <= '1;
    end else if (apply) begin
      enable <= requested_enable;
      runform <= requested_runform;
      lane_mask <= applied_mask;
    end
  end

  assign realign = apply;
  assign enable_next = apply ? requested_enable : enable;

  // The segment input starts no segment from the cycle that decides to apply until the change
  // has applied.
  assign hold_headers = settle == $bits(settle)'(SETTLE_CYCLES - 1) || apply;

  // A column that the change enables may have sent segments ahead of the selection while it was
  // disabled, so the selection must be let on to them as for an enabled lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ahead <= 1'b0;
    end else begin
      lane_ahead <= (lane_beyond & level_lanes) != '0;
    end
  end

  // Stall
  // Ranges waiting on a full lane that holds no segment look the same as a lane that is still
  // working through its last segment, so STALL is raised only after STALL_CYCLES with no beat
  // steered in or sent out.
  localparam int STALL_CYCLES = 64;

  logic                            stall_now;
  logic [$clog2(STALL_CYCLES)-1:0] stall_count;
  logic                            stall;

  assign stall_now = (range_blocked & segment_credits_home) != '0 && !beat_steered && !beat_sent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_count <= '0;
      stall <= 1'b0;
    end else if (!stall_now) begin
      stall_count <= '0;
      stall <= 1'b0;
    end else if (stall_count == '1) begin
      stall <= 1'b1;
    end else begin
      stall_count <= stall_count + 1'b1;
    end
  end

  // Status word
  logic busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= segment_busy || !selection_idle || gather_busy || !(&lanes_idle) || !(&range_credits_home);
    end
  end

  always_comb begin
    status = '0;
    status[0] = enable;
    status[1] = runform;
    status[2] = pending;
    status[3] = busy;
    status[4] = stall;
    status[8 +: N_LANES] = lane_mask;
  end

endmodule
