#!/usr/bin/env python3
"""Writes the saturating-counter testbench patches from the frozen testbench and the coalesce tree."""

import argparse
import difflib
import pathlib
import sys

# Counter wrap run: the expected values hold at all ones
HELD = """\
  // A counter that starts at start and sees events reads this, holding at all ones.
  function automatic logic [31:0] held(logic [31:0] start, longint events);
    if (longint'(start) + events > longint'(32'hFFFF_FFFF))
      return 32'hFFFF_FFFF;
    return start + 32'(events);
  endfunction

"""

COMMON_EDITS = [
    ("  logic pclk = 1'b0;\n",
     "  logic pclk = 1'b0;\n"
     "  // pclk stays low while set, so that a netlist's counters can be loaded through the clk scan chains alone\n"
     "  bit pclk_stopped = 1'b0;\n"),
    ("      #(5ns) pclk = 1'b1;\n",
     "      #(5ns) pclk = !pclk_stopped;\n"),
    ("  bit          out_closed = 1'b0;\n",
     "  bit          out_closed = 1'b0;\n"
     "  // Set while a netlist's counters are shifted in. The registered readies and the gather's valid flags are not\n"
     "  // on the chains, so they follow the shifting data until one cycle after the load, with out_tready held low.\n"
     "  bit          port_checks_paused = 1'b0;\n"),
    ("    if (rst_n_sampled && rst_n) begin\n",
     "    if (rst_n_sampled && rst_n && !port_checks_paused) begin\n"),
    ("    hold_pending = rst_n_sampled && rst_n && out_tvalid === 1'b1 && out_tready !== 1'b1;\n",
     "    hold_pending = rst_n_sampled && rst_n && !port_checks_paused && out_tvalid === 1'b1 && out_tready !== 1'b1;\n"),
    ("  task automatic read_preset_counters(",
     HELD + "  task automatic read_preset_counters("),
    ("    if (value != preset_drops_value + drops_offset)\n"
     "      fail($sformatf(\"DROPS %h %s, expected %h\", value, when, preset_drops_value + drops_offset));\n",
     "    if (value != held(preset_drops_value, drops_offset))\n"
     "      fail($sformatf(\"DROPS %h %s, expected %h\", value, when, held(preset_drops_value, drops_offset)));\n"),
    ("        if (value != preset_lane_value + lane_offset[lane][k])\n"
     "          fail($sformatf(\"lane %0d counter %0d %h %s, expected %h\", lane, k, value, when,\n"
     "                         preset_lane_value + lane_offset[lane][k]));\n",
     "        if (value != held(preset_lane_value, lane_offset[lane][k]))\n"
     "          fail($sformatf(\"lane %0d counter %0d %h %s, expected %h\", lane, k, value, when,\n"
     "                         held(preset_lane_value, lane_offset[lane][k])));\n"),
    ("  // carry into the top bits, then the wrap\n",
     "  // carry into the top bits, then counters held at all ones\n"),
    ("    play_phase(\"batches\", 0);\n  endtask\n\n",
     "    play_phase(\"batches\", 0);\n  endtask\n\n{saturate_run}"),
]

BASE_EDITS = [
    ("  // phase checks and resets\n",
     "  // metal revision 1\n"
     "  localparam logic [31:0] REVISION_METAL_1 = 32'h0000_0101;\n\n"
     "  // phase checks and resets\n"),
    ("    if (data != REVISION)\n      fail($sformatf(\"REVISION %h, expected %h\", data, REVISION));\n",
     "    if (data != REVISION_METAL_1)\n      fail($sformatf(\"REVISION %h, expected %h\", data, REVISION_METAL_1));\n"),
    ("    if (data != REVISION)\n      fail($sformatf(\"REVISION %h after a refused write\", data));\n",
     "    if (data != REVISION_METAL_1)\n      fail($sformatf(\"REVISION %h after a refused write\", data));\n"),
    ("    if (data != REVISION)\n      fail($sformatf(\"REVISION %h in test mode\", data));\n",
     "    if (data != REVISION_METAL_1)\n      fail($sformatf(\"REVISION %h in test mode\", data));\n"),
    ("        \"clock_gates\": run_clock_gates();\n",
     "        \"clock_gates\": run_clock_gates();\n        \"saturate\": run_saturate();\n"),
]

