// The delta unit turns a segment's payload into groups of runs for the merge.
// Stage 1 takes a header, then payload beats, and forms the prefix sums of the
// value deltas and run lengths within each half of a beat. Stage 2 adds the
// running base and row cursor, completes the sums across the halves and clamps
// row numbers at 2^32 - 1. A RUN group is a value beat and its length beat, and
// a DELTA beat is one group holding a single span of up to 8 rows.
module sge_delta
  import sge_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // header queue
  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [31:0]  hdr_base,
  input  logic [31:0]  hdr_row,
  input  logic [15:0]  hdr_count,
  input  logic [1:0]   hdr_encoding,
  input  logic         hdr_batch_last,

  // payload queue
  input  logic         pay_valid,
  output logic         pay_ready,
  input  logic [255:0] pay_data,
  input  logic         pay_last,

  // groups to the merge
  output logic         grp_valid,
  input  logic         grp_ready,
  output logic [31:0]  grp_start,
  output logic [255:0] grp_ends,
  output logic [255:0] grp_values,
  output logic [7:0]   grp_empty,
  output logic [2:0]   grp_last_index,
  output logic         grp_dense,
  output logic         grp_seg_end,
  output logic         grp_batch_end,

  output logic         err_event,
  output logic         idle
);

  localparam logic [31:0] ROW_LIMIT = 32'hFFFF_FFFF;

  // Sum of eight operands through a carry-save tree, so that only one
  // carry-propagate add remains on the path.
  function automatic logic [34:0] sum8(input logic [7:0][34:0] operand);
    logic [34:0] sum_a;
    logic [34:0] carry_a;
    logic [34:0] sum_b;
    logic [34:0] carry_b;
    logic [34:0] sum_c;
    logic [34:0] carry_c;
    logic [34:0] sum_d;
    logic [34:0] carry_d;
    logic [34:0] sum_e;
    logic [34:0] carry_e;
    logic [34:0] sum_f;
    logic [34:0] carry_f;
    sum_a = operand[0] ^ operand[1] ^ operand[2];
    carry_a = ((operand[0] & operand[1]) | (operand[0] & operand[2]) | (operand[1] & operand[2])) << 1;
    sum_b = operand[3] ^ operand[4] ^ operand[5];
    carry_b = ((operand[3] & operand[4]) | (operand[3] & operand[5]) | (operand[4] & operand[5])) << 1;
    sum_c = sum_a ^ carry_a ^ sum_b;
    carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    sum_d = carry_b ^ operand[6] ^ operand[7];
    carry_d = ((carry_b & operand[6]) | (carry_b & operand[7]) | (operand[6] & operand[7])) << 1;
    sum_e = sum_c ^ carry_c ^ sum_d;
    carry_e = ((sum_c & carry_c) | (sum_c & sum_d) | (carry_c & sum_d)) << 1;
    sum_f = sum_e ^ carry_e ^ carry_d;
    carry_f = ((sum_e & carry_e) | (sum_e & carry_d) | (carry_e & carry_d)) << 1;
    return sum_f + carry_f;
  endfunction

  function automatic logic [35:0] sum3(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    logic [35:0] partial;
    logic [35:0] carry;
    partial = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return partial + carry;
  endfunction

  // segment state
  logic        seg_active;
  logic        seg_first;
  logic        seg_dense;
  logic        seg_batch_last;
  logic        seg_error;
  logic        value_held;
  logic        marker_pending;
  logic [15:0] remaining;
  logic [31:0] seg_base;
  logic [31:0] seg_row;

  // stage 1 register
  logic                  s1_valid;
  logic                  s1_first;
  logic [5:0]            s1_first_copy;
  logic [31:0]           s1_base;
  logic [31:0]           s1_row;
  logic [7:0][31:0]      s1_value_half;
  logic [31:0]           s1_value_total;
  logic [7:0][33:0]      s1_length_half;
  logic [34:0]           s1_length_total;
  logic [7:0]            s1_length_zero;
  logic [2:0]            s1_last_index;
  logic                  s1_dense;
  logic                  s1_seg_end;
  logic                  s1_batch_end;
  logic                  s1_error;

  // stage 2 state
  logic [31:0] run_base;
  logic [31:0] cursor;
  logic        seg_overflow;

  // handshakes
  logic s2_take;
  logic s1_free;
  logic beat;
  logic last_beat;
  logic header_take;

  assign s2_take = !grp_valid || grp_ready;
  assign s1_free = !s1_valid || s2_take;
  assign pay_ready = seg_active && !marker_pending && s1_free;
  assign beat = pay_valid && pay_ready;
  assign last_beat = beat && pay_last;
  assign hdr_ready = !seg_active || last_beat;
  assign header_take = hdr_valid && hdr_ready;

  // beat classes
  logic [3:0] group_size;
  logic [7:0] item_mask;
  logic       runs_left;
  logic       run_value_beat;
  logic       run_length_beat;
  logic       delta_beat;
  logic       end_item;
  logic       marker_item;
  logic       missing;
  logic       extra;
  logic [15:0] remaining_after;

  assign runs_left = remaining != 16'd0;
  assign run_value_beat = beat && !seg_dense && !value_held && runs_left;
  assign run_length_beat = beat && value_held;
  assign delta_beat = beat && seg_dense && runs_left;
  assign extra = beat && !runs_left && !value_held;
  assign end_item = last_beat && !run_length_beat && !delta_beat;
  assign marker_item = marker_pending && s1_free;
  assign remaining_after = remaining - 16'(group_size);
  assign missing = last_beat && (run_value_beat || ((run_length_beat || delta_beat) && (remaining_after != 16'd0)));

  // group size and item mask are kept in registers, off the payload path
  logic [15:0] remaining_next;
  logic [3:0]  size_next;

  always_comb begin
    remaining_next = remaining;
    if (run_length_beat || delta_beat) begin
      remaining_next = remaining_after;
    end
    if (header_take) begin
      remaining_next = hdr_encoding[1] ? 16'd0 : hdr_count;
    end
    size_next = (remaining_next >= 16'd8) ? 4'd8 : remaining_next[3:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 16'd0;
      group_size <= 4'd0;
      item_mask <= 8'd0;
    end else begin
      remaining <= remaining_next;
      group_size <= size_next;
      for (int k = 0; k < 8; k++) begin
        item_mask[k] <= 4'(k) < size_next;
      end
    end
  end

  // half-beat prefix sums
  logic [7:0][31:0] item_masked;
  logic [7:0][34:0] item_operand;
  logic [7:0][33:0] pair_sum;
  logic [7:0][33:0] length_half;
  logic [7:0][31:0] value_half;
  logic [34:0]      length_total;
  logic [31:0]      value_total;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      item_masked[k] = item_mask[k] ? pay_data[32*k +: 32] : 32'd0;
      item_operand[k] = {3'd0, item_masked[k]};
    end

    for (int half = 0; half < 2; half++) begin
      pair_sum[4*half] = {2'd0, item_masked[4*half]};
      pair_sum[4*half+1] = {2'd0, item_masked[4*half+1]} + {2'd0, item_masked[4*half]};
      pair_sum[4*half+2] = {2'd0, item_masked[4*half+2]} + {2'd0, item_masked[4*half+1]};
      pair_sum[4*half+3] = {2'd0, item_masked[4*half+3]} + {2'd0, item_masked[4*half+2]};
      length_half[4*half] = pair_sum[4*half];
      length_half[4*half+1] = pair_sum[4*half+1];
      length_half[4*half+2] = pair_sum[4*half+2] + pair_sum[4*half];
      length_half[4*half+3] = pair_sum[4*half+3] + pair_sum[4*half+1];
    end
    for (int k = 0; k < 8; k++) begin
      value_half[k] = length_half[k][31:0];
    end

    // values wrap modulo 2^32, so they share the low bits of the sums
    length_total = sum8(item_operand);
    value_total = length_total[31:0];
  end

  // segment framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_active <= 1'b0;
      value_held <= 1'b0;
      marker_pending <= 1'b0;
      seg_first <= 1'b0;
      seg_error <= 1'b0;
    end else begin
      if (run_value_beat && !pay_last) begin
        value_held <= 1'b1;
      end else if (run_length_beat) begin
        value_held <= 1'b0;
      end

      if (run_length_beat || delta_beat || end_item) begin
        seg_first <= 1'b0;
      end

      if (extra || missing) begin
        seg_error <= 1'b1;
      end

      if (last_beat) begin
        seg_active <= 1'b0;
        value_held <= 1'b0;
        marker_pending <= seg_batch_last;
      end else if (marker_item) begin
        marker_pending <= 1'b0;
      end

      if (header_take) begin
        seg_active <= 1'b1;
        seg_first <= 1'b1;
        seg_error <= (hdr_encoding[1] == 1'b1) || (hdr_count == 16'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_take) begin
      seg_dense <= hdr_encoding == ENC_DELTA;
      seg_batch_last <= hdr_batch_last;
      seg_base <= hdr_base;
      seg_row <= hdr_row;
    end
  end

  // stage 1 register
  logic s1_load;

  assign s1_load = run_length_beat || delta_beat || end_item || marker_item;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= 1'b1;
    end else if (s2_take) begin
      s1_valid <= 1'b0;
    end
  end

  logic value_load;
  logic value_clk;
  logic item_clk;

  assign value_load = run_value_beat || delta_beat || end_item || marker_item;

  sge_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (value_load),
    .test_enable (test_enable),
    .gated_clk   (value_clk)
  );

  sge_clock_gate u_item_gate (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (test_enable),
    .gated_clk   (item_clk)
  );

  // a group without runs must leave the running base alone
  always_ff @(posedge value_clk) begin
    s1_value_half <= value_half;
    s1_value_total <= (end_item || marker_item) ? 32'd0 : value_total;
  end

  always_ff @(posedge item_clk) begin
    s1_first <= seg_first && !marker_item;
    s1_first_copy <= {6{seg_first && !marker_item}};
    s1_base <= seg_base;
    s1_row <= seg_row;
    s1_dense <= seg_dense;
    s1_seg_end <= last_beat;
    s1_batch_end <= marker_item;
    s1_error <= seg_error || extra || missing;
    s1_last_index <= 3'd0;
    s1_length_half <= '0;
    s1_length_total <= '0;
    s1_length_zero <= 8'hFF;
    if (run_length_beat) begin
      s1_last_index <= 3'(group_size - 4'd1);
      s1_length_half <= length_half;
      s1_length_total <= length_total;
      for (int k = 0; k < 8; k++) begin
        s1_length_zero[k] <= pay_data[32*k +: 32] == 32'd0;
      end
    end else if (delta_beat) begin
      s1_length_half[0] <= 34'(group_size);
      s1_length_total <= 35'(group_size);
      s1_length_zero[0] <= 1'b0;
    end
  end

  // stage 2: running base, row cursor and clamp
  logic [2:0][31:0] base_now;
  logic [2:0][31:0] row_now;
  logic [7:0][31:0] values;
  logic [7:0][35:0] end_sum;
  logic [7:0]       at_limit;
  logic [7:0][31:0] ends;
  logic [7:0]       empty;
  logic [35:0]      total_sum;
  logic             overflow;
  logic             s2_load;

  assign s2_load = s1_valid && s2_take;

  // Each group of sums takes its base and row through a select of its own, driven by
  // its own copy of s1_first, because one select fanned out to all sixteen sums and
  // missed the cycle. Copy 0 serves items 0 to 3, copy 1 items 4 to 7 and copy 2 the
  // running base and cursor.
  for (genvar c = 0; c < 3; c++) begin : g_first
    assign base_now[c] = s1_first_copy[c] ? s1_base : run_base;
    assign row_now[c] = s1_first_copy[3+c] ? s1_row : cursor;
  end

  assign total_sum = {4'd0, row_now[2]} + {1'd0, s1_length_total};
  assign overflow = total_sum[35:32] != 4'd0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      values[k] = base_now[0] + s1_value_half[k];
      end_sum[k] = {4'd0, row_now[0]} + {2'd0, s1_length_half[k]};
    end
    for (int k = 4; k < 8; k++) begin
      values[k] = 32'(sum3({4'd0, base_now[1]}, {4'd0, s1_value_half[3]}, {4'd0, s1_value_half[k]}));
      end_sum[k] = sum3({4'd0, row_now[1]}, {2'd0, s1_length_half[3]}, {2'd0, s1_length_half[k]});
    end
    for (int k = 0; k < 8; k++) begin
      at_limit[k] = (end_sum[k][35:32] != 4'd0) || (end_sum[k][31:0] == ROW_LIMIT);
      ends[k] = at_limit[k] ? ROW_LIMIT : end_sum[k][31:0];
    end
    empty[0] = s1_length_zero[0] || (row_now[0] == ROW_LIMIT);
    for (int k = 1; k < 8; k++) begin
      empty[k] = s1_length_zero[k] || at_limit[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_valid <= 1'b0;
    end else if (s2_take) begin
      grp_valid <= s1_valid;
    end
  end

  logic group_clk;

  sge_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (s2_load),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    run_base <= base_now[2] + s1_value_total;
    cursor <= overflow || (total_sum[31:0] == ROW_LIMIT) ? ROW_LIMIT : total_sum[31:0];
    seg_overflow <= (seg_overflow && !s1_first) || overflow;
    grp_start <= row_now[2];
    grp_ends <= ends;
    grp_values <= values;
    grp_empty <= empty;
    grp_last_index <= s1_last_index;
    grp_dense <= s1_dense;
    grp_seg_end <= s1_seg_end;
    grp_batch_end <= s1_batch_end;
  end

  // one error pulse per faulty segment, on its last group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_event <= 1'b0;
    end else begin
      err_event <= s2_load && s1_seg_end && (s1_error || (seg_overflow && !s1_first) || overflow);
    end
  end

  assign idle = !seg_active && !value_held && !marker_pending && !s1_valid && !grp_valid;

endmodule
