// Rivanna-SGE top: lanes, segment input, selection decoder, gather, registers and resets
module sge_top
  import sge_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         seg_tvalid,
  output logic         seg_tready,
  input  logic [255:0] seg_tdata,
  input  logic [2:0]   seg_tdest,
  input  logic         seg_tlast,

  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [511:0] out_tdata,
  output logic [63:0]  out_tkeep,
  output logic [2:0]   out_tdest,
  output logic         out_tuser,
  output logic         out_tlast,

  input  logic         sel_valid,
  output logic         sel_ready,
  input  logic [63:0]  sel_data,
  input  logic         sel_last,

  input  logic         apb_psel,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  // A transfer starts on apb_psel alone and protection is not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         apb_penable,
  input  logic [2:0]   apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Batch counters wrap at this width. Lanes run at most one header queue of batches ahead
  // of the selection, and the selection one range queue ahead of a lane, so 8 bits keep the
  // difference inside half the range.
  localparam int BATCH_BITS = 8;

  // Resets
  logic               core_early_rst_n;
  logic               core_rst_n;
  logic [N_LANES-1:0] lane_rst_n;
  logic               apb_rst_n;
  logic               core_rst_in_pclk_n;
  logic               apb_rst_in_clk_n;

  sge_reset_sync u_reset_sync (
    .clk                (clk),
    .pclk               (pclk),
    .rst_n              (rst_n),
    .presetn            (presetn),
    .test_mode          (test_mode),
    .core_early_rst_n   (core_early_rst_n),
    .core_rst_n         (core_rst_n),
    .lane_rst_n         (lane_rst_n),
    .apb_rst_n          (apb_rst_n),
    .core_rst_in_pclk_n (core_rst_in_pclk_n),
    .apb_rst_in_clk_n   (apb_rst_in_clk_n)
  );

  // Lane ports
  logic [N_LANES-1:0]                  segment_valid;
  logic [(N_LANES+1)/2-1:0][255:0]     segment_data;
  logic [(N_LANES+1)/2-1:0]            segment_last;
  logic [N_LANES-1:0]                  header_credit;
  logic [N_LANES-1:0]                  payload_credit;
  logic [N_LANES-1:0]                  range_valid;
  logic [N_LANES-1:0][63:0]            range_data;
  logic [N_LANES-1:0]                  range_last;
  logic [N_LANES-1:0]                  range_credit;
  logic [N_LANES-1:0]                  output_valid;
  logic [N_LANES-1:0]                  output_ready;
  logic [N_LANES-1:0][511:0]           output_data;
  logic [N_LANES-1:0][63:0]            output_keep;
  logic [N_LANES-1:0]                  output_last;
  logic [N_LANES-1:0]                  output_runform;
  logic [2:0]                          sts_sel;
  logic [N_LANES-1:0][31:0]            sts_data;
  logic [N_LANES-1:0]                  lane_idle;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [N_LANES-1:0][3:0]             lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Control
  logic                                enable;
  logic                                runform;
  logic [N_LANES-1:0]                  lane_mask;
  logic                                enable_next;
  logic                                pending;
  logic                                realign;
  logic                                hold_headers;
  logic                                lane_ahead;
  logic                                requested_enable;
  logic                                requested_runform;
  logic [N_LANES-1:0]                  requested_mask;
  logic [31:0]                         status;

  // Activity
  logic [N_LANES-1:0][BATCH_BITS-1:0]  lane_batches;
  logic [N_LANES-1:0]                  lane_started;
  logic [N_LANES-1:0]                  lane_placed;
  logic [N_LANES-1:0]                  segment_credits_home;
  logic                                segment_boundary;
  logic                                segment_busy;
  logic                                beat_steered;
  logic [31:0]                         drops;
  logic [BATCH_BITS-1:0]               selection_batches;
  logic                                selection_open;
  logic                                selection_idle;
  logic [N_LANES-1:0]                  range_credits_home;
  logic [N_LANES-1:0]                  range_blocked;
  logic [31:0]                         selection_errors;
  logic                                gather_busy;
  logic                                beat_sent;

  // Segment input, west edge
  sge_seg_in #(
    .BATCH_BITS (BATCH_BITS)
  ) u_seg_in (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .early_rst_n         (core_early_rst_n),
    .seg_tvalid          (seg_tvalid),
    .seg_tready          (seg_tready),
    .seg_tdata           (seg_tdata),
    .seg_tdest           (seg_tdest),
    .seg_tlast           (seg_tlast),
    .lane_valid          (segment_valid),
    .lane_data           (segment_data),
    .lane_last           (segment_last),
    .lane_header_credit  (header_credit),
    .lane_payload_credit (payload_credit),
    .enable              (enable),
    .enable_next         (enable_next),
    .lane_mask           (lane_mask),
    .requested_enable    (requested_enable),
    .requested_mask      (requested_mask),
    .pending             (pending),
    .realign             (realign),
    .hold_headers        (hold_headers),
    .selection_batches   (selection_batches),
    .selection_open      (selection_open),
    .lane_batches        (lane_batches),
    .lane_started        (lane_started),
    .lane_placed         (lane_placed),
    .credits_home        (segment_credits_home),
    .segment_boundary    (segment_boundary),
    .busy                (segment_busy),
    .beat_steered        (beat_steered),
    .drops               (drops)
  );

  // Selection decoder, north edge of the centre channel
  sge_sel_decode #(
    .BATCH_BITS (BATCH_BITS)
  ) u_sel_decode (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .early_rst_n  (core_early_rst_n),
    .sel_valid    (sel_valid),
    .sel_ready    (sel_ready),
    .sel_data     (sel_data),
    .sel_last     (sel_last),
    .lane_valid   (range_valid),
    .lane_data    (range_data),
    .lane_last    (range_last),
    .lane_credit  (range_credit),
    .enable_next  (enable_next),
    .lane_mask    (lane_mask),
    .pending      (pending),
    .lane_ahead   (lane_ahead),
    .batches      (selection_batches),
    .batch_open   (selection_open),
    .idle         (selection_idle),
    .credits_home (range_credits_home),
    .blocked      (range_blocked),
    .errors       (selection_errors)
  );

  // Gather, east edge
  sge_gather u_gather (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .early_rst_n  (core_early_rst_n),
    .lane_valid   (output_valid),
    .lane_ready   (output_ready),
    .lane_data    (output_data),
    .lane_keep    (output_keep),
    .lane_last    (output_last),
    .lane_runform (output_runform),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready),
    .out_tdata    (out_tdata),
    .out_tkeep    (out_tkeep),
    .out_tdest    (out_tdest),
    .out_tuser    (out_tuser),
    .out_tlast    (out_tlast),
    .busy         (gather_busy),
    .beat_sent    (beat_sent)
  );

  // Control changes and status
  sge_ctrl #(
    .BATCH_BITS (BATCH_BITS)
  ) u_ctrl (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .requested_enable     (requested_enable),
    .requested_runform    (requested_runform),
    .requested_mask       (requested_mask),
    .enable               (enable),
    .runform              (runform),
    .lane_mask            (lane_mask),
    .enable_next          (enable_next),
    .pending              (pending),
    .realign              (realign),
    .hold_headers         (hold_headers),
    .lane_ahead           (lane_ahead),
    .lane_batches         (lane_batches),
    .lane_started         (lane_started),
    .lane_placed          (lane_placed),
    .segment_credits_home (segment_credits_home),
    .segment_boundary     (segment_boundary),
    .segment_busy         (segment_busy),
    .beat_steered         (beat_steered),
    .selection_batches    (selection_batches),
    .selection_open       (selection_open),
    .selection_idle       (selection_idle),
    .range_credits_home   (range_credits_home),
    .range_blocked        (range_blocked),
    .lane_idle            (lane_idle),
    .gather_busy          (gather_busy),
    .beat_sent            (beat_sent),
    .status               (status)
  );

  // Registers, south edge of the centre channel
  sge_regs u_regs (
    .pclk               (pclk),
    .apb_rst_n          (apb_rst_n),
    .core_rst_in_pclk_n (core_rst_in_pclk_n),
    .apb_psel           (apb_psel),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_pstrb          (apb_pstrb),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .clk                (clk),
    .core_rst_n         (core_rst_n),
    .apb_rst_in_clk_n   (apb_rst_in_clk_n),
    .requested_enable   (requested_enable),
    .requested_runform  (requested_runform),
    .requested_mask     (requested_mask),
    .status             (status),
    .drops              (drops),
    .selection_errors   (selection_errors),
    .sts_sel            (sts_sel),
    .sts_data           (sts_data)
  );

  // Lanes
  // cfg_runform is static while a lane holds work, because the control logic changes it
  // only at a boundary where every lane is idle.
  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane
    sge_lane u_lane (
      .clk            (clk),
      .rst_n          (lane_rst_n[lane]),
      .seg_valid      (segment_valid[lane]),
      .seg_data       (segment_data[lane / 2]),
      .seg_last       (segment_last[lane / 2]),
      .seg_hdr_credit (header_credit[lane]),
      .seg_pay_credit (payload_credit[lane]),
      .rng_valid      (range_valid[lane]),
      .rng_data       (range_data[lane]),
      .rng_last       (range_last[lane]),
      .rng_credit     (range_credit[lane]),
      .out_valid      (output_valid[lane]),
      .out_ready      (output_ready[lane]),
      .out_data       (output_data[lane]),
      .out_keep       (output_keep[lane]),
      .out_last       (output_last[lane]),
      .out_runform    (output_runform[lane]),
      .sts_sel        (sts_sel),
      .sts_data       (sts_data[lane]),
      .sts_idle       (lane_idle[lane]),
      .cfg_runform    (runform),
      .scan_en        (scan_en),
      .test_mode      (test_mode),
      .scan_in        (4'b0000),
      .scan_out       (lane_scan_out[lane])
    );
  end

  assign scan_out = '0;

endmodule