COALESCE_EDITS = [
    ("  localparam logic [31:0] REVISION_COALESCE = 32'h0000_0200;\n",
     "  localparam logic [31:0] REVISION_COALESCE = 32'h0000_0201;\n"),
    ("      if (value != cfg(CFG_MERGES + lane) + merges_offset[lane])\n"
     "        fail($sformatf(\"lane %0d MERGES %0d, expected %0d\", lane, value, "
     "cfg(CFG_MERGES + lane) + merges_offset[lane]));\n",
     "      if (value != held(merges_offset[lane], cfg(CFG_MERGES + lane)))\n"
     "        fail($sformatf(\"lane %0d MERGES %0d, expected %0d\", lane, value, "
     "held(merges_offset[lane], cfg(CFG_MERGES + lane))));\n"),
    ("  // The sign-off testbench never reaches inside the design, so it does not list this run. The first play carries\n"
     "  // into bit 31 and the second wraps, so that the upper bits are read while set and after the wrap.\n",
     "  // The sign-off testbench never reaches inside the design, so it does not list this run. The first play carries\n"
     "  // into bit 31 and the second runs into all ones, where the counter must hold.\n"),
    ("      else if (preset[play] == MERGES_NEAR_WRAP && value >= MERGES_NEAR_WRAP)\n"
     "        fail($sformatf(\"MERGES of lane 0 reads %h and has not wrapped\", value));\n",
     "      else if (preset[play] == MERGES_NEAR_WRAP && value != 32'hFFFF_FFFF)\n"
     "        fail($sformatf(\"MERGES of lane 0 reads %h and does not hold at all ones\", value));\n"),
    ("        \"clock_gates\": run_clock_gates();\n",
     "        \"clock_gates\": run_clock_gates();\n        \"saturate\": run_saturate();\n"),
]

