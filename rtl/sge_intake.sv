// Lane intake register. It frames segments itself: the first beat after a
// reset or after a beat with seg_last is a header, which goes to the header
// queue, and every other beat goes to the payload queue. A header beat that
// carries seg_last is a segment without payload, so we also push a marker
// beat with pin_last to the payload queue and force the header's encoding to
// 3 (invalid), which makes the segment one error with no rows that ends on
// the marker.
module sge_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         seg_valid,
  input  logic [255:0] seg_data,
  input  logic         seg_last,
  output logic         hin_valid,
  output logic [82:0]  hin_data,
  output logic         pin_valid,
  output logic [255:0] pin_data,
  output logic         pin_last,
  output logic         seg_event,
  output logic         idle
);

  import sge_pkg::*;

  logic expect_header;
  logic header_only;
  logic [255:0] beat;

  // framing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_header <= 1'b1;
    end else if (seg_valid) begin
      expect_header <= seg_last;
    end
  end

  // beat register, shared by both queues
  always_ff @(posedge clk) begin
    if (seg_valid) begin
      beat <= seg_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hin_valid <= 1'b0;
      pin_valid <= 1'b0;
      pin_last <= 1'b0;
      header_only <= 1'b0;
    end else begin
      hin_valid <= seg_valid && expect_header;
      pin_valid <= seg_valid && (!expect_header || seg_last);
      pin_last <= seg_last;
      header_only <= expect_header && seg_last;
    end
  end

  // header push, encoding forced invalid for a header-only segment
  assign hin_data[HDR_ENC_LSB-1:0] = beat[HDR_ENC_LSB-1:0];
  assign hin_data[HDR_ENC_LSB+1:HDR_ENC_LSB] = beat[HDR_ENC_LSB+1:HDR_ENC_LSB] | {2{header_only}};
  assign hin_data[HDR_BATCH_LAST_BIT] = beat[HDR_BATCH_LAST_BIT];

  // payload push; the marker beat carries the header's bits as don't-care data
  assign pin_data = beat;

  assign seg_event = hin_valid;
  assign idle = expect_header && !hin_valid && !pin_valid;

endmodule
