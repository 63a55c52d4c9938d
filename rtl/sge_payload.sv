// Payload queue of 128 beats in two single-port 64x256 banks, beat n in bank
// n mod 2. On a bank clash the write wins and the read waits a cycle, and in a
// cycle without a write the reader takes a beat from each bank. Reads are
// planned a cycle ahead from the room in a three-beat buffer, so pay_ready
// never reaches the bank pins. Every beat reaches the delta unit from the
// buffer's flops, which keeps the banks' clock-to-output off the prefix sums. A
// beat that arrives while the banks hold no unread beat goes straight into the
// buffer, so a segment's first beat spends one cycle here, not three.
module sge_payload (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_valid,
  input  logic [255:0] pin_data,
  input  logic         pin_last,
  output logic         pay_valid,
  input  logic         pay_ready,
  output logic [255:0] pay_data,
  output logic         pay_last,
  output logic         pay_credit,
  output logic         clash_event,
  output logic         idle
);

  import sge_pkg::*;

  localparam int BUFFER_DEPTH = 3;

  // bank ports
  logic         bank_enable [2];
  logic         bank_write [2];
  logic [5:0]   bank_address [2];
  logic [255:0] bank_read_data [2];

  // write side
  logic [6:0] write_pointer;
  logic       last_column [2][64];

  // read side
  logic       read_bank;
  logic [5:0] read_row [2];
  logic [7:0] stored;
  logic [1:0] planned;
  logic       read_first;
  logic       read_second;
  logic       read_here [2];
  logic [1:0] read_count;
  logic       write_here [2];
  logic       clash;

  // beats on the bank outputs this cycle
  logic [1:0] landing_count;
  logic       landing_bank;
  logic       landing_last [2];
  logic [255:0] landing_data [2];

  // buffer, entry 0 is the head
  logic [255:0] buffer_data [BUFFER_DEPTH];
  logic         buffer_last [BUFFER_DEPTH];
  logic [1:0]   buffer_count;

  logic       pass;
  logic       pop;
  logic [2:0] held_next;
  logic [1:0] buffer_count_next;
  logic [7:0] stored_next;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sge_sram_64x256 u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (pin_data),
      .read_data  (bank_read_data[b])
    );
  end

  // bank access, the write wins
  assign write_here[0] = pin_valid && !write_pointer[0];
  assign write_here[1] = pin_valid && write_pointer[0];
  assign read_first = (planned != 2'd0) && !(pin_valid && (write_pointer[0] == read_bank));
  assign read_second = (planned == 2'd2) && !pin_valid;
  assign read_here[0] = read_bank ? read_second : read_first;
  assign read_here[1] = read_bank ? read_first : read_second;
  assign read_count = {1'b0, read_first} + {1'b0, read_second};
  assign clash = (planned != 2'd0) && pin_valid && (write_pointer[0] == read_bank);

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign bank_enable[b] = write_here[b] || read_here[b];
    assign bank_write[b] = write_here[b];
    assign bank_address[b] = write_here[b] ? write_pointer[6:1] : read_row[b];
  end

  // last flags beside the banks
  always_ff @(posedge clk) begin
    if (pin_valid) begin
      last_column[write_pointer[0]][write_pointer[6:1]] <= pin_last;
    end
  end

  // With no unread beat in the banks, no read is planned, and the arriving beat is
  // the next in order. It is still written to its bank, and the read side steps
  // over that row, so the bank pins stay independent of the buffer.
  assign pass = pin_valid && (stored == 8'd0) && (3'(buffer_count) + 3'(landing_count) < 3'(BUFFER_DEPTH));

  // head beat
  assign landing_data[0] = bank_read_data[landing_bank];
  assign landing_data[1] = bank_read_data[!landing_bank];
  assign pay_valid = buffer_count != 2'd0;
  assign pay_data = buffer_data[0];
  assign pay_last = buffer_last[0];
  assign pop = pay_valid && pay_ready;

  // beats joining the buffer, the landing ones and then a passed one
  logic [255:0] joining_data [BUFFER_DEPTH];
  logic         joining_last [BUFFER_DEPTH];

  always_comb begin
    for (int k = 0; k < BUFFER_DEPTH; k++) begin
      if (k < 2 && 2'(k) < landing_count) begin
        joining_data[k] = landing_data[k % 2];
        joining_last[k] = landing_last[k % 2];
      end else begin
        joining_data[k] = pin_data;
        joining_last[k] = pin_last;
      end
    end
  end

  // The buffer keeps the beats that were not taken, in order: its own first,
  // then the joining ones, less the head if it was popped.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFER_DEPTH; i++) begin
      logic [2:0] source;
      logic [2:0] join_index;
      source = 3'(i) + {2'b0, pop};
      join_index = source - {1'b0, buffer_count};
      if (source < {1'b0, buffer_count}) begin
        buffer_data[i] <= buffer_data[(source < 3'(BUFFER_DEPTH)) ? source[1:0] : 2'd0];
        buffer_last[i] <= buffer_last[(source < 3'(BUFFER_DEPTH)) ? source[1:0] : 2'd0];
      end else begin
        buffer_data[i] <= joining_data[(join_index < 3'(BUFFER_DEPTH)) ? join_index[1:0] : 2'd0];
        buffer_last[i] <= joining_last[(join_index < 3'(BUFFER_DEPTH)) ? join_index[1:0] : 2'd0];
      end
    end
  end

  assign buffer_count_next = 2'(3'(buffer_count) + 3'(landing_count) + {2'b0, pass} - {2'b0, pop});
  assign held_next = {1'b0, buffer_count_next} + {1'b0, read_count};
  assign stored_next = stored + {7'd0, pin_valid && !pass} - {6'd0, read_count};

  // Reads for the next cycle fill the buffer's room, assuming no pop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      planned <= 2'd0;
    end else if ((stored_next == 8'd0) || (held_next >= 3'(BUFFER_DEPTH))) begin
      planned <= 2'd0;
    end else if ((stored_next == 8'd1) || (held_next == 3'(BUFFER_DEPTH - 1))) begin
      planned <= 2'd1;
    end else begin
      planned <= 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 7'd0;
      read_bank <= 1'b0;
      read_row[0] <= 6'd0;
      read_row[1] <= 6'd0;
      stored <= 8'd0;
      landing_count <= 2'd0;
      landing_bank <= 1'b0;
      landing_last[0] <= 1'b0;
      landing_last[1] <= 1'b0;
      buffer_count <= 2'd0;
      pay_credit <= 1'b0;
      clash_event <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, pin_valid};
      read_bank <= read_bank ^ (read_count == 2'd1) ^ pass;
      for (int b = 0; b < 2; b++) begin
        if (read_here[b] || (pass && write_here[b])) begin
          read_row[b] <= read_row[b] + 6'd1;
        end
      end
      stored <= stored_next;
      landing_count <= read_count;
      landing_bank <= read_bank;
      if (read_first) begin
        landing_last[0] <= last_column[read_bank][read_row[read_bank]];
      end
      if (read_second) begin
        landing_last[1] <= last_column[!read_bank][read_row[!read_bank]];
      end
      buffer_count <= buffer_count_next;
      pay_credit <= pop;
      clash_event <= clash;
    end
  end

  assign idle = (stored == 8'd0) && (landing_count == 2'd0) && (buffer_count == 2'd0);

endmodule
