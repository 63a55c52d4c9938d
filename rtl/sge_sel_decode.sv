// Selection decoder at the north edge of the centre channel.
// Words land in a two-entry skid buffer behind a registered sel_ready, then the decoder turns
// skip and take into an inclusive range [lo, hi] on the batch's row cursor. Each non-empty
// range, and a batch-end entry after every sel_last, is broadcast to the enabled lanes once
// every one of them has a range credit, through a register at each lane column.
module sge_sel_decode
  import sge_pkg::*;
#(
  parameter int BATCH_BITS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          early_rst_n,

  input  logic                          sel_valid,
  output logic                          sel_ready,
  input  logic [63:0]                   sel_data,
  input  logic                          sel_last,

  output logic [N_LANES-1:0]            lane_valid,
  output logic [N_LANES-1:0][63:0]      lane_data,
  output logic [N_LANES-1:0]            lane_last,
  input  logic [N_LANES-1:0]            lane_credit,

  input  logic                          enable_next,
  input  logic [N_LANES-1:0]            lane_mask,
  input  logic                          pending,
  input  logic                          lane_ahead,

  output logic [BATCH_BITS-1:0]         batches,
  output logic                          batch_open,
  output logic                          idle,
  output logic [N_LANES-1:0]            credits_home,
  output logic [N_LANES-1:0]            blocked,
  output logic [31:0]                   errors
);

  localparam int COLUMNS = (N_LANES + 1) / 2;
  localparam int CREDIT_BITS = $clog2(RNG_QUEUE_DEPTH + 1);
  localparam logic [31:0] ROW_LIMIT = 32'hFFFF_FFFF;

  // Skid buffer
  // As at the segment input, an entry is written whenever sel_ready is high, so that
  // sel_data reaches its flops through a mux with a registered select only.
  logic [63:0] buffer_data [2];
  logic [1:0]  buffer_last;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        accept;
  logic        pop;

  assign accept = sel_valid && sel_ready;
  assign buffer_count_next = buffer_count + {1'b0, accept} - {1'b0, pop};

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (sel_ready && write_pointer == 1'(entry)) begin
        buffer_data[entry] <= sel_data;
        buffer_last[entry] <= sel_last;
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
      read_pointer <= read_pointer ^ pop;
      buffer_count <= buffer_count_next;
    end
  end

  // Port gating
  // The batch state is kept at the port, where words are accepted. While a change is pending
  // the port stays open only for an open batch, or for a lane that is ahead of the selection.
  // lane_ahead is computed from batches two cycles old, so it is ignored for two cycles after
  // a batch closes here.
  logic closing;
  logic closed_recently;
  logic batch_open_next;
  logic allowed_next;

  assign closing = accept && sel_last;
  assign batch_open_next = accept ? !sel_last : batch_open;
  assign allowed_next = !pending || batch_open_next || (lane_ahead && !closing && !closed_recently);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_open <= 1'b0;
      batches <= '0;
      closed_recently <= 1'b0;
    end else begin
      batch_open <= batch_open_next;
      if (closing) begin
        batches <= batches + 1'b1;
      end
      closed_recently <= closing;
    end
  end

  // Cleared asynchronously by the synchronized reset, as seg_tready is
  always_ff @(posedge clk or negedge early_rst_n) begin
    if (!early_rst_n) begin
      sel_ready <= 1'b0;
    end else if (!rst_n) begin
      sel_ready <= 1'b0;
    end else begin
      sel_ready <= enable_next && allowed_next && buffer_count_next <= 2'd1;
    end
  end

  // Word stage
  logic        word_valid;
  logic [31:0] word_skip;
  logic        word_take_zero;
  logic [32:0] word_span;
  logic [31:0] word_span_less_one;
  logic        word_last;
  logic        word_advance;
  logic        word_taken;

  assign word_advance = !word_valid || word_taken;
  assign pop = buffer_count != 2'd0 && word_advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (word_advance) begin
      word_valid <= buffer_count != 2'd0;
    end
  end

  // Skip and take are read through copies of the read pointer, so the adders do not wait for
  // one heavily loaded select.
  logic        skip_read_pointer;
  logic        take_read_pointer;
  logic [31:0] head_skip;
  logic [31:0] head_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_read_pointer <= 1'b0;
      take_read_pointer <= 1'b0;
    end else begin
      skip_read_pointer <= read_pointer ^ pop;
      take_read_pointer <= read_pointer ^ pop;
    end
  end

  assign head_skip = buffer_data[skip_read_pointer][63:32];
  assign head_take = buffer_data[take_read_pointer][31:0];

  always_ff @(posedge clk) begin
    if (word_advance) begin
      word_skip <= head_skip;
      word_take_zero <= head_take == '0;
      word_span <= {1'b0, head_skip} + {1'b0, head_take};
      // skip + take - 1 in carry-save form, which leaves one carry chain in the cycle
      word_span_less_one <= ~(head_skip ^ head_take) + ((head_skip | head_take) << 1);
      word_last <= buffer_last[read_pointer];
    end
  end

  // Range stage
  // The range ends at cursor + skip + take, exclusive. An end past row 2^32 - 1 is an
  // overrun: the range is cut there and the cursor stays there until the batch ends.
  logic [31:0] cursor;
  logic [32:0] range_start;
  logic [33:0] range_end;
  logic [31:0] range_last_row;
  logic        overrun;
  logic        range_nonempty;
  logic [31:0] range_hi;
  logic [31:0] cursor_next;

  assign range_start = {1'b0, cursor} + {1'b0, word_skip};
  assign range_end = {2'b0, cursor} + {1'b0, word_span};
  assign range_last_row = cursor + word_span_less_one;
  assign overrun = range_end[33:32] != 2'b00;
  assign range_nonempty = overrun ? range_start < {1'b0, ROW_LIMIT} : !word_take_zero;
  assign range_hi = overrun ? ROW_LIMIT - 32'd1 : range_last_row;
  assign cursor_next = word_last ? 32'd0 : (overrun ? ROW_LIMIT : range_end[31:0]);

  // Entry register, and the batch end that follows a range in the same word
  logic        entry_valid;
  logic [31:0] entry_lo;
  logic [31:0] entry_hi;
  logic        entry_last;
  logic        end_pending;
  logic        entry_free;
  logic        send;

  assign entry_free = !entry_valid || send;
  assign word_taken = word_valid && !end_pending && entry_free;

  // An overrun is counted only with a word taken, which never happens while the end entry is
  // pending.
  logic error_request;
  logic error_enable;

  assign error_request = word_taken && overrun;

  sge_count_enable u_error_enable (
    .request (error_request),
    .enable  (error_enable)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else if (error_enable) begin
      errors <= errors + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor <= '0;
      end_pending <= 1'b0;
      entry_valid <= 1'b0;
      entry_lo <= '0;
      entry_hi <= '0;
      entry_last <= 1'b0;
    end else begin
      if (send) begin
        entry_valid <= 1'b0;
      end
      if (end_pending && entry_free) begin
        end_pending <= 1'b0;
        entry_valid <= 1'b1;
        entry_lo <= ROW_LIMIT;
        entry_hi <= 32'd0;
        entry_last <= 1'b1;
      end else if (word_taken) begin
        cursor <= cursor_next;
        if (range_nonempty) begin
          end_pending <= word_last;
          entry_valid <= 1'b1;
          entry_lo <= range_start[31:0];
          entry_hi <= range_hi;
          entry_last <= 1'b0;
        end else if (word_last) begin
          entry_valid <= 1'b1;
          entry_lo <= ROW_LIMIT;
          entry_hi <= 32'd0;
          entry_last <= 1'b1;
        end
      end
    end
  end

  // Range credits
  logic [N_LANES-1:0][CREDIT_BITS-1:0] credits;
  logic [N_LANES-1:0]                  credit_returned;
  logic [N_LANES-1:0]                  credit_available;

  always_comb begin
    for (int lane = 0; lane < N_LANES; lane++) begin
      credit_available[lane] = credits[lane] != '0;
      credits_home[lane] = credits[lane] == CREDIT_BITS'(RNG_QUEUE_DEPTH);
      blocked[lane] = entry_valid && lane_mask[lane] && !credit_available[lane];
    end
  end

  assign send = entry_valid && (&(credit_available | ~lane_mask));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= '0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        credits[lane] <= CREDIT_BITS'(RNG_QUEUE_DEPTH);
      end
    end else begin
      credit_returned <= lane_credit;
      for (int lane = 0; lane < N_LANES; lane++) begin
        credits[lane] <= credits[lane] - CREDIT_BITS'(send && lane_mask[lane])
                         + CREDIT_BITS'(credit_returned[lane]);
      end
    end
  end

  // Column registers
  logic [63:0] column_data [COLUMNS];
  logic        column_last [COLUMNS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= send ? lane_mask : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      column_data[column] <= {entry_hi, entry_lo};
      column_last[column] <= entry_last;
    end
  end

  // Lane L stands in column L/2
  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane_range
    assign lane_data[lane] = column_data[lane / 2];
    assign lane_last[lane] = column_last[lane / 2];
  end

  assign idle = buffer_count == 2'd0 && !word_valid && !end_pending && !entry_valid && lane_valid == '0;

endmodule
