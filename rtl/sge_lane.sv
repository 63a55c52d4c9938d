// Lane partition: one column from segment intake to packed output beats
module sge_lane (
  input  logic         clk,
  input  logic         rst_n,

  // segment beats
  input  logic         seg_valid,
  input  logic [255:0] seg_data,
  input  logic         seg_last,
  output logic         seg_hdr_credit,
  output logic         seg_pay_credit,

  // ranges
  input  logic         rng_valid,
  input  logic [63:0]  rng_data,
  input  logic         rng_last,
  output logic         rng_credit,

  // output beats
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [63:0]  out_keep,
  output logic         out_last,
  output logic         out_runform,

  // status
  input  logic [2:0]   sts_sel,
  output logic [31:0]  sts_data,
  output logic         sts_idle,

  input  logic         cfg_runform,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Chains are stitched during layout, so the RTL leaves scan_in open and
  // scan_out low.
  assign scan_out = 4'd0;

  logic test_enable;

  assign test_enable = scan_en || test_mode;

  // Reset tree
  // rst_n is sampled at the port and copied once for each unit, so the port sees one
  // flop. The lane then leaves reset two cycles after the top's core, which is safe
  // because the top opens its ports only once every lane's sts_idle has risen.
  logic rst_sampled_n;
  logic intake_rst_n;
  logic header_rst_n;
  logic payload_rst_n;
  logic delta_rst_n;
  logic ranges_rst_n;
  logic merge_rst_n;
  logic trim_rst_n;
  logic status_rst_n;
  logic ports_rst_n;

  always_ff @(posedge clk) begin
    rst_sampled_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    intake_rst_n <= rst_sampled_n;
    header_rst_n <= rst_sampled_n;
    payload_rst_n <= rst_sampled_n;
    delta_rst_n <= rst_sampled_n;
    ranges_rst_n <= rst_sampled_n;
    merge_rst_n <= rst_sampled_n;
    trim_rst_n <= rst_sampled_n;
    status_rst_n <= rst_sampled_n;
    ports_rst_n <= rst_sampled_n;
  end

  // intake
  logic         hin_valid;
  logic [82:0]  hin_data;
  logic         pin_valid;
  logic [255:0] pin_data;
  logic         pin_last;
  logic         seg_event;
  logic         intake_idle;

  sge_intake u_intake (
    .clk       (clk),
    .rst_n     (intake_rst_n),
    .seg_valid (seg_valid),
    .seg_data  (seg_data),
    .seg_last  (seg_last),
    .hin_valid (hin_valid),
    .hin_data  (hin_data),
    .pin_valid (pin_valid),
    .pin_data  (pin_data),
    .pin_last  (pin_last),
    .seg_event (seg_event),
    .idle      (intake_idle)
  );

  // header queue
  logic        hdr_valid;
  logic        hdr_ready;
  logic [31:0] hdr_base;
  logic [31:0] hdr_row;
  logic [15:0] hdr_count;
  logic [1:0]  hdr_encoding;
  logic        hdr_batch_last;
  logic        hdr_credit;
  logic        header_idle;

  sge_header u_header (
    .clk            (clk),
    .rst_n          (header_rst_n),
    .hin_valid      (hin_valid),
    .hin_data       (hin_data),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_base       (hdr_base),
    .hdr_row        (hdr_row),
    .hdr_count      (hdr_count),
    .hdr_encoding   (hdr_encoding),
    .hdr_batch_last (hdr_batch_last),
    .hdr_credit     (hdr_credit),
    .idle           (header_idle)
  );

  // payload queue
  logic         pay_valid;
  logic         pay_ready;
  logic [255:0] pay_data;
  logic         pay_last;
  logic         pay_credit;
  logic         clash_event;
  logic         payload_idle;

  sge_payload u_payload (
    .clk         (clk),
    .rst_n       (payload_rst_n),
    .pin_valid   (pin_valid),
    .pin_data    (pin_data),
    .pin_last    (pin_last),
    .pay_valid   (pay_valid),
    .pay_ready   (pay_ready),
    .pay_data    (pay_data),
    .pay_last    (pay_last),
    .pay_credit  (pay_credit),
    .clash_event (clash_event),
    .idle        (payload_idle)
  );

  // delta
  logic         grp_valid;
  logic         grp_ready;
  logic [31:0]  grp_start;
  logic [255:0] grp_ends;
  logic [255:0] grp_values;
  logic [7:0]   grp_empty;
  logic [2:0]   grp_last_index;
  logic         grp_dense;
  logic         grp_seg_end;
  logic         grp_batch_end;
  logic         err_event;
  logic         delta_idle;

  sge_delta u_delta (
    .clk            (clk),
    .rst_n          (delta_rst_n),
    .test_enable    (test_enable),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_base       (hdr_base),
    .hdr_row        (hdr_row),
    .hdr_count      (hdr_count),
    .hdr_encoding   (hdr_encoding),
    .hdr_batch_last (hdr_batch_last),
    .pay_valid      (pay_valid),
    .pay_ready      (pay_ready),
    .pay_data       (pay_data),
    .pay_last       (pay_last),
    .grp_valid      (grp_valid),
    .grp_ready      (grp_ready),
    .grp_start      (grp_start),
    .grp_ends       (grp_ends),
    .grp_values     (grp_values),
    .grp_empty      (grp_empty),
    .grp_last_index (grp_last_index),
    .grp_dense      (grp_dense),
    .grp_seg_end    (grp_seg_end),
    .grp_batch_end  (grp_batch_end),
    .err_event      (err_event),
    .idle           (delta_idle)
  );

  // range queue
  logic        rq_valid;
  logic        rq_ready;
  logic [31:0] rq_lo;
  logic [31:0] rq_hi;
  logic        rq_end;
  logic        range_credit;
  logic        batch_event;
  logic        ranges_idle;

  sge_ranges u_ranges (
    .clk         (clk),
    .rst_n       (ranges_rst_n),
    .rng_valid   (rng_valid),
    .rng_data    (rng_data),
    .rng_last    (rng_last),
    .rq_valid    (rq_valid),
    .rq_ready    (rq_ready),
    .rq_lo       (rq_lo),
    .rq_hi       (rq_hi),
    .rq_end      (rq_end),
    .rng_credit  (range_credit),
    .batch_event (batch_event),
    .idle        (ranges_idle)
  );

  // merge
  logic         isect_valid;
  logic         isect_ready;
  logic         isect_rows;
  logic         isect_seg_end;
  logic         isect_dense;
  logic [31:0]  isect_value;
  logic [255:0] isect_values;
  logic [2:0]   isect_offset;
  logic [31:0]  isect_count;
  logic         isect_count_small;
  logic         isect_event;
  logic         merge_idle;

  sge_merge u_merge (
    .clk               (clk),
    .rst_n             (merge_rst_n),
    .test_enable       (test_enable),
    .grp_valid         (grp_valid),
    .grp_ready         (grp_ready),
    .grp_start         (grp_start),
    .grp_ends          (grp_ends),
    .grp_values        (grp_values),
    .grp_empty         (grp_empty),
    .grp_last_index    (grp_last_index),
    .grp_dense         (grp_dense),
    .grp_seg_end       (grp_seg_end),
    .grp_batch_end     (grp_batch_end),
    .rq_valid          (rq_valid),
    .rq_ready          (rq_ready),
    .rq_lo             (rq_lo),
    .rq_hi             (rq_hi),
    .rq_end            (rq_end),
    .isect_valid       (isect_valid),
    .isect_ready       (isect_ready),
    .isect_rows        (isect_rows),
    .isect_seg_end     (isect_seg_end),
    .isect_dense       (isect_dense),
    .isect_value       (isect_value),
    .isect_values      (isect_values),
    .isect_offset      (isect_offset),
    .isect_count       (isect_count),
    .isect_count_small (isect_count_small),
    .isect_event       (isect_event),
    .idle              (merge_idle)
  );

  // trim and lane output register
  logic beat_event;
  logic trim_idle;

  sge_trim u_trim (
    .clk               (clk),
    .rst_n             (trim_rst_n),
    .test_enable       (test_enable),
    .cfg_runform       (cfg_runform),
    .isect_valid       (isect_valid),
    .isect_ready       (isect_ready),
    .isect_rows        (isect_rows),
    .isect_seg_end     (isect_seg_end),
    .isect_dense       (isect_dense),
    .isect_value       (isect_value),
    .isect_values      (isect_values),
    .isect_offset      (isect_offset),
    .isect_count       (isect_count),
    .isect_count_small (isect_count_small),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_keep          (out_keep),
    .out_last          (out_last),
    .out_runform       (out_runform),
    .beat_event        (beat_event),
    .idle              (trim_idle)
  );

  // status counters
  sge_lane_status u_status (
    .clk         (clk),
    .rst_n       (status_rst_n),
    .seg_event   (seg_event),
    .isect_event (isect_event),
    .beat_event  (beat_event),
    .err_event   (err_event),
    .clash_event (clash_event),
    .batch_event (batch_event),
    .sts_sel     (sts_sel),
    .sts_data    (sts_data)
  );

  // port registers
  always_ff @(posedge clk) begin
    if (!ports_rst_n) begin
      seg_hdr_credit <= 1'b0;
      seg_pay_credit <= 1'b0;
      rng_credit <= 1'b0;
      sts_idle <= 1'b0;
    end else begin
      seg_hdr_credit <= hdr_credit;
      seg_pay_credit <= pay_credit;
      rng_credit <= range_credit;
      sts_idle <= intake_idle && header_idle && payload_idle && ranges_idle && delta_idle && merge_idle && trim_idle;
    end
  end

endmodule
