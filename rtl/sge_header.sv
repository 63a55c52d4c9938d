// Header queue in the 128x64 register file, two words a header: word 0 holds
// run count, encoding and batch-last flag, word 1 base and row start. Words
// are written in the two cycles after arrival, and a header with an invalid
// encoding writes word 0 only, so a header-only segment can be followed by a
// header at once. A fetch reads both words into a three-entry output buffer,
// and a header that arrives while the file holds none goes straight there.
module sge_header (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hin_valid,
  input  logic [82:0] hin_data,
  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic [31:0] hdr_base,
  output logic [31:0] hdr_row,
  output logic [15:0] hdr_count,
  output logic [1:0]  hdr_encoding,
  output logic        hdr_batch_last,
  output logic        hdr_credit,
  output logic        idle
);

  import sge_pkg::*;

  localparam int BUFFER_DEPTH = 3;
  localparam int CONTROL_BITS = 83 - HDR_COUNT_LSB;

  // register file ports, all driven from flops
  logic       rf_read_enable;
  logic [6:0] rf_read_address;
  logic [63:0] rf_read_data;
  logic       rf_write_enable;
  logic [6:0] rf_write_address;
  logic [63:0] rf_write_data;

  // queue in the register file
  logic [5:0] write_slot;
  logic [5:0] read_slot;
  logic [6:0] queued;
  logic [63:0] second_word;
  logic       second_word_due;

  // fetch pipeline: word 0 read, word 1 read, word 1 landing
  logic       fetch_word0;
  logic       fetch_word1;
  logic       fetch_landing;
  logic [CONTROL_BITS-1:0] fetched_control;
  logic       fetch_start;

  // output buffer, entry 0 is the head
  logic [82:0] entry [BUFFER_DEPTH];
  logic [1:0] entry_count;

  logic        pop;
  logic        file_empty;
  logic        bypass;
  logic        to_file;
  logic        insert;
  logic [82:0] insert_data;
  logic [82:0] arriving;
  logic [82:0] landed;
  logic [1:0]  count_after_pop;
  logic [1:0]  count_next;
  logic [2:0]  committed;

  sge_rf_128x64 u_file (
    .clk           (clk),
    .read_enable   (rf_read_enable),
    .read_address  (rf_read_address),
    .read_data     (rf_read_data),
    .write_enable  (rf_write_enable),
    .write_address (rf_write_address),
    .write_data    (rf_write_data)
  );

  assign hdr_valid = entry_count != 2'd0;
  assign pop = hdr_valid && hdr_ready;
  assign count_after_pop = entry_count - {1'b0, pop};

  // An invalid encoding has no rows, so base and row start are forced to 0.
  // This also keeps the unwritten word 1 of such a header out of the outputs.
  assign arriving[82:64] = hin_data[82:64];
  assign arriving[63:0] = hin_data[HDR_ENC_LSB+1] ? 64'd0 : hin_data[63:0];
  assign landed[82:64] = fetched_control;
  assign landed[63:0] = fetched_control[HDR_ENC_LSB+1-HDR_COUNT_LSB] ? 64'd0 : rf_read_data;

  // arrival
  assign file_empty = (queued == 7'd0) && !fetch_word0 && !fetch_word1 && !fetch_landing;
  assign bypass = hin_valid && file_empty && (count_after_pop != 2'(BUFFER_DEPTH));
  assign to_file = hin_valid && !bypass;

  // output buffer
  assign insert = bypass || fetch_landing;
  assign insert_data = fetch_landing ? landed : arriving;
  assign count_next = count_after_pop + {1'b0, insert};

  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      if (insert && (int'(count_after_pop) == i)) begin
        entry[i] <= insert_data;
      end else if (pop && (i < BUFFER_DEPTH - 1)) begin
        entry[i] <= entry[(i < BUFFER_DEPTH - 1) ? i + 1 : i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= 2'd0;
      hdr_credit <= 1'b0;
    end else begin
      entry_count <= count_next;
      hdr_credit <= pop;
    end
  end

  // A fetch starts only when its header is sure of a buffer entry, counting
  // the fetches still in flight, so a fetch never waits on hdr_ready.
  assign committed = {1'b0, count_next} + {2'b0, fetch_word0} + {2'b0, fetch_word1};
  assign fetch_start = (queued != 7'd0) && !fetch_word0 && (committed < 3'(BUFFER_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_word0 <= 1'b0;
      fetch_word1 <= 1'b0;
      fetch_landing <= 1'b0;
      rf_read_enable <= 1'b0;
      read_slot <= 6'd0;
    end else begin
      fetch_word0 <= fetch_start;
      fetch_word1 <= fetch_word0;
      fetch_landing <= fetch_word1;
      rf_read_enable <= fetch_start || fetch_word0;
      if (fetch_start) begin
        read_slot <= read_slot + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_word0) begin
      rf_read_address <= {rf_read_address[6:1], 1'b1};
    end else begin
      rf_read_address <= {read_slot, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_word1) begin
      fetched_control <= rf_read_data[CONTROL_BITS-1:0];
    end
  end

  // file writes, word 1 one cycle after word 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_write_enable <= 1'b0;
      second_word_due <= 1'b0;
      write_slot <= 6'd0;
    end else begin
      rf_write_enable <= to_file || second_word_due;
      second_word_due <= to_file && !hin_data[HDR_ENC_LSB+1];
      if (to_file) begin
        write_slot <= write_slot + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (to_file) begin
      rf_write_address <= {write_slot, 1'b0};
      rf_write_data <= {{(64-CONTROL_BITS){1'b0}}, hin_data[82:64]};
      second_word <= hin_data[63:0];
    end else if (second_word_due) begin
      rf_write_address <= {rf_write_address[6:1], 1'b1};
      rf_write_data <= second_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= 7'd0;
    end else begin
      queued <= queued + {6'd0, to_file} - {6'd0, fetch_start};
    end
  end

  assign hdr_base = entry[0][HDR_ROW_LSB-1:HDR_BASE_LSB];
  assign hdr_row = entry[0][HDR_COUNT_LSB-1:HDR_ROW_LSB];
  assign hdr_count = entry[0][HDR_ENC_LSB-1:HDR_COUNT_LSB];
  assign hdr_encoding = entry[0][HDR_ENC_LSB+1:HDR_ENC_LSB];
  assign hdr_batch_last = entry[0][HDR_BATCH_LAST_BIT];

  assign idle = file_empty && (entry_count == 2'd0);

endmodule