SATURATE_RUN = """\
  // ------------------------------------------------------------------
  // saturation run

  // Counters by number: counter k of lane L is 8 L + k, and DROPS and SEL_ERRORS follow the lanes.
  localparam int LANE_COUNTERS = {lane_counters};
  localparam int SATURATE_DROPS = 8 * N_LANES;
  localparam int SATURATE_SEL_ERRORS = 8 * N_LANES + 1;
  localparam int SATURATE_COUNTERS = 8 * N_LANES + 2;
  localparam logic [31:0] ALL_ONES = 32'hFFFF_FFFF;

  // The run needs a loader bound into the bench, which only the saturation simulations compile in. On
  // saturate_request it writes every counter whose saturate_enable is set, by hierarchy on the RTL or through the
  // scan chains on a netlist, and counts its parts in saturate_loads. It also notes in saturate_step_time when each
  // counter first reads all ones after the load.
  event        saturate_request;
  logic [31:0] saturate_value [SATURATE_COUNTERS];
  bit          saturate_enable [SATURATE_COUNTERS];
  int          saturate_parts = 0;
  int          saturate_loads = 0;
  realtime     saturate_step_time [SATURATE_COUNTERS];

  function automatic string counter_name(int id);
    string names [8];
    names = '{{"SEGMENTS", "INTERSECTIONS", "OUT_BEATS", "ERRORS", "CLASHES", "BATCHES", "MERGES", "counter 7"}};
    if (id == SATURATE_DROPS)
      return "DROPS";
    if (id == SATURATE_SEL_ERRORS)
      return "SEL_ERRORS";
    return $sformatf("lane %0d %s", id / 8, names[id % 8]);
  endfunction

  function automatic logic [11:0] saturate_address(int id);
    if (id == SATURATE_DROPS)
      return REG_DROPS;
    if (id == SATURATE_SEL_ERRORS)
      return REG_SEL_ERRORS;
    return counter_address(id / 8, id % 8);
  endfunction

  function automatic bit counter_exists(int id);
    return id >= SATURATE_DROPS || id % 8 < LANE_COUNTERS;
  endfunction

  // Events of the loaded phase for each counter, -1 where the case gives no count (CLASHES)
  function automatic longint phase_events(int id);
    int lane;
    lane = id / 8;
    if (id == SATURATE_DROPS)
      return cfg(CFG_DROPS);
    if (id == SATURATE_SEL_ERRORS)
      return cfg(CFG_SEL_ERRORS);
    case (id % 8)
      int'(STS_SEGMENTS): return cfg(CFG_LANES + 4 * lane);
      int'(STS_INTERSECTIONS): return cfg(CFG_LANES + 4 * lane + 1);
      int'(STS_OUT_BEATS): return out_beats_since_reset[lane];
      int'(STS_ERRORS): return cfg(CFG_LANES + 4 * lane + 2);
      int'(STS_BATCHES): return cfg(CFG_LANES + 4 * lane + 3);
{merges_events}      default: return -1;
    endcase
  endfunction

  function automatic void clear_presets();
    foreach (saturate_enable[id]) begin
      saturate_enable[id] = 1'b0;
      saturate_value[id] = 32'd0;
    end
  endfunction

  function automatic void preset(int id, logic [31:0] value);
    saturate_enable[id] = 1'b1;
    saturate_value[id] = value;
  endfunction

  // A counter preset in the top half-word of all ones must run into all ones, others carry into bit 31.
  function automatic bit near_all_ones(int id);
    return saturate_enable[id] && saturate_value[id][31:16] == 16'hFFFF;
  endfunction

  task automatic saturate_core_reset();
    stop_streams();
    #(0.31ns);
    rst_n = 1'b0;
    core_reset_and_clear();
    repeat (20) @(posedge clk);
    #(0.29ns);
    rst_n = 1'b1;
    repeat (4) @(posedge pclk);
  endtask

  // The loader works on an idle engine with the output held back, between APB accesses.
  task automatic load_presets();
    longint start;
    if (saturate_parts == 0) begin
      fail("run saturate needs a counter loader bound into the bench");
      finish_bench();
    end
    ready_mode = READY_LOW;
    repeat (4) @(posedge clk);
    port_checks_paused = 1'b1;
    saturate_loads = 0;
    @(negedge clk);
    ->saturate_request;
    start = cycle;
    while (saturate_loads < saturate_parts && cycle - start < STALL_LIMIT)
      @(posedge clk);
    if (saturate_loads != saturate_parts)
      fail($sformatf("the counter loader finished %0d of %0d parts", saturate_loads, saturate_parts));

    // Shifted data can pass all ones on the way in, so the watch starts after the load.
    foreach (saturate_step_time[id])
      saturate_step_time[id] = 0;
    repeat (4) @(posedge clk);
    port_checks_paused = 1'b0;
    ready_mode = READY_HIGH;
  endtask

  // A read of the counter whose handshake is open when the counter steps to all ones. The counter is its lane's
  // SEGMENTS, preset one below all ones, and the step comes with segment 0, which is held back until the read's
  // access phase has run for STEP_RELEASE_CYCLES clk cycles.
  localparam int STEP_RELEASE_CYCLES = 8;

  task automatic read_across_step(input int id);
    logic [31:0] data;
    logic error;
    realtime access_start;
    realtime access_end;
    seg_hold_segment = 0;
    start_streams();
    repeat (50) @(posedge clk);
    fork
      begin
        apb_read(saturate_address(id), data, error);
        access_end = $realtime;
      end
      begin
        @(posedge apb_penable);
        access_start = $realtime;
        repeat (STEP_RELEASE_CYCLES) @(posedge clk);
        seg_hold_segment = 1;
      end
    join
    $display("%s read across its step to all ones: %h, access phase from %t to %t, step at %t", counter_name(id),
             data, access_start, access_end, saturate_step_time[id]);
    if (error || (data !== saturate_value[id] && data !== ALL_ONES))
      fail($sformatf("%s read across its step gave %h with apb_pslverr %b, expected %h or %h", counter_name(id), data,
                     error, saturate_value[id], ALL_ONES));
    if (saturate_step_time[id] <= access_start || saturate_step_time[id] >= access_end)
      fail($sformatf("%s did not step to all ones inside the read's access phase", counter_name(id)));
    seg_hold_segment = -1;
  endtask

  // Every counter after the phase: a preset one at all ones, or its preset plus its events where these stop short,
  // and every other one at its own count.
  task automatic check_held_counters(input string when);
    logic [31:0] value;
    logic [31:0] start;
    longint events;
    for (int id = 0; id < SATURATE_COUNTERS; id++) begin
      if (!counter_exists(id))
        continue;
      events = phase_events(id);
      if (events < 0 && !saturate_enable[id])
        continue;
      start = saturate_enable[id] ? saturate_value[id] : 32'd0;
      read_register(saturate_address(id), value);
      if (events < 0) begin
        if (value !== ALL_ONES)
          fail($sformatf("%s reads %h %s, preset to %h, expected %h", counter_name(id), value, when, start, ALL_ONES));
      end else if (value !== held(start, events)) begin
        fail($sformatf("%s reads %h %s after %0d events from %h, expected %h", counter_name(id), value, when, events,
                       start, held(start, events)));
      end
      if (saturate_enable[id])
        $display("%s from %h reads %h %s, %0d events", counter_name(id), start, value, when, events);
    end
  endtask

  // One play of a phase: counters preset near all ones, the phase driven past all ones and every counter read,
  // the preset ones read again, then a core reset that must clear them and the phase again from zero, which the
  // phase's own counter checks judge.
  task automatic saturate_play(input string run, input int step_counter);
    logic [31:0] value;
    longint events;
    saturate_core_reset();
    stop_streams();
    load_phase(run, 0);
    reset_checker();
    configure(cfg(CFG_MASK), cfg(CFG_RUNFORM));
    load_presets();
    for (int id = 0; id < SATURATE_COUNTERS; id++) begin
      if (!saturate_enable[id])
        continue;
      read_register(saturate_address(id), value);
      if (value !== saturate_value[id])
        fail($sformatf("%s reads %h after the load, expected %h", counter_name(id), value, saturate_value[id]));
    end
    send_ahead();
    if (step_counter >= 0)
      read_across_step(step_counter);
    else
      start_streams();
    wait_phase_done();
    $display("%s: %0d entries checked in %0d output beats", case_dir, entries_checked, out_log_count);
    check_idle();

    // every counter preset near all ones must have been driven past them
    for (int id = 0; id < SATURATE_COUNTERS; id++) begin
      events = phase_events(id);
      if (near_all_ones(id) && events >= 0 && longint'(saturate_value[id]) + events <= longint'(ALL_ONES))
        fail($sformatf("%s sees %0d events from %h, which do not pass all ones", counter_name(id), events,
                       saturate_value[id]));
    end
    check_held_counters("after the phase");
    repeat (500) @(posedge clk);
    for (int id = 0; id < SATURATE_COUNTERS; id++) begin
      if (!near_all_ones(id))
        continue;
      read_register(saturate_address(id), value);
      if (value !== ALL_ONES)
        fail($sformatf("%s reads %h on a second read, expected %h", counter_name(id), value, ALL_ONES));
    end

    // a core reset clears them, and they count again
    saturate_core_reset();
    for (int id = 0; id < SATURATE_COUNTERS; id++) begin
      if (!saturate_enable[id])
        continue;
      read_register(saturate_address(id), value);
      if (value !== 32'd0)
        fail($sformatf("%s reads %h after a core reset, expected 0", counter_name(id), value));
    end
    play_phase(run, 0);
    for (int id = 0; id < SATURATE_COUNTERS; id++) begin
      if (!saturate_enable[id] || phase_events(id) >= 0)
        continue;
      read_register(saturate_address(id), value);
      $display("%s counts %0d after the core reset", counter_name(id), value);
      if (value == 32'd0 || value >= saturate_value[id])
        fail($sformatf("%s reads %h after the phase from zero", counter_name(id), value));
    end
  endtask

  // Each lane counter is preset in one lane of the batches phase, which gives every lane and SEL_ERRORS their
  // events, and the lane of segment 0 takes SEGMENTS for the read across the step. CLASHES has no expected count,
  // so it is preset only where it must hold. ERRORS sees one event a lane
  // there, so its step to all ones is played in the errors phase, together with DROPS, while SEGMENTS of the same
  // lanes carries into bit 31 and must go on counting.
  task automatic run_saturate();
    int first;
    max_cycles = max_cycles > 2000000 ? max_cycles : 2000000;
    load_phase("batches", 0);
    first = segment_column[0];
    clear_presets();
    preset(8 * first + int'(STS_SEGMENTS), 32'hFFFF_FFFE);
    preset(8 * ((first + 1) % N_LANES) + int'(STS_INTERSECTIONS), 32'hFFFF_FFF0);
    preset(8 * ((first + 2) % N_LANES) + int'(STS_OUT_BEATS), 32'hFFFF_FFF0);
    preset(8 * ((first + 3) % N_LANES) + int'(STS_ERRORS), ALL_ONES);
    preset(8 * ((first + 4) % N_LANES) + int'(STS_CLASHES), 32'hFFFF_FFFE);
    preset(8 * ((first + 5) % N_LANES) + int'(STS_BATCHES), 32'hFFFF_FFFC);
    preset(SATURATE_SEL_ERRORS, 32'hFFFF_FFFD);
    saturate_play("batches", 8 * first + int'(STS_SEGMENTS));

    clear_presets();
    for (int lane = 0; lane < 4; lane++)
      preset(8 * lane + int'(STS_ERRORS), 32'hFFFF_FFFE);
    for (int lane = 0; lane < 5; lane++)
      preset(8 * lane + int'(STS_SEGMENTS), 32'h7FFF_FFFE);
    preset(SATURATE_DROPS, 32'hFFFF_FFFE);
    saturate_play("errors", -1);

    // the batches phase again with one counter of each lane and SEL_ERRORS carrying into bit 31
    clear_presets();
    preset(8 * first + int'(STS_SEGMENTS), 32'h7FFF_FFFE);
    preset(8 * ((first + 1) % N_LANES) + int'(STS_INTERSECTIONS), 32'h7FFF_FFF0);
    preset(8 * ((first + 2) % N_LANES) + int'(STS_OUT_BEATS), 32'h7FFF_FFF0);
    preset(8 * ((first + 3) % N_LANES) + int'(STS_ERRORS), 32'h7FFF_FFFF);
    preset(8 * ((first + 5) % N_LANES) + int'(STS_BATCHES), 32'h7FFF_FFFC);
    preset(SATURATE_SEL_ERRORS, 32'h7FFF_FFFD);
    saturate_play("batches", -1);
{extra_plays}  endtask

"""

