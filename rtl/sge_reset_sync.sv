// Reset synchronizers for clk and pclk, and the reset pipeline to the lanes
module sge_reset_sync
  import sge_pkg::*;
#(
  parameter int PIPELINE_STAGES = 2
) (
  input  logic               clk,
  input  logic               pclk,
  input  logic               rst_n,
  input  logic               presetn,
  input  logic               test_mode,
  output logic               core_early_rst_n,
  output logic               core_rst_n,
  output logic [N_LANES-1:0] lane_rst_n,
  output logic               apb_rst_n,
  output logic               core_rst_in_pclk_n,
  output logic               apb_rst_in_clk_n
);

  // Each chain is cleared at once by its reset and released two edges later. Test mode
  // bypasses the chains so that the reset pins control every flop directly, through gates
  // that keep the raw reset off the synchronized nets in functional mode.
  logic [1:0] core_chain;
  logic [1:0] apb_chain;
  logic [1:0] core_in_pclk_chain;
  logic [1:0] apb_in_clk_chain;

  // rst_n into clk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_chain <= 2'b00;
    end else begin
      core_chain <= {core_chain[0], 1'b1};
    end
  end

  // presetn into pclk
  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_chain <= 2'b00;
    end else begin
      apb_chain <= {apb_chain[0], 1'b1};
    end
  end

  // rst_n into pclk
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      core_in_pclk_chain <= 2'b00;
    end else begin
      core_in_pclk_chain <= {core_in_pclk_chain[0], 1'b1};
    end
  end

  // presetn into clk
  always_ff @(posedge clk or negedge presetn) begin
    if (!presetn) begin
      apb_in_clk_chain <= 2'b00;
    end else begin
      apb_in_clk_chain <= {apb_in_clk_chain[0], 1'b1};
    end
  end

  // test mode bypass
  sge_reset_bypass u_core_early_bypass (
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .func_rst_n (core_chain[1]),
    .rst_n      (core_early_rst_n)
  );

  sge_reset_bypass u_apb_bypass (
    .test_mode  (test_mode),
    .test_rst_n (presetn),
    .func_rst_n (apb_chain[1]),
    .rst_n      (apb_rst_n)
  );

  sge_reset_bypass u_core_in_pclk_bypass (
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .func_rst_n (core_in_pclk_chain[1]),
    .rst_n      (core_rst_in_pclk_n)
  );

  sge_reset_bypass u_apb_in_clk_bypass (
    .test_mode  (test_mode),
    .test_rst_n (presetn),
    .func_rst_n (apb_in_clk_chain[1]),
    .rst_n      (apb_rst_in_clk_n)
  );

  // The top's own logic takes a pipeline as deep as each lane's. The lane's port flop and its
  // copies add two more cycles, so the lanes leave reset two cycles after the top's logic, and
  // the top opens its ports only once every lane reports idle. The pipelines are bypassed in
  // test mode as the synchronizers are.
  logic [PIPELINE_STAGES-1:0] core_pipeline;
  logic [PIPELINE_STAGES-1:0] lane_pipeline [N_LANES];

  always_ff @(posedge clk) begin
    core_pipeline <= {core_pipeline[PIPELINE_STAGES-2:0], core_chain[1]};
  end

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane_reset
    always_ff @(posedge clk) begin
      lane_pipeline[lane] <= {lane_pipeline[lane][PIPELINE_STAGES-2:0], core_chain[1]};
    end

    sge_reset_bypass u_bypass (
      .test_mode  (test_mode),
      .test_rst_n (rst_n),
      .func_rst_n (lane_pipeline[lane][PIPELINE_STAGES-1]),
      .rst_n      (lane_rst_n[lane])
    );
  end

  sge_reset_bypass u_core_bypass (
    .test_mode  (test_mode),
    .test_rst_n (rst_n),
    .func_rst_n (core_pipeline[PIPELINE_STAGES-1]),
    .rst_n      (core_rst_n)
  );

endmodule
