// Segment input at the west edge.
// Beats enter a two-entry skid buffer behind a registered seg_tready, and the head beat is
// steered into the spine registers once its lane has a header or payload credit. A segment for
// a disabled lane or an unknown column is read through its seg_tlast and counted as a drop.
// Every column keeps its place in the batches by its own last flags, dropped segments included.
// While a control change is pending, a header waits until the selection stream has opened or
// closed its column's batch. A disabled column's header waits so only while a change that
// enables the column is pending, and is dropped at once otherwise.
module sge_seg_in
  import sge_pkg::*;
#(
  parameter int BATCH_BITS = 8,
  parameter int COLUMNS = (N_LANES + 1) / 2
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               early_rst_n,

  input  logic                               seg_tvalid,
  output logic                               seg_tready,
  input  logic [255:0]                       seg_tdata,
  input  logic [LANE_BITS-1:0]               seg_tdest,
  input  logic                               seg_tlast,

  output logic [N_LANES-1:0]                 lane_valid,
  output logic [COLUMNS-1:0][255:0]          lane_data,
  output logic [COLUMNS-1:0]                 lane_last,
  input  logic [N_LANES-1:0]                 lane_header_credit,
  input  logic [N_LANES-1:0]                 lane_payload_credit,

  input  logic                               enable,
  input  logic                               enable_next,
  input  logic [N_LANES-1:0]                 lane_mask,
  input  logic                               requested_enable,
  input  logic [N_LANES-1:0]                 requested_mask,
  input  logic                               pending,
  input  logic                               realign,
  input  logic                               hold_headers,
  input  logic [BATCH_BITS-1:0]              selection_batches,
  input  logic                               selection_open,

  output logic [N_LANES-1:0][BATCH_BITS-1:0] lane_batches,
  output logic [N_LANES-1:0]                 lane_started,
  output logic [N_LANES-1:0]                 lane_placed,
  output logic [N_LANES-1:0]                 credits_home,
  output logic                               segment_boundary,
  output logic                               busy,
  output logic                               beat_steered,
  output logic [31:0]                        drops
);

  localparam int HEADER_CREDIT_BITS = $clog2(HDR_QUEUE_DEPTH + 1);
  localparam int PAYLOAD_CREDIT_BITS = $clog2(PAY_QUEUE_DEPTH + 1);
  localparam int DEST_CODES = 1 << LANE_BITS;

  // Skid buffer
  // An entry is written whenever seg_tready is high, because a high seg_tready means the
  // entry under the write pointer is free. The wide data enables then depend on flops only.
  logic [255:0]         buffer_data [2];
  logic [LANE_BITS-1:0] buffer_dest [2];
  logic [1:0]           buffer_last;
  logic                 write_pointer;
  logic                 read_pointer;
  logic [1:0]           buffer_count;
  logic [1:0]           buffer_count_next;
  logic                 accept;
  logic                 steer;

  assign accept = seg_tvalid && seg_tready;
  assign buffer_count_next = buffer_count + {1'b0, accept} - {1'b0, steer};

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (seg_tready && write_pointer == 1'(entry)) begin
        buffer_data[entry] <= seg_tdata;
        buffer_dest[entry] <= seg_tdest;
        buffer_last[entry] <= seg_tlast;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ steer;
      buffer_count <= buffer_count_next;
    end
  end

  // A beat steered now always leaves room, so the late steer only has to pass one gate on its
  // way to seg_tready.
  logic [1:0] buffer_count_kept;

  assign buffer_count_kept = buffer_count + {1'b0, accept};

  // seg_tready is cleared asynchronously by the synchronized reset, so that it is low from the
  // moment rst_n falls, whatever its timing against clk.
  always_ff @(posedge clk or negedge early_rst_n) begin
    if (!early_rst_n) begin
      seg_tready <= 1'b0;
    end else if (!rst_n) begin
      seg_tready <= 1'b0;
    end else begin
      seg_tready <= enable_next && (steer || buffer_count_kept <= 2'd1);
    end
  end

  // Head beat
  // The wide data mux takes its select from copies of the read pointer, one for each group of
  // 32 bits, so that the copy that steers stays lightly loaded.
  localparam int HEAD_GROUPS = 8;

  logic                 read_pointer_copy [HEAD_GROUPS];
  logic [255:0]         head_data;
  logic [LANE_BITS-1:0] head_dest;
  logic                 head_last;
  logic                 head_batch_last;
  logic                 head_valid;

  always_ff @(posedge clk) begin
    for (int group = 0; group < HEAD_GROUPS; group++) begin
      if (!rst_n) begin
        read_pointer_copy[group] <= 1'b0;
      end else begin
        read_pointer_copy[group] <= read_pointer ^ steer;
      end
    end
  end

  always_comb begin
    for (int group = 0; group < HEAD_GROUPS; group++) begin
      head_data[group * 32 +: 32] = buffer_data[read_pointer_copy[group]][group * 32 +: 32];
    end
  end

  assign head_dest = buffer_dest[read_pointer];
  assign head_last = buffer_last[read_pointer];
  assign head_batch_last = buffer_data[read_pointer][HDR_BATCH_LAST_BIT];
  assign head_valid = buffer_count != 2'd0;

  // Selection state, registered where it arrives
  logic [BATCH_BITS-1:0] selection_batches_seen;
  logic                  selection_open_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selection_batches_seen <= '0;
      selection_open_seen <= 1'b0;
    end else begin
      selection_batches_seen <= selection_batches;
      selection_open_seen <= selection_open;
    end
  end

  // Per-lane admission
  // Vectors are padded to every tdest code so that an unknown column reads as disabled.
  logic [N_LANES-1:0][HEADER_CREDIT_BITS-1:0]  header_credits;
  logic [N_LANES-1:0][PAYLOAD_CREDIT_BITS-1:0] payload_credits;
  logic [DEST_CODES-1:0]                       mask_by_dest;
  logic [DEST_CODES-1:0]                       header_credit_by_dest;
  logic [DEST_CODES-1:0]                       payload_credit_by_dest;
  logic [DEST_CODES-1:0]                       batch_open_by_dest;
  logic [DEST_CODES-1:0]                       joining_by_dest;
  logic [DEST_CODES-1:0]                       joined_by_dest;
  logic [N_LANES-1:0]                          joining;
  logic [N_LANES-1:0]                          joined;

  assign joining = requested_enable ? requested_mask & ~lane_mask : '0;

  always_comb begin
    logic [BATCH_BITS-1:0] difference;
    mask_by_dest = '0;
    header_credit_by_dest = '0;
    payload_credit_by_dest = '0;
    batch_open_by_dest = '1;
    joining_by_dest = '0;
    joined_by_dest = '0;
    for (int lane = 0; lane < N_LANES; lane++) begin
      difference = lane_batches[lane] - selection_batches_seen;
      mask_by_dest[lane] = lane_mask[lane];
      joining_by_dest[lane] = joining[lane];
      joined_by_dest[lane] = joined[lane];
      header_credit_by_dest[lane] = header_credits[lane] != '0;
      payload_credit_by_dest[lane] = payload_credits[lane] != '0;
      batch_open_by_dest[lane] = difference[BATCH_BITS-1] || (difference == '0 && selection_open_seen);
    end
  end

  // Steering
  logic                 in_segment;
  logic [LANE_BITS-1:0] segment_lane;
  logic                 segment_drop;
  logic                 header_drop;
  logic                 header_go;
  logic                 payload_go;
  logic                 steer_drop;
  logic [LANE_BITS-1:0] steer_lane;

  assign header_drop = !mask_by_dest[head_dest];
  // A header beat with seg_tlast ends its segment in the lane through a payload marker, so it
  // needs a payload credit as well. A header of a column that a pending change enables waits
  // for the column's join, and then for its batch to open, so that the change can still take
  // it. No header starts in the cycle that decides to apply a change, nor in the cycle that
  // applies it, because the segment must begin and end under the same values.
  assign header_go = header_drop ? (!joining_by_dest[head_dest]
                                    || (joined_by_dest[head_dest] && batch_open_by_dest[head_dest]))
                                 : (header_credit_by_dest[head_dest] && (!head_last || payload_credit_by_dest[head_dest])
                                    && (!pending || batch_open_by_dest[head_dest]));
  assign payload_go = segment_drop || payload_credit_by_dest[segment_lane];
  assign steer = enable && head_valid && (in_segment ? payload_go : header_go && !hold_headers);
  assign steer_drop = in_segment ? segment_drop : header_drop;
  assign steer_lane = in_segment ? segment_lane : head_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_segment <= 1'b0;
      segment_lane <= '0;
      segment_drop <= 1'b0;
    end else if (steer) begin
      in_segment <= !head_last;
      if (!in_segment) begin
        segment_lane <= head_dest;
        segment_drop <= header_drop;
      end
    end
  end

  // Spine registers
  // Each lane column has its own copy of the beat, beside the column's segment pins, so the
  // long wire along the spine lies ahead of the copies and each copy reaches its two lanes
  // across the spine alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        lane_valid[lane] <= steer && !steer_drop && steer_lane == LANE_BITS'(lane);
      end
    end
  end

  logic [255:0] spine_data [COLUMNS];
  logic         spine_last [COLUMNS];

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      spine_data[column] <= head_data;
      spine_last[column] <= head_last;
    end
  end

  always_comb begin
    for (int column = 0; column < COLUMNS; column++) begin
      lane_data[column] = spine_data[column];
      lane_last[column] = spine_last[column];
    end
  end

  // Credits
  logic [N_LANES-1:0] header_credit_returned;
  logic [N_LANES-1:0] payload_credit_returned;
  logic [N_LANES-1:0] header_taken;
  logic [N_LANES-1:0] header_counted;
  logic [N_LANES-1:0] payload_taken;

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      header_counted[lane] = steer && !in_segment && head_dest == LANE_BITS'(lane);
      header_taken[lane] = header_counted[lane] && !header_drop;
      payload_taken[lane] = steer && !steer_drop && steer_lane == LANE_BITS'(lane) && (in_segment || head_last);
    end
  end

  // The counts one up and one down are formed from the registers alone, so the late taken
  // flags only select among them.
  logic [N_LANES-1:0][HEADER_CREDIT_BITS-1:0]  header_credits_up;
  logic [N_LANES-1:0][HEADER_CREDIT_BITS-1:0]  header_credits_down;
  logic [N_LANES-1:0][PAYLOAD_CREDIT_BITS-1:0] payload_credits_up;
  logic [N_LANES-1:0][PAYLOAD_CREDIT_BITS-1:0] payload_credits_down;

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      header_credits_up[lane] = header_credits[lane] + 1'b1;
      header_credits_down[lane] = header_credits[lane] - 1'b1;
      payload_credits_up[lane] = payload_credits[lane] + 1'b1;
      payload_credits_down[lane] = payload_credits[lane] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_credit_returned <= '0;
      payload_credit_returned <= '0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        header_credits[lane] <= HEADER_CREDIT_BITS'(HDR_QUEUE_DEPTH);
        payload_credits[lane] <= PAYLOAD_CREDIT_BITS'(PAY_QUEUE_DEPTH);
      end
    end else begin
      header_credit_returned <= lane_header_credit;
      payload_credit_returned <= lane_payload_credit;
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (header_taken[lane] && !header_credit_returned[lane]) begin
          header_credits[lane] <= header_credits_down[lane];
        end else if (!header_taken[lane] && header_credit_returned[lane]) begin
          header_credits[lane] <= header_credits_up[lane];
        end
        if (payload_taken[lane] && !payload_credit_returned[lane]) begin
          payload_credits[lane] <= payload_credits_down[lane];
        end else if (!payload_taken[lane] && payload_credit_returned[lane]) begin
          payload_credits[lane] <= payload_credits_up[lane];
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      credits_home[lane] = header_credits[lane] == HEADER_CREDIT_BITS'(HDR_QUEUE_DEPTH)
                           && payload_credits[lane] == PAYLOAD_CREDIT_BITS'(PAY_QUEUE_DEPTH);
    end
  end

  // Batch counters
  // A column's count is the number of batches whose last segment it has sent, to its lane or
  // dropped. The counts are compared with the selection's modulo their width, which the queue
  // depths keep far from wrapping.
  //
  // A column that has sent nothing since it was disabled joins when a change that enables it
  // reaches the core: its count is set to the oldest batch that the selection has not closed
  // or that an enabled column has not sent in full. The join is made three cycles after the
  // request arrives, from the selection's count and the columns' counts as they stood when it
  // arrived, headers still in the input buffer included, so that it reads the ports exactly as
  // they were. A change that applies sets the columns that it enables and that have sent
  // nothing since they were disabled to the selection's count, which is where they start on the
  // disabled engine, where no join is made. A column that has sent keeps its own count, and the
  // change enables it only once it is level with the selection.
  localparam int JOIN_CYCLES = 3;

  logic [N_LANES-1:0]    placed;
  logic [N_LANES-1:0]    joining_delayed [JOIN_CYCLES];
  logic [N_LANES-1:0]    sent_delayed [JOIN_CYCLES];
  logic [N_LANES-1:0]    join_now;
  logic [BATCH_BITS-1:0] join_batch;

  // Headers in the input buffer
  // The head beat is a header outside a segment, and the beat behind it is a header when the
  // head ends its segment.
  logic                 second_header;
  logic [LANE_BITS-1:0] second_dest;
  logic                 second_batch_last;
  logic [N_LANES-1:0]   header_buffered;
  logic [N_LANES-1:0]   head_batch_end;
  logic [N_LANES-1:0]   second_batch_end;

  assign second_header = buffer_count == 2'd2 && head_last;
  assign second_dest = buffer_dest[!read_pointer];
  assign second_batch_last = buffer_data[!read_pointer][HDR_BATCH_LAST_BIT];

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      head_batch_end[lane] = head_valid && !in_segment && head_dest == LANE_BITS'(lane) && head_batch_last;
      second_batch_end[lane] = second_header && second_dest == LANE_BITS'(lane) && second_batch_last;
      header_buffered[lane] = (head_valid && !in_segment && head_dest == LANE_BITS'(lane))
                              || (second_header && second_dest == LANE_BITS'(lane));
    end
  end

  // Counts as the port has taken them
  logic [N_LANES-1:0][BATCH_BITS-1:0] batches_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batches_taken <= '0;
    end else begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        batches_taken[lane] <= lane_batches[lane] + BATCH_BITS'(head_batch_end[lane]) + BATCH_BITS'(second_batch_end[lane]);
      end
    end
  end

  // Join batch
  // The least of the enabled columns' offsets from the selection's count that are negative,
  // taken in a tree of pairs behind a register.
  localparam int TREE_WIDTH = 8;

  logic [BATCH_BITS-1:0] offset_leaf [TREE_WIDTH];
  logic [BATCH_BITS-1:0] offset_pair [TREE_WIDTH / 2];
  logic [BATCH_BITS-1:0] offset_quad [TREE_WIDTH / 4];
  logic [BATCH_BITS-1:0] offset_least;
  logic [BATCH_BITS-1:0] offset_least_kept;
  logic [BATCH_BITS-1:0] join_base [2];

  always_ff @(posedge clk) begin
    logic [BATCH_BITS-1:0] offset;
    if (!rst_n) begin
      for (int leaf = 0; leaf < TREE_WIDTH; leaf++) begin
        offset_leaf[leaf] <= '0;
      end
    end else begin
      for (int leaf = 0; leaf < TREE_WIDTH; leaf++) begin
        offset_leaf[leaf] <= '0;
        if (leaf < N_LANES) begin
          offset = batches_taken[leaf] - selection_batches_seen;
          if (lane_mask[leaf] && offset[BATCH_BITS-1]) begin
            offset_leaf[leaf] <= offset;
          end
        end
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < TREE_WIDTH / 2; pair++) begin
      offset_pair[pair] = $signed(offset_leaf[2 * pair]) < $signed(offset_leaf[2 * pair + 1])
                          ? offset_leaf[2 * pair] : offset_leaf[2 * pair + 1];
    end
    for (int quad = 0; quad < TREE_WIDTH / 4; quad++) begin
      offset_quad[quad] = $signed(offset_pair[2 * quad]) < $signed(offset_pair[2 * quad + 1])
                          ? offset_pair[2 * quad] : offset_pair[2 * quad + 1];
    end
    offset_least = $signed(offset_quad[0]) < $signed(offset_quad[1]) ? offset_quad[0] : offset_quad[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_least_kept <= '0;
      join_base[0] <= '0;
      join_base[1] <= '0;
    end else begin
      offset_least_kept <= offset_least;
      join_base[0] <= selection_batches_seen;
      join_base[1] <= join_base[0];
    end
  end

  assign join_batch = join_base[1] + offset_least_kept;

  // Join timing
  // A joining column's headers wait until the join, so nothing it sends after the request
  // arrives can set placed before the join reads it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < JOIN_CYCLES; stage++) begin
        joining_delayed[stage] <= '0;
        sent_delayed[stage] <= '0;
      end
    end else begin
      joining_delayed[0] <= joining;
      sent_delayed[0] <= placed | header_buffered;
      for (int stage = 1; stage < JOIN_CYCLES; stage++) begin
        joining_delayed[stage] <= joining_delayed[stage - 1] & joining;
        sent_delayed[stage] <= sent_delayed[stage - 1];
      end
    end
  end

  assign join_now = joining & joining_delayed[JOIN_CYCLES - 1] & ~joined;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_batches <= '0;
      lane_started <= '0;
      placed <= '0;
      joined <= '0;
    end else begin
      for (int lane = 0; lane < N_LANES; lane++) begin
        if (realign && requested_mask[lane] && (lane_mask[lane] || !placed[lane])) begin
          lane_batches[lane] <= selection_batches_seen;
          lane_started[lane] <= 1'b0;
        end else if (header_counted[lane]) begin
          if (head_batch_last) begin
            lane_batches[lane] <= lane_batches[lane] + 1'b1;
            lane_started[lane] <= 1'b0;
          end else begin
            lane_started[lane] <= 1'b1;
          end
        end else if (join_now[lane] && !sent_delayed[JOIN_CYCLES - 1][lane]) begin
          lane_batches[lane] <= join_batch;
          lane_started[lane] <= 1'b0;
        end

        // Placed: the column has sent a segment since it was disabled. Joined: the join has
        // been made for a pending change that enables it, which a withdrawn request undoes.
        if (realign && lane_mask[lane] && !requested_mask[lane]) begin
          placed[lane] <= 1'b0;
        end else if (header_counted[lane] && !lane_mask[lane]) begin
          placed[lane] <= 1'b1;
        end
        if (realign || !joining[lane]) begin
          joined[lane] <= 1'b0;
        end else if (join_now[lane]) begin
          joined[lane] <= 1'b1;
        end
      end
    end
  end

  // Drops and activity
  logic drop_request;
  logic drop_enable;

  assign drop_request = steer && !in_segment && header_drop;

  sge_count_enable u_drop_enable (
    .request (drop_request),
    .enable  (drop_enable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops <= '0;
      beat_steered <= 1'b0;
    end else begin
      beat_steered <= steer;
      if (drop_enable) begin
        drops <= drops + 1'b1;
      end
    end
  end

  assign lane_placed = placed;
  assign segment_boundary = !in_segment && lane_valid == '0;
  assign busy = head_valid || in_segment || lane_valid != '0 || !(&credits_home);

endmodule
