// Range queue in the 64x64 register file. Ranges are sampled at the lane
// port, written to the file in the next cycle and read into a three-entry
// buffer, whose head drives rq_* from flops. Reads are planned a cycle ahead
// from the buffer's room alone, because rq_ready comes late from the merge
// decision. A batch-end entry is stored as lo = 0xFFFFFFFF, hi = 0, which no
// range can be, so the flag needs no storage of its own.
module sge_ranges (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rng_valid,
  input  logic [63:0] rng_data,
  input  logic        rng_last,
  output logic        rq_valid,
  input  logic        rq_ready,
  output logic [31:0] rq_lo,
  output logic [31:0] rq_hi,
  output logic        rq_end,
  output logic        rng_credit,
  output logic        batch_event,
  output logic        idle
);

  import sge_pkg::*;

  localparam int BUFFER_DEPTH = 3;
  localparam logic [63:0] BATCH_END_WORD = {32'h0000_0000, 32'hFFFF_FFFF};

  // port register, also the file's write inputs
  logic        in_valid;
  logic [63:0] in_word;
  logic [5:0]  write_slot;

  // file read
  logic        read_enable;
  logic [5:0]  read_slot;
  logic [63:0] read_data;
  logic        landing;
  logic [6:0]  queued;
  logic [6:0]  queued_next;

  // buffer, entry 0 is the head
  logic [64:0] entry [BUFFER_DEPTH];
  logic [1:0]  entry_count;
  logic [1:0]  count_next;
  logic [2:0]  held_next;
  logic [64:0] landed;
  logic        pop;

  sge_rf_64x64 u_file (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_slot),
    .read_data     (read_data),
    .write_enable  (in_valid),
    .write_address (write_slot),
    .write_data    (in_word)
  );

  // port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      batch_event <= 1'b0;
    end else begin
      in_valid <= rng_valid;
      batch_event <= rng_valid && rng_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rng_valid) begin
      in_word <= rng_last ? BATCH_END_WORD : rng_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 6'd0;
    end else if (in_valid) begin
      write_slot <= write_slot + 6'd1;
    end
  end

  // head and pop
  assign rq_valid = entry_count != 2'd0;
  assign rq_lo = entry[0][31:0];
  assign rq_hi = entry[0][63:32];
  assign rq_end = entry[0][64];
  assign pop = rq_valid && rq_ready;

  assign landed = {read_data == BATCH_END_WORD, read_data};
  assign count_next = 2'(3'(entry_count) + {2'b0, landing} - {2'b0, pop});

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (pop && (3'(i) + 3'd1 < {1'b0, entry_count})) begin
        entry[i] <= entry[(i < BUFFER_DEPTH - 1) ? i + 1 : i];
      end else if (3'(i) + {2'b0, pop} == {1'b0, entry_count}) begin
        entry[i] <= landed;
      end
    end
  end

  // Reads for the next cycle fill the buffer's room, assuming no pop.
  assign queued_next = queued + {6'd0, in_valid} - {6'd0, read_enable};
  assign held_next = {1'b0, count_next} + {2'b0, read_enable};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 7'd0;
      read_enable <= 1'b0;
      read_slot <= 6'd0;
      landing <= 1'b0;
      entry_count <= 2'd0;
      rng_credit <= 1'b0;
    end else begin
      queued <= queued_next;
      read_enable <= (queued_next != 7'd0) && (held_next < 3'(BUFFER_DEPTH));
      if (read_enable) begin
        read_slot <= read_slot + 6'd1;
      end
      landing <= read_enable;
      entry_count <= count_next;
      rng_credit <= pop;
    end
  end

  assign idle = !in_valid && (queued == 7'd0) && !read_enable && !landing && (entry_count == 2'd0);

endmodule
