// Counter loader of the saturation run on a netlist, bound into the testbench
// The chains are unloaded and loaded again in one pass, so that every flop gets its own value back and the chosen
// counters get theirs. The map from the chain tracer gives each chain's length and the inversion from scan_in to
// scan_out and to every counter flop.
`timescale 1ns/1ps

module saturate_load_scan;
  import sge_pkg::*;

  localparam int CHAINS = 16;
  localparam int LONGEST = 8192;
  localparam int COUNTERS = 8 * N_LANES + 2;

  int   length [CHAINS];
  bit   out_parity [CHAINS];
  bit   on_pclk [CHAINS];
  int   bit_chain [COUNTERS][32];
  int   bit_position [COUNTERS][32];
  bit   bit_parity [COUNTERS][32];
  bit   mapped [COUNTERS];
  logic unloaded [CHAINS][LONGEST];
  bit   replaced [CHAINS][LONGEST];
  bit   replacement [CHAINS][LONGEST];

  // chain map
  initial begin
    string path;
    string line;
    int handle;
    int fields [5];
    int chains;
    chains = 0;
    foreach (mapped[id])
      mapped[id] = 1'b0;
    if (!$value$plusargs("scan_map=%s", path))
      $fatal(1, "the scan loader needs +scan_map=FILE");
    handle = $fopen(path, "r");
    if (handle == 0)
      $fatal(1, "cannot open %s", path);
    while ($fgets(line, handle)) begin
      if ($sscanf(line, "chain %d %d %d %d", fields[0], fields[1], fields[2], fields[3]) == 4) begin
        if (fields[1] > LONGEST)
          $fatal(1, "chain %0d holds %0d flops, over %0d", fields[0], fields[1], LONGEST);
        length[fields[0]] = fields[1];
        out_parity[fields[0]] = fields[2][0];
        on_pclk[fields[0]] = fields[3][0];
        chains++;
      end else if ($sscanf(line, "bit %d %d %d %d %d", fields[0], fields[1], fields[2], fields[3], fields[4]) == 5)
      begin
        bit_chain[fields[0]][fields[1]] = fields[2];
        bit_position[fields[0]][fields[1]] = fields[3];
        bit_parity[fields[0]][fields[1]] = fields[4][0];
        mapped[fields[0]] = 1'b1;
      end
    end
    $fclose(handle);
    if (chains != CHAINS)
      $fatal(1, "%s gives %0d chains, expected %0d", path, chains, CHAINS);
    sge_tb.saturate_parts = 1;
  end

  always @(sge_tb.saturate_request)
    load();

  task automatic load();
    logic [31:0] previous [COUNTERS];
    logic [31:0] value;
    int shifts;
    int position;

    // what goes in
    foreach (replaced[c, q])
      replaced[c][q] = 1'b0;
    for (int id = 0; id < COUNTERS; id++) begin
      if (!mapped[id])
        continue;
      previous[id] = sge_tb.u_counter_watch.counter_value(id);
      if (!sge_tb.saturate_enable[id])
        continue;
      for (int b = 0; b < 32; b++) begin
        replaced[bit_chain[id][b]][bit_position[id][b]] = 1'b1;
        replacement[bit_chain[id][b]][bit_position[id][b]] = sge_tb.saturate_value[id][b] ^ bit_parity[id][b];
      end
    end
    for (int id = 0; id < COUNTERS; id++)
      if (sge_tb.saturate_enable[id] && !mapped[id])
        sge_tb.fail($sformatf("counter %0d is not on the chain map", id));
    shifts = 0;
    foreach (length[c])
      if (!on_pclk[c] && length[c] > shifts)
        shifts = length[c];

    // The pclk chain is left alone, with pclk stopped in its low phase.
    @(negedge sge_tb.pclk);
    sge_tb.pclk_stopped = 1'b1;
    @(negedge sge_tb.clk);
    sge_tb.scan_en = 1'b1;

    // Bit t leaving a chain of length L is the one at position L - 1 - t, and the bit for position q goes in at
    // shift count - 1 - q, which is never earlier.
    for (int t = 0; t < shifts; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (on_pclk[c])
          continue;
        if (t < length[c])
          unloaded[c][length[c] - 1 - t] = sge_tb.scan_out[c] ^ out_parity[c];
        position = shifts - 1 - t;
        if (position < length[c])
          sge_tb.scan_in[c] = replaced[c][position] ? replacement[c][position] : unloaded[c][position];
        else
          sge_tb.scan_in[c] = 1'b0;
      end
      @(negedge sge_tb.clk);
    end
    sge_tb.scan_en = 1'b0;
    sge_tb.scan_in = '0;
    sge_tb.pclk_stopped = 1'b0;

    // The chains must have carried the counters' old values out, and the counters must hold the new ones.
    for (int id = 0; id < COUNTERS; id++) begin
      if (!mapped[id])
        continue;
      for (int b = 0; b < 32; b++)
        value[b] = unloaded[bit_chain[id][b]][bit_position[id][b]] ^ bit_parity[id][b];
      if (value !== previous[id])
        sge_tb.fail($sformatf("%s: %h left the scan chains, but the counter held %h", sge_tb.counter_name(id), value,
                              previous[id]));
      value = sge_tb.u_counter_watch.counter_value(id);
      if (value !== (sge_tb.saturate_enable[id] ? sge_tb.saturate_value[id] : previous[id]))
        sge_tb.fail($sformatf("%s holds %h after the scan load, expected %h", sge_tb.counter_name(id), value,
                              sge_tb.saturate_enable[id] ? sge_tb.saturate_value[id] : previous[id]));
    end
    $display("scan load: %0d shifts, %0d counters loaded", shifts, count_loaded());
    sge_tb.saturate_loads++;
  endtask

  function automatic int count_loaded();
    int loaded;
    loaded = 0;
    foreach (sge_tb.saturate_enable[id])
      loaded += sge_tb.saturate_enable[id];
    return loaded;
  endfunction

endmodule

bind sge_tb saturate_load_scan u_saturate_load ();
