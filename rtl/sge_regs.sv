// Register file: APB4 slave in pclk, and its two crossings to clk.
// CTRL, LANE_MASK and REVISION live in pclk and answer in the first access cycle. Their values
// cross to clk as a word that is held while a toggle is synchronized and acknowledged. Every
// other register lives in clk and is read through a four-phase request and acknowledge, and a
// read that meets a core reset ends with apb_pslverr.
module sge_regs
  import sge_pkg::*;
(
  input  logic                      pclk,
  input  logic                      apb_rst_n,
  input  logic                      core_rst_in_pclk_n,

  input  logic                      apb_psel,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  input  logic [3:0]                apb_pstrb,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  input  logic                      clk,
  input  logic                      core_rst_n,
  input  logic                      apb_rst_in_clk_n,

  output logic                      requested_enable,
  output logic                      requested_runform,
  output logic [N_LANES-1:0]        requested_mask,

  input  logic [31:0]               status,
  input  logic [31:0]               drops,
  input  logic [31:0]               selection_errors,
  output logic [2:0]                sts_sel,
  input  logic [N_LANES-1:0][31:0]  sts_data
);

  localparam int CONTROL_BITS = N_LANES + 2;
  localparam logic [CONTROL_BITS-1:0] CONTROL_DEFAULT = {{N_LANES{1'b1}}, 2'b00};
  localparam int LANE_COUNTERS = 6;
  localparam int COLUMNS = (N_LANES + 1) / 2;
  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam logic [6:0] LANE_BLOCK = 7'(REG_LANE_BASE >> 5);

  // APB side, in pclk

  logic core_in_reset;

  assign core_in_reset = !core_rst_in_pclk_n;

  // Address decode
  logic [6:0] lane_field;
  logic       lane_address;
  logic       local_address;
  logic       core_address;
  logic       writable_address;
  logic       access_error;

  assign lane_field = apb_paddr[11:5] - LANE_BLOCK;
  assign lane_address = lane_field < 7'(N_LANES) && apb_paddr[4:2] < 3'(LANE_COUNTERS) && apb_paddr[1:0] == 2'b00;
  assign local_address = apb_paddr == REG_CTRL || apb_paddr == REG_LANE_MASK || apb_paddr == REG_REVISION;
  assign core_address = apb_paddr == REG_STATUS || apb_paddr == REG_DROPS || apb_paddr == REG_SEL_ERRORS
                        || lane_address;
  assign writable_address = apb_paddr == REG_CTRL || apb_paddr == REG_LANE_MASK;
  assign access_error = !(local_address || core_address) || (apb_pwrite && !writable_address);

  // Control registers
  logic               control_enable;
  logic               control_runform;
  logic [N_LANES-1:0] control_mask;
  logic [31:0]        local_value;

  // Metal revision
  // REVISION[7:0] is the metal revision. Each bit comes from a tie cell with one of the other
  // value beside it, so that a change in the metal layers alone can step the field (plan, Spare
  // cells and metal-only changes); the upper bits are the RTL's.
  logic [7:0] metal_revision;

  for (genvar b = 0; b < 8; b++) begin : g_metal_revision
    sge_metal_bit u_bit (
      .value (metal_revision[b])
    );
  end

  always_comb begin
    local_value = '0;
    case (apb_paddr)
      REG_CTRL: local_value = {30'd0, control_runform, control_enable};
      REG_LANE_MASK: local_value[N_LANES-1:0] = control_mask;
      REG_REVISION: local_value = {REVISION[31:8], metal_revision};
      default: local_value = '0;
    endcase
  end

  // Transfer
  // A transfer starts in the first cycle that selects the slave, so one whose setup phase
  // fell inside the reset still completes, a cycle late.
  logic in_transfer;
  logic start;
  logic read_active;
  logic request;
  logic acknowledge_seen;
  logic [9:0] read_word;
  logic [31:0] read_hold;

  // A transfer starts on apb_psel, in its setup phase or, right after an APB reset, in its access
  // phase, so a master that began its setup while this side was still in reset is not lost.
  assign start = apb_psel && !in_transfer;

  // The ready flop resets synchronously, so from an arbitrary start it could read high for the
  // first pclk edges of an APB reset; the synchronized reset also masks it at the port.
  logic pready_raw;
  assign apb_pready = pready_raw && apb_rst_n;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      in_transfer <= 1'b0;
      read_active <= 1'b0;
      request <= 1'b0;
      pready_raw <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      read_word <= '0;
      control_enable <= 1'b0;
      control_runform <= 1'b0;
      control_mask <= '1;
    end else begin
      pready_raw <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (pready_raw) begin
        in_transfer <= 1'b0;
      end

      if (start) begin
        in_transfer <= 1'b1;
        if (access_error || local_address || core_in_reset) begin
          pready_raw <= 1'b1;
          apb_pslverr <= access_error || (core_address && core_in_reset);
          if (!apb_pwrite && local_address) begin
            apb_prdata <= local_value;
          end
        end else begin
          read_active <= 1'b1;
          read_word <= apb_paddr[11:2];
        end
        if (apb_pwrite && apb_paddr == REG_CTRL && apb_pstrb[0]) begin
          control_enable <= apb_pwdata[0];
          control_runform <= apb_pwdata[1];
        end
        if (apb_pwrite && apb_paddr == REG_LANE_MASK) begin
          for (int lane = 0; lane < N_LANES; lane++) begin
            if (apb_pstrb[lane / 8]) begin
              control_mask[lane] <= apb_pwdata[lane];
            end
          end
        end
      end

      // Four-phase read, each request raised only after the last acknowledge has fallen
      if (read_active) begin
        if (core_in_reset) begin
          read_active <= 1'b0;
          request <= 1'b0;
          pready_raw <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (request && acknowledge_seen) begin
          read_active <= 1'b0;
          request <= 1'b0;
          pready_raw <= 1'b1;
          apb_prdata <= read_hold;
        end else if (!request && !acknowledge_seen) begin
          request <= 1'b1;
        end
      end
    end
  end

  // Control crossing, sending side
  // The word is held until its toggle comes back. A core reset clears the receiving side to
  // the defaults, so the sent copy is cleared with it and the values go out again afterwards.
  logic [CONTROL_BITS-1:0] control_values;
  logic [CONTROL_BITS-1:0] control_sent;
  logic                    control_toggle;
  logic                    control_returned;

  assign control_values = {control_mask, control_runform, control_enable};

  always_ff @(posedge pclk) begin
    if (!apb_rst_n || core_in_reset) begin
      control_sent <= CONTROL_DEFAULT;
      control_toggle <= 1'b0;
    end else if (control_toggle == control_returned && control_values != control_sent) begin
      control_sent <= control_values;
      control_toggle <= !control_toggle;
    end
  end

  // Synchronizers into pclk
  logic pclk_sync_rst_n;
  logic acknowledge;
  logic control_toggle_seen;

  assign pclk_sync_rst_n = apb_rst_n && core_rst_in_pclk_n;

  sge_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (pclk_sync_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sge_sync u_control_return_sync (
    .clk   (pclk),
    .rst_n (pclk_sync_rst_n),
    .d     (control_toggle_seen),
    .q     (control_returned)
  );

  // Core side, in clk

  // Synchronizers into clk
  logic request_seen;
  logic control_toggle_arrived;

  sge_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  sge_sync u_control_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (control_toggle),
    .q     (control_toggle_arrived)
  );

  // Control crossing, receiving side
  // While presetn is low the requested values are forced to the defaults, which then apply
  // as any other change. The toggle is still followed, so that both sides agree afterwards.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      control_toggle_seen <= 1'b0;
      {requested_mask, requested_runform, requested_enable} <= CONTROL_DEFAULT;
    end else if (!apb_rst_in_clk_n) begin
      control_toggle_seen <= control_toggle_arrived;
      {requested_mask, requested_runform, requested_enable} <= CONTROL_DEFAULT;
    end else if (control_toggle_arrived != control_toggle_seen) begin
      control_toggle_seen <= control_toggle_arrived;
      {requested_mask, requested_runform, requested_enable} <= control_sent;
    end
  end

  // Counter read
  // sts_sel goes to every lane, whose sts_data is valid three cycles after a change. The
  // value then passes a column register and a select register, so it is taken into the
  // hold register READ_CYCLES after sts_sel is set.
  localparam int READ_CYCLES = 8;

  logic [9:0]                       core_read_word;
  logic                             read_busy;
  logic [$clog2(READ_CYCLES)-1:0]   read_count;
  logic [6:0]                       read_lane;
  logic                             read_south;
  logic [COLUMN_BITS-1:0]           read_column;
  logic [31:0]                      column_value [COLUMNS];
  logic [31:0]                      selected_value;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_busy <= 1'b0;
      read_count <= '0;
      acknowledge <= 1'b0;
      sts_sel <= '0;
    end else if (!read_busy && !acknowledge && request_seen) begin
      read_busy <= 1'b1;
      read_count <= '0;
      sts_sel <= read_word[2:0];
    end else if (read_busy) begin
      read_count <= read_count + 1'b1;
      if (read_count == $bits(read_count)'(READ_CYCLES - 1)) begin
        read_busy <= 1'b0;
        acknowledge <= 1'b1;
      end
    end else if (acknowledge && !request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // The read address is held in pclk while the request is up
  always_ff @(posedge clk) begin
    if (!read_busy && !acknowledge && request_seen) begin
      core_read_word <= read_word;
    end
  end

  // Lane L stands in column L/2, the odd lanes in the south row
  assign read_lane = core_read_word[9:3] - LANE_BLOCK;
  assign read_south = read_lane[0];
  assign read_column = COLUMN_BITS'(read_lane >> 1);

  always_ff @(posedge clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (read_south && 2 * column + 1 < N_LANES) begin
        column_value[column] <= sts_data[2 * column + 1];
      end else begin
        column_value[column] <= sts_data[2 * column];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_read_word[9:3] >= LANE_BLOCK) begin
      selected_value <= column_value[read_column];
    end else begin
      case ({core_read_word, 2'b00})
        REG_STATUS: selected_value <= status;
        REG_DROPS: selected_value <= drops;
        REG_SEL_ERRORS: selected_value <= selection_errors;
        default: selected_value <= '0;
      endcase
    end
  end

  // Hold register, kept through a core reset
  always_ff @(posedge clk) begin
    if (read_busy && read_count == $bits(read_count)'(READ_CYCLES - 1)) begin
      read_hold <= selected_value;
    end
  end

endmodule
