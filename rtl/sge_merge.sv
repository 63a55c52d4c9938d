// The merge unit walks a lane's runs and selection ranges with two pointers
// and retires one run-range intersection per cycle. While the decision for the
// current pair is made, the compares for every pair that can follow (next run,
// next range or both) are computed, and the decision only picks one of them.
// Batch-end entries on both sides pair the batches.
module sge_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // groups from the delta unit
  input  logic         grp_valid,
  output logic         grp_ready,
  input  logic [31:0]  grp_start,
  input  logic [255:0] grp_ends,
  input  logic [255:0] grp_values,
  input  logic [7:0]   grp_empty,
  input  logic [2:0]   grp_last_index,
  input  logic         grp_dense,
  input  logic         grp_seg_end,
  input  logic         grp_batch_end,

  // range queue
  input  logic         rq_valid,
  output logic         rq_ready,
  input  logic [31:0]  rq_lo,
  input  logic [31:0]  rq_hi,
  input  logic         rq_end,

  // intersections to the trim unit
  output logic         isect_valid,
  input  logic         isect_ready,
  output logic         isect_rows,
  output logic         isect_seg_end,
  output logic         isect_dense,
  output logic [31:0]  isect_value,
  output logic [255:0] isect_values,
  output logic [2:0]   isect_offset,
  output logic [31:0]  isect_count,
  output logic         isect_count_small,

  output logic         isect_event,
  output logic         idle
);

  // compare flags of one run and range pair
  localparam int RANGE_BEFORE = 0;
  localparam int RUN_BEFORE = 1;
  localparam int RUN_FIRST = 2;
  localparam int RANGE_FIRST = 3;
  localparam int LO_INSIDE = 4;

  // decision copies: run pointer, range pointer, output
  localparam int COPIES = 3;
  localparam int RUN_COPY = 0;
  localparam int RANGE_COPY = 1;
  localparam int OUT_COPY = 2;

  function automatic logic [4:0] compare(input logic [31:0] run_start, input logic [31:0] run_end,
                                         input logic [31:0] lo, input logic [31:0] hi, input logic [31:0] hi_next);
    logic [4:0] flags;
    flags[RANGE_BEFORE] = hi < run_start;
    flags[RUN_BEFORE] = run_end <= lo;
    flags[RUN_FIRST] = run_end < hi_next;
    flags[RANGE_FIRST] = hi_next < run_end;
    flags[LO_INSIDE] = run_start < lo;
    return flags;
  endfunction

  // returns {emit, pass_range, pass_run}
  function automatic logic [2:0] decide(input logic [4:0] flags, input logic run_empty,
                                        input logic run_batch_end, input logic range_batch_end);
    logic emit;
    logic pass_range;
    logic pass_run;
    if (run_batch_end) begin
      emit = 1'b0;
      pass_range = 1'b1;
      pass_run = range_batch_end;
    end else if (range_batch_end || run_empty) begin
      emit = 1'b0;
      pass_range = 1'b0;
      pass_run = 1'b1;
    end else if (flags[RANGE_BEFORE]) begin
      emit = 1'b0;
      pass_range = 1'b1;
      pass_run = 1'b0;
    end else if (flags[RUN_BEFORE]) begin
      emit = 1'b0;
      pass_range = 1'b0;
      pass_run = 1'b1;
    end else begin
      emit = 1'b1;
      pass_range = !flags[RUN_FIRST];
      pass_run = !flags[RANGE_FIRST];
    end
    return {emit, pass_range, pass_run};
  endfunction

  // group queue: current group and one behind it
  logic             current_valid;
  logic [7:1][31:0] current_ends;
  logic [7:0][31:0] current_values;
  logic [7:1]       current_empty;
  logic [7:1]       current_last;
  logic             current_dense;
  logic             current_seg_end;
  logic             current_batch_end;

  logic             waiting_valid;
  logic [31:0]      waiting_start;
  logic [7:0][31:0] waiting_ends;
  logic [7:0][31:0] waiting_values;
  logic [7:0]       waiting_empty;
  logic [7:0]       waiting_last;
  logic             waiting_dense;
  logic             waiting_seg_end;
  logic             waiting_batch_end;

  logic [7:0][31:0] in_ends;
  logic [7:0][31:0] in_values;
  logic [7:0]       in_last;

  assign in_ends = grp_ends;
  assign in_values = grp_values;
  assign in_last = 8'b1 << grp_last_index;

  // current run
  logic        head_last;
  logic [31:0] head_start;
  logic [31:0] head_end;
  logic [31:0] head_value;
  logic        head_empty;
  logic        head_seg_end;
  logic        head_batch_end;
  logic [7:1]  next_index;

  // range queue, entry 0 is the current range
  logic [2:0]       range_valid;
  logic [2:0][31:0] range_lo;
  logic [2:0][31:0] range_hi;
  logic [2:0][31:0] range_hi_next;
  logic [2:0]       range_end;

  // registered compares of the current pair, one set per copy
  logic [COPIES-1:0]      pair_ready;
  logic [COPIES-1:0][4:0] pair_flags;

  // next run
  logic        from_current;
  logic        next_valid;
  logic [31:0] next_start;
  logic [31:0] next_end;
  logic [31:0] next_value;
  logic        next_empty;
  logic        next_last;
  logic        next_seg_end;
  logic        next_batch_end;
  logic [31:0] indexed_end;
  logic [31:0] indexed_value;

  assign from_current = current_valid && !head_last;
  assign next_valid = from_current || waiting_valid || grp_valid;

  always_comb begin
    indexed_end = '0;
    indexed_value = '0;
    for (int k = 1; k < 8; k++) begin
      indexed_end = indexed_end | (current_ends[k] & {32{next_index[k]}});
      indexed_value = indexed_value | (current_values[k] & {32{next_index[k]}});
    end

    if (from_current) begin
      next_start = head_end;
      next_end = indexed_end;
      next_value = indexed_value;
      next_empty = |(current_empty & next_index);
      next_last = |(current_last & next_index);
      next_seg_end = next_last && current_seg_end;
      next_batch_end = current_batch_end;
    end else if (waiting_valid) begin
      next_start = waiting_start;
      next_end = waiting_ends[0];
      next_value = waiting_values[0];
      next_empty = waiting_empty[0];
      next_last = waiting_last[0];
      next_seg_end = waiting_last[0] && waiting_seg_end;
      next_batch_end = waiting_batch_end;
    end else begin
      next_start = grp_start;
      next_end = in_ends[0];
      next_value = in_values[0];
      next_empty = grp_empty[0];
      next_last = in_last[0];
      next_seg_end = in_last[0] && grp_seg_end;
      next_batch_end = grp_batch_end;
    end
  end

  // compares for every pair that can follow
  logic [4:0] flags_head_range;
  logic [4:0] flags_next_range;
  logic [4:0] flags_head_following;
  logic [4:0] flags_next_following;

  assign flags_head_range = compare(head_start, head_end, range_lo[0], range_hi[0], range_hi_next[0]);
  assign flags_next_range = compare(next_start, next_end, range_lo[0], range_hi[0], range_hi_next[0]);
  assign flags_head_following = compare(head_start, head_end, range_lo[1], range_hi[1], range_hi_next[1]);
  assign flags_next_following = compare(next_start, next_end, range_lo[1], range_hi[1], range_hi_next[1]);

  // decision, one copy per group of loads
  logic                    out_free;
  logic [COPIES-1:0]       go;
  logic [COPIES-1:0]       emit;
  logic [COPIES-1:0]       pass_range;
  logic [COPIES-1:0]       pass_run;
  logic [COPIES-1:0]       advance_run;
  logic [COPIES-1:0]       advance_range;

  assign out_free = !isect_valid || isect_ready;

  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      go[c] = pair_ready[c] && out_free;
      {emit[c], pass_range[c], pass_run[c]} = decide(pair_flags[c], head_empty, head_batch_end, range_end[0]);
      advance_run[c] = !current_valid || (go[c] && pass_run[c]);
      advance_range[c] = !range_valid[0] || (go[c] && pass_range[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_ready <= '0;
    end else begin
      for (int c = 0; c < COPIES; c++) begin
        case ({advance_run[c], advance_range[c]})
          2'b00: pair_ready[c] <= current_valid && range_valid[0];
          2'b10: pair_ready[c] <= next_valid && range_valid[0];
          2'b01: pair_ready[c] <= current_valid && range_valid[1];
          default: pair_ready[c] <= next_valid && range_valid[1];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      case ({advance_run[c], advance_range[c]})
        2'b00: pair_flags[c] <= flags_head_range;
        2'b10: pair_flags[c] <= flags_next_range;
        2'b01: pair_flags[c] <= flags_head_following;
        default: pair_flags[c] <= flags_next_following;
      endcase
    end
  end

  // run pointer
  logic take_group;
  logic current_from_waiting;
  logic current_from_input;
  logic waiting_load;
  logic group_push;

  assign grp_ready = !waiting_valid;
  assign group_push = grp_valid && !waiting_valid;
  assign take_group = advance_run[RUN_COPY] && !from_current;
  assign current_from_waiting = take_group && waiting_valid;
  assign current_from_input = take_group && !waiting_valid && grp_valid;
  assign waiting_load = group_push && !current_from_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      waiting_valid <= 1'b0;
      head_last <= 1'b0;
    end else begin
      if (take_group) begin
        current_valid <= waiting_valid || grp_valid;
      end
      if (current_from_waiting) begin
        waiting_valid <= 1'b0;
      end else if (waiting_load) begin
        waiting_valid <= 1'b1;
      end
      if (advance_run[RUN_COPY] && next_valid) begin
        head_last <= next_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance_run[RUN_COPY] && next_valid) begin
      head_start <= next_start;
      head_end <= next_end;
      head_value <= next_value;
      head_empty <= next_empty;
      head_seg_end <= next_seg_end;
      head_batch_end <= next_batch_end;
      next_index <= from_current ? {next_index[6:1], 1'b0} : 7'b000_0001;
    end
  end

  // group registers, clocked only when a group moves in
  logic current_clk;
  logic waiting_clk;

  sge_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_from_waiting || current_from_input),
    .test_enable (test_enable),
    .gated_clk   (current_clk)
  );

  sge_clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (waiting_load),
    .test_enable (test_enable),
    .gated_clk   (waiting_clk)
  );

  always_ff @(posedge current_clk) begin
    if (waiting_valid) begin
      current_ends <= waiting_ends[7:1];
      current_values <= waiting_values;
      current_empty <= waiting_empty[7:1];
      current_last <= waiting_last[7:1];
      current_dense <= waiting_dense;
      current_seg_end <= waiting_seg_end;
      current_batch_end <= waiting_batch_end;
    end else begin
      current_ends <= in_ends[7:1];
      current_values <= in_values;
      current_empty <= grp_empty[7:1];
      current_last <= in_last[7:1];
      current_dense <= grp_dense;
      current_seg_end <= grp_seg_end;
      current_batch_end <= grp_batch_end;
    end
  end

  always_ff @(posedge waiting_clk) begin
    waiting_start <= grp_start;
    waiting_ends <= in_ends;
    waiting_values <= in_values;
    waiting_empty <= grp_empty;
    waiting_last <= in_last;
    waiting_dense <= grp_dense;
    waiting_seg_end <= grp_seg_end;
    waiting_batch_end <= grp_batch_end;
  end

  // range pointer
  logic       range_pop;
  logic       range_push;
  logic [2:0] shifted_valid;
  logic [2:0] push_slot;
  logic [2:0] range_valid_next;

  assign range_pop = go[RANGE_COPY] && pass_range[RANGE_COPY];
  assign range_push = rq_valid && rq_ready;
  assign shifted_valid = range_pop ? {1'b0, range_valid[2:1]} : range_valid;
  assign push_slot = range_push ? (~shifted_valid & {shifted_valid[1:0], 1'b1}) : 3'b000;
  assign range_valid_next = shifted_valid | push_slot;

  logic [2:0][31:0] shifted_lo;
  logic [2:0][31:0] shifted_hi;
  logic [2:0][31:0] shifted_hi_next;
  logic [2:0]       shifted_end;

  assign shifted_lo = {range_lo[2], range_lo[2:1]};
  assign shifted_hi = {range_hi[2], range_hi[2:1]};
  assign shifted_hi_next = {range_hi_next[2], range_hi_next[2:1]};
  assign shifted_end = {range_end[2], range_end[2:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_valid <= 3'b000;
      rq_ready <= 1'b0;
    end else begin
      range_valid <= range_valid_next;
      rq_ready <= !range_valid_next[2];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (push_slot[j]) begin
        range_lo[j] <= rq_lo;
        range_hi[j] <= rq_hi;
        range_hi_next[j] <= rq_hi + 32'd1;
        range_end[j] <= rq_end;
      end else if (range_pop) begin
        range_lo[j] <= shifted_lo[j];
        range_hi[j] <= shifted_hi[j];
        range_hi_next[j] <= shifted_hi_next[j];
        range_end[j] <= shifted_end[j];
      end
    end
  end

  // intersection output
  logic        out_load;
  logic        out_seg_end;
  logic [31:0] first_row;
  logic [31:0] end_row;
  logic [31:0] row_count;
  logic        out_clk;

  assign out_load = go[OUT_COPY] && (emit[OUT_COPY] || (pass_run[OUT_COPY] && head_seg_end));
  assign out_seg_end = pass_run[OUT_COPY] && head_seg_end;
  assign first_row = pair_flags[OUT_COPY][LO_INSIDE] ? range_lo[0] : head_start;
  assign end_row = pair_flags[OUT_COPY][RUN_FIRST] ? head_end : range_hi_next[0];
  assign row_count = end_row - first_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      isect_valid <= 1'b0;
      isect_event <= 1'b0;
    end else begin
      isect_valid <= out_load || (isect_valid && !isect_ready);
      isect_event <= go[OUT_COPY] && emit[OUT_COPY];
    end
  end

  sge_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    isect_rows <= emit[OUT_COPY];
    isect_seg_end <= out_seg_end;
    isect_dense <= current_dense;
    isect_value <= head_value;
    isect_values <= current_values;
    isect_offset <= first_row[2:0] - head_start[2:0];
    isect_count <= row_count;
    isect_count_small <= row_count <= 32'd8;
  end

  assign idle = !current_valid && !waiting_valid && !range_valid[0] && !isect_valid;

endmodule
