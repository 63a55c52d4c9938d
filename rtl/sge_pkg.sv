package sge_pkg;

  // sizing
  localparam int N_LANES = 6;
  localparam int LANE_BITS = 3;

  // header beat fields
  localparam int HDR_BASE_LSB = 0;
  localparam int HDR_ROW_LSB = 32;
  localparam int HDR_COUNT_LSB = 64;
  localparam int HDR_ENC_LSB = 80;
  localparam int HDR_BATCH_LAST_BIT = 82;

  // encodings
  localparam logic [1:0] ENC_RUN = 2'd0;
  localparam logic [1:0] ENC_DELTA = 2'd1;

  // queue depths, in entries
  localparam int HDR_QUEUE_DEPTH = 64;
  localparam int PAY_QUEUE_DEPTH = 128;
  localparam int RNG_QUEUE_DEPTH = 64;

  // lane counters on sts_sel
  localparam logic [2:0] STS_SEGMENTS = 3'd0;
  localparam logic [2:0] STS_INTERSECTIONS = 3'd1;
  localparam logic [2:0] STS_OUT_BEATS = 3'd2;
  localparam logic [2:0] STS_ERRORS = 3'd3;
  localparam logic [2:0] STS_CLASHES = 3'd4;
  localparam logic [2:0] STS_BATCHES = 3'd5;

  // register map
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_LANE_MASK = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_REVISION = 12'h00C;
  localparam logic [11:0] REG_DROPS = 12'h010;
  localparam logic [11:0] REG_SEL_ERRORS = 12'h014;
  localparam logic [11:0] REG_LANE_BASE = 12'h100;

  localparam logic [31:0] REVISION = 32'h0000_0100;

endpackage
