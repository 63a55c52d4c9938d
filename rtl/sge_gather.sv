// Output gather along the spine, west to east, one hop at each lane column.
// Each hop is a two-entry queue that takes one beat a cycle from the hop upstream or from one
// of its two lanes, granted through registered ready signals. The entry write selects are
// planned a cycle ahead and registered in copies, one for each group of bits, so a lane's beat
// reaches its entry through one gate and lane valid only sets the entry's valid flag. Where u
// requesting upstream lanes meet m requesting local lanes, a balance counter gives the local
// lanes m of every u + m contested slots, so every busy lane gets an equal share of the port.
// The east hop's entries are the output register.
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

  // Each select copy drives one group of entry bits, within the fanout limit.
  localparam int GROUP_BITS = 32;
  localparam int GROUPS = (BEAT_BITS + GROUP_BITS - 1) / GROUP_BITS;

  // Source order at every hop, and the entry select codes (one-hot, none holds)
  localparam int UPSTREAM = 0;
  localparam int NORTH = 1;
  localparam int SOUTH = 2;

  // Beats carry their lane number from here on
  logic [BEAT_BITS-1:0] lane_beat [N_LANES];

  for (genvar lane = 0; lane < N_LANES; lane++) begin : g_lane_beat
    assign lane_beat[lane] = {LANE_BITS'(lane), lane_runform[lane], lane_last[lane], lane_keep[lane], lane_data[lane]};
  end

  // Hop state, indexed by column
  logic                 occupied [COLUMNS];
  logic [BEAT_BITS-1:0] hop_beat [COLUMNS];
  logic [1:0]           occupancy_next [COLUMNS];
  logic [2:0]           grant [COLUMNS];
  logic [N_LANES-1:0]   request [COLUMNS];

  for (genvar column = 0; column < COLUMNS; column++) begin : g_hop
    // Lane L stands in column L/2, even lanes in the north row
    localparam int NORTH_LANE = 2 * column;
    localparam int SOUTH_LANE = 2 * column + 1;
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
      assign upstream_valid = occupied[column-1];
      assign upstream_beat = hop_beat[column-1];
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

    // Entries
    // oldest points at the entry that leaves first, and at a valid entry whenever the hop
    // holds one. select[e] names the source that entry e takes in this cycle, planned in the
    // previous one, and is zero for an entry that holds.
    logic [1:0]           entry_valid;
    logic [1:0]           entry_valid_next;
    logic                 oldest;
    logic                 oldest_next;
    logic [2:0]           select [2];
    logic [2:0]           select_next [2];
    logic                 first_entry;
    logic                 first_entry_next;
    logic [1:0]           written;

    if (column == COLUMNS - 1) begin : g_output_pop
      assign pop = occupied[column] && out_tready;
    end else begin : g_hop_pop
      assign pop = occupied[column] && grant[column+1][UPSTREAM];
    end

    always_comb begin
      for (int entry = 0; entry < 2; entry++) begin
        written[entry] = (select[entry][UPSTREAM] && upstream_valid) || (select[entry][NORTH] && north_valid)
                         || (select[entry][SOUTH] && south_valid);
        entry_valid_next[entry] = (entry_valid[entry] && !(pop && oldest == 1'(entry))) || written[entry];
      end
    end

    assign occupancy_next[column] = 2'(entry_valid_next[0]) + 2'(entry_valid_next[1]);

    // A beat already held is older than any written now, and of two written together the
    // first source's beat leaves first.
    always_comb begin
      if (entry_valid[oldest] && !pop) begin
        oldest_next = oldest;
      end else if (entry_valid[!oldest]) begin
        oldest_next = !oldest;
      end else if (written[first_entry]) begin
        oldest_next = first_entry;
      end else begin
        oldest_next = !first_entry;
      end
    end

    // Valid flags are cleared asynchronously by the synchronized reset, so that out_tvalid is
    // low from the moment rst_n falls, whatever its timing against clk.
    always_ff @(posedge clk or negedge early_rst_n) begin
      if (!early_rst_n) begin
        occupied[column] <= 1'b0;
      end else if (!rst_n) begin
        occupied[column] <= 1'b0;
      end else begin
        occupied[column] <= occupancy_next[column] != 2'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid <= 2'b00;
        oldest <= 1'b0;
        first_entry <= 1'b0;
        select[0] <= 3'b000;
        select[1] <= 3'b000;
      end else begin
        entry_valid <= entry_valid_next;
        oldest <= oldest_next;
        first_entry <= first_entry_next;
        select[0] <= select_next[0];
        select[1] <= select_next[1];
      end
    end

    // Entry data
    // An entry is written only while it is free, so a granted source that turns out not to be
    // valid leaves harmless data behind. Each group of bits has its own copy of the selects,
    // kept in the group's scope as plain vectors rather than arrays, so that every tool names
    // a copy after the group that reads it.
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int LOW = group * GROUP_BITS;
      localparam int WIDTH = (LOW + GROUP_BITS > BEAT_BITS) ? BEAT_BITS - LOW : GROUP_BITS;

      logic                      oldest_copy;
      logic [1:0][WIDTH-1:0]     beats;

      always_ff @(posedge clk) begin
        oldest_copy <= oldest_next;
      end

      for (genvar entry = 0; entry < 2; entry++) begin : g_entry
        logic [2:0]       select_copy;
        logic             hold_copy;
        logic [WIDTH-1:0] beat;

        always_ff @(posedge clk) begin
          select_copy <= select_next[entry];
          hold_copy <= select_next[entry] == 3'b000;
        end

        always_ff @(posedge clk) begin
          beat <= ({WIDTH{select_copy[UPSTREAM]}} & upstream_beat[LOW +: WIDTH])
                  | ({WIDTH{select_copy[NORTH]}} & north_beat[LOW +: WIDTH])
                  | ({WIDTH{select_copy[SOUTH]}} & south_beat[LOW +: WIDTH])
                  | ({WIDTH{hold_copy}} & beat);
        end

        assign beats[entry] = beat;
      end

      assign hop_beat[column][LOW +: WIDTH] = oldest_copy ? beats[1] : beats[0];
    end

    // Arbitration for the next cycle
    // A lane is known to hold a beat next cycle when it is valid and not taken now. A lane
    // that was just taken may have another beat or not, so it is granted only when nothing
    // known competes, and with nothing known the grant stays where it was. A slot is
    // contested whenever upstream has a beat and a local lane requests. A local lane that is
    // owed the slot but not yet known lets upstream take it without charge and keeps its
    // claim. With the hop empty and nothing coming from upstream, both lanes are granted, so
    // that an idle lane's first beat moves at once.
    logic                          take_north;
    logic                          take_south;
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

    assign take_north = grant[column][NORTH] && north_valid;
    assign take_south = grant[column][SOUTH] && south_valid;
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

    // Entry plan for the next cycle
    // The first granted source goes to a free entry, entry 0 unless it is held. When both
    // lanes are granted the hop is empty, and the south lane takes the other entry.
    assign first_entry_next = entry_valid_next[0];

    always_comb begin
      for (int entry = 0; entry < 2; entry++) begin
        select_next[entry] = 3'b000;
        if (first_entry_next == 1'(entry)) begin
          if (grant_next[UPSTREAM]) begin
            select_next[entry][UPSTREAM] = 1'b1;
          end else if (grant_next[NORTH]) begin
            select_next[entry][NORTH] = 1'b1;
          end else if (grant_next[SOUTH]) begin
            select_next[entry][SOUTH] = 1'b1;
          end
        end else if (grant_next[NORTH] && grant_next[SOUTH]) begin
          select_next[entry][SOUTH] = 1'b1;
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
  // The control fields are qualified by out_tvalid. The hop entries and the lanes' output
  // registers carry no reset, and this keeps keep, last and user known while no beat is offered.
  logic [LANE_BITS-1:0] beat_dest;
  logic                 beat_user;
  logic                 beat_last;
  logic [63:0]          beat_keep;

  assign out_tvalid = occupied[COLUMNS-1];
  assign {beat_dest, beat_user, beat_last, beat_keep, out_tdata} = hop_beat[COLUMNS-1];
  assign out_tdest = beat_dest & {LANE_BITS{out_tvalid}};
  assign out_tuser = beat_user & out_tvalid;
  assign out_tlast = beat_last & out_tvalid;
  assign out_tkeep = beat_keep & {64{out_tvalid}};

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
      busy = busy || occupied[column];
    end
  end

endmodule