MERGES_EVENTS = "      COUNTER_MERGES: return cfg(CFG_MERGES + lane);\n"

MERGES_PLAY = """
    // MERGES, with 15 to 17 merges a lane, held at all ones in half the lanes and carried into bit 31 in the others
    clear_presets();
    for (int lane = 0; lane < N_LANES; lane++)
      preset(8 * lane + COUNTER_MERGES, lane < N_LANES / 2 ? 32'hFFFF_FFF8 : 32'h7FFF_FFF8);
    saturate_play("coalesce_wrap", -1);
"""

HEADER = ("Generated by eco/saturate/make_tb_patches.py from {source}, do not edit.\n"
          "Apply from the tree's root with patch -p1.\n\n")


def patch_text(tb_file, source, edits, saturate_run):
    before = tb_file.read_text()
    text = before
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"make_tb_patches: {tb_file} has {text.count(old)} copies of the text to replace, not one")
        text = text.replace(old, new.replace("{saturate_run}", saturate_run))
    lines = [HEADER.format(source=source), "diff -ruN a/tb/sge_tb.sv b/tb/sge_tb.sv\n"]
    lines.extend(difflib.unified_diff(before.splitlines(keepends=True), text.splitlines(keepends=True),
                                      "a/tb/sge_tb.sv", "b/tb/sge_tb.sv"))
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tb", required=True, type=pathlib.Path, help="frozen tb/sge_tb.sv")
    parser.add_argument("--coalesce-tb", required=True, type=pathlib.Path,
                        help="tb/sge_tb.sv of the patched coalesce tree")
    parser.add_argument("--output", required=True, type=pathlib.Path, help="folder for the two patches")
    parser.add_argument("--check", action="store_true", help="fail if the committed patches differ")
    args = parser.parse_args()

    base_run = SATURATE_RUN.format(lane_counters=6, merges_events="", extra_plays="")
    coalesce_run = SATURATE_RUN.format(lane_counters=7, merges_events=MERGES_EVENTS, extra_plays=MERGES_PLAY)
    patches = {
        "tb.patch": patch_text(args.tb, "tb/sge_tb.sv", COMMON_EDITS + BASE_EDITS, base_run),
        "coalesce_tb.patch": patch_text(args.coalesce_tb, "the coalesce revision's patched tb/sge_tb.sv",
                                        COMMON_EDITS + COALESCE_EDITS, coalesce_run),
    }
    for name, text in patches.items():
        path = args.output / name
        if args.check:
            if not path.exists() or path.read_text() != text:
                sys.exit(f"make_tb_patches: {path} is not what the edits give")
        else:
            path.write_text(text)
    print("make_tb_patches: " + ", ".join(patches) + (" match" if args.check else " written"))


if __name__ == "__main__":
    main()
