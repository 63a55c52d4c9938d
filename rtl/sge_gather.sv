// Output gather along the spine, west to east, one hop at each lane column.
// Each hop holds a main register and a skid register and takes one beat a cycle from the hop
// upstream or from one of its two lanes, granted through registered ready signals. Where u
// requesting upstream lanes meet m requesting local lanes, a balance counter gives the local
// lanes m of every u + m contested slots, so every busy lane gets an equal share of the port.
// The main register of the east hop is the output register.
module sge_gather
  import sge_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       early_rst_n,

  input  logic [N_LANES-1:0]         lane_valid,
  output logic [N_LANES-1:0]         lane_ready,
  input  logic [N_LANES-1:0][511:0]  lane_data,
  input  logic [N_LANES-1:0][63:0]   lane_keep,
  input  logic [N_LANES-1:0]         lane_last,
  input  logic [N_LANES-1:0]         lane_runform,

  output logic                       out_tvalid,
  input  logic                       out_tready,
  output logic [511:0]               out_tdata,
  output logic [63:0]                out_tkeep,
  output logic [LANE_BITS-1:0]       out_tdest,
  output logic                       out_tuser,
  output logic                       out_tlast,

  output logic                       busy,
  output logic                       beat_sent
);

  localparam int COLUMNS = (N_LANES + 1) / 2;
  localparam int BEAT_BITS = 512 + 64 + 2 + LANE_BITS;
  localparam int COUNT_BITS = $clog2(N_LANES + 1);
  localparam int BALANCE_BITS = COUNT_BITS + 2;

  // Source order at every hop
  localparam int UPSTREAM = 0;
  localparam int NORTH = 1;
  localparam int SOUTH = 2;

  // Beats carry their lane number from here on
  logic [BEAT_BITS-1:0] lane_beat [N_LANES];

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane_beat
    assign lane_beat[lane] = {LANE_BITS'(lane), lane_runform[lane], lane_last[lane], lane_keep[lane], lane_data[lane]};
  end

  // Hop state, indexed by column
  logic                 main_valid [COLUMNS];
  logic                 skid_valid [COLUMNS];
  logic [BEAT_BITS-1:0] main_beat [COLUMNS];
  logic [BEAT_BITS-1:0] skid_beat [COLUMNS];
  logic [1:0]           occupancy_next [COLUMNS];
  logic [2:0]           grant [COLUMNS];
  logic [N_LANES-1:0]   request [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_hop
    localparam int NORTH_LANE = column;
    localparam int SOUTH_LANE = column + COLUMNS;
    localparam bit HAS_SOUTH = SOUTH_LANE < N_LANES;

    // Sources
    logic                 upstream_valid;
    logic [BEAT_BITS-1:0] upstream_beat;
    logic                 upstream_known;
    logic [N_LANES-1:0]   upstream_request;
    logic                 north_valid;
    logic                 south_valid;
    logic [BEAT_BITS-1:0] north_beat;
    logic [BEAT_BITS-1:0] south_beat;
    logic                 pop;

    if (column > 0) begin : g_upstream
      assign upstream_valid = main_valid[column-1];
      assign upstream_beat = main_beat[column-1];
      assign upstream_known = occupancy_next[column-1] != 2'd0;
      assign upstream_request = request[column-1];
    end else begin : g_no_upstream
      assign upstream_valid = 1'b0;
      assign upstream_beat = '0;
      assign upstream_known = 1'b0;
      assign upstream_request = '0;
    end

    assign north_valid = lane_valid[NORTH_LANE];
    assign north_beat = lane_beat[NORTH_LANE];
    assign lane_ready[NORTH_LANE] = grant[column][NORTH];

    if (HAS_SOUTH) begin : g_south
      assign south_valid = lane_valid[SOUTH_LANE];
      assign south_beat = lane_beat[SOUTH_LANE];
      assign lane_ready[SOUTH_LANE] = grant[column][SOUTH];
    end else begin : g_no_south
      assign south_valid = 1'b0;
      assign south_beat = '0;
    end

    if (column == COLUMNS - 1) begin : g_output_pop
      assign pop = main_valid[column] && out_tready;
    end else begin : g_hop_pop
      assign pop = main_valid[column] && grant[column+1][UPSTREAM];
    end

    // Writes
    // At most two sources are granted at once, and only the two lanes, so a second beat
    // always comes from the south lane.
    logic                 take_upstream;
    logic                 take_north;
    logic                 take_south;
    logic [1:0]           incoming;
    logic [BEAT_BITS-1:0] first_beat;
    logic [1:0]           occupancy;
    logic                 keep_main;
    logic                 promote;

    assign take_upstream = grant[column][UPSTREAM] && upstream_valid;
    assign take_north = grant[column][NORTH] && north_valid;
    assign take_south = grant[column][SOUTH] && south_valid;
    assign incoming = 2'(take_upstream) + 2'(take_north) + 2'(take_south);
    assign first_beat = take_upstream ? upstream_beat : (take_north ? north_beat : south_beat);
    assign occupancy = 2'(main_valid[column]) + 2'(skid_valid[column]);
    assign occupancy_next[column] = occupancy + incoming - 2'(pop);
    assign keep_main = main_valid[column] && !pop;
    assign promote = pop && skid_valid[column];

    // Valid flags are cleared asynchronously by the synchronized reset, so that out_tvalid is
    // low from the moment rst_n falls, whatever its timing against clk.
    always_ff @(posedge clk or negedge early_rst_n) begin
      if (!early_rst_n) begin
        main_valid[column] <= 1'b0;
      end else if (!rst_n) begin
        main_valid[column] <= 1'b0;
      end else begin
        main_valid[column] <= occupancy_next[column] != 2'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        skid_valid[column] <= 1'b0;
      end else begin
        skid_valid[column] <= occupancy_next[column] == 2'd2;
      end
    end

    always_ff @(posedge clk) begin
      if (keep_main) begin
        main_beat[column] <= main_beat[column];
        skid_beat[column] <= skid_valid[column] ? skid_beat[column] : first_beat;
      end else if (promote) begin
        main_beat[column] <= skid_beat[column];
        skid_beat[column] <= first_beat;
      end else begin
        main_beat[column] <= first_beat;
        skid_beat[column] <= south_beat;
      end
    end

    // Arbitration for the next cycle
    // A lane is known to hold a beat next cycle when it is valid and not taken now. A lane
    // that was just taken may have another beat or not, so it is granted only when nothing
    // known competes, and with nothing known the grant stays where it was. A slot is
    // contested whenever upstream has a beat and a local lane requests. A local lane that is
    // owed the slot but not yet known lets upstream take it without charge and keeps its
    // claim. With the hop empty and nothing coming from upstream, both lanes are granted, so
    // that an idle lane's first beat moves at once.
    logic                          north_known;
    logic                          south_known;
    logic                          space_one;
    logic                          space_two;
    logic [COUNT_BITS-1:0]         upstream_count;
    logic [COUNT_BITS-1:0]         local_count;
    logic signed [BALANCE_BITS-1:0] balance;
    logic signed [BALANCE_BITS-1:0] balance_next;
    logic                          south_turn;
    logic                          south_turn_next;
    logic                          pick_south;
    logic [2:0]                    grant_next;

    assign north_known = north_valid && !grant[column][NORTH];
    assign south_known = south_valid && !grant[column][SOUTH];
    assign space_one = occupancy_next[column] <= 2'd1;
    assign space_two = occupancy_next[column] == 2'd0;
    assign pick_south = (north_known && south_known) ? south_turn : south_known;

    always_comb begin
      upstream_count = '0;
      for (int lane = 0; lane < N_LANES; lane++) begin
        upstream_count = upstream_count + COUNT_BITS'(upstream_request[lane]);
      end
      local_count = COUNT_BITS'(north_valid) + COUNT_BITS'(south_valid);
    end

    always_comb begin
      grant_next = 3'b000;
      balance_next = balance;
      south_turn_next = south_turn;
      if (space_one) begin
        if (upstream_known && local_count != '0) begin
          // contested slot
          if (balance >= 0) begin
            grant_next[UPSTREAM] = 1'b1;
            balance_next = balance - BALANCE_BITS'(local_count);
          end else if (north_known || south_known) begin
            grant_next[pick_south ? SOUTH : NORTH] = 1'b1;
            balance_next = balance + BALANCE_BITS'(upstream_count == '0 ? COUNT_BITS'(1) : upstream_count);
            south_turn_next = !pick_south;
          end else begin
            grant_next[UPSTREAM] = 1'b1;
          end
        end else if (upstream_known) begin
          grant_next[UPSTREAM] = 1'b1;
        end else if (north_known || south_known) begin
          grant_next[pick_south ? SOUTH : NORTH] = 1'b1;
          south_turn_next = !pick_south;
        end else if (space_two) begin
          grant_next[NORTH] = 1'b1;
          grant_next[SOUTH] = HAS_SOUTH;
        end else if (take_north || take_south) begin
          grant_next[take_north ? NORTH : SOUTH] = 1'b1;
        end else if (grant[column][NORTH] || grant[column][SOUTH]) begin
          grant_next[grant[column][NORTH] ? NORTH : SOUTH] = 1'b1;
        end else begin
          grant_next[(south_turn && HAS_SOUTH) ? SOUTH : NORTH] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant[column] <= 3'b000;
        balance <= '0;
        south_turn <= 1'b0;
        request[column] <= '0;
      end else begin
        grant[column] <= grant_next;
        balance <= balance_next;
        south_turn <= south_turn_next;
        request[column] <= upstream_request | (N_LANES'(north_valid) << NORTH_LANE)
                           | (N_LANES'(south_valid) << SOUTH_LANE);
      end
    end
  end

  // Output register
  assign out_tvalid = main_valid[COLUMNS-1];
  assign {out_tdest, out_tuser, out_tlast, out_tkeep, out_tdata} = main_beat[COLUMNS-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_sent <= 1'b0;
    end else begin
      beat_sent <= out_tvalid && out_tready;
    end
  end

  always_comb begin
    busy = 1'b0;
    for (int column = 0; column < COLUMNS; column++) begin
      busy = busy || main_valid[column] || skid_valid[column];
    end
  end

endmodule
