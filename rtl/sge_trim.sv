// The trim unit turns intersections into output entries and packs them into
// 512-bit beats. A DELTA intersection gives up to 8 values at once, a RUN
// intersection gives its value repeated 8 at a time (holding the merge) or one
// {value, count} record. Stage 1 decides where the entries land and rotates
// them by a multiple of four words, stage 2 finishes the rotate into the open
// beat, and the lane output register with its skid buffer follows.
module sge_trim (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         cfg_runform,

  // intersections from the merge
  input  logic         isect_valid,
  output logic         isect_ready,
  input  logic         isect_rows,
  input  logic         isect_seg_end,
  input  logic         isect_dense,
  input  logic [31:0]  isect_value,
  input  logic [255:0] isect_values,
  input  logic [2:0]   isect_offset,
  input  logic [31:0]  isect_count,
  input  logic         isect_count_small,

  // lane output
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [63:0]  out_keep,
  output logic         out_last,
  output logic         out_runform,

  output logic         beat_event,
  output logic         idle
);

  logic runform;

  always_ff @(posedge clk) begin
    runform <= cfg_runform;
  end

  // pipeline advances while the skid buffer is empty
  logic skid_valid;
  logic advance;

  assign advance = !skid_valid;

  // entries of this cycle
  logic        expanding;
  logic [31:0] expand_left;
  logic        expand_left_small;
  logic        record_form;
  logic        repeat_form;
  logic        chunk_done;
  logic [3:0]  chunk_words;
  logic        end_pending;

  assign record_form = !isect_dense && runform;
  assign repeat_form = !isect_dense && !runform;
  assign chunk_done = !(isect_rows && repeat_form) || (expanding ? expand_left_small : isect_count_small);
  assign isect_ready = advance && !end_pending && chunk_done;

  always_comb begin
    if (!isect_rows) begin
      chunk_words = 4'd0;
    end else if (isect_dense) begin
      chunk_words = isect_count[3:0];
    end else if (runform) begin
      chunk_words = 4'd2;
    end else if (expanding) begin
      chunk_words = expand_left_small ? expand_left[3:0] : 4'd8;
    end else begin
      chunk_words = isect_count_small ? isect_count[3:0] : 4'd8;
    end
  end

  logic chunk_go;
  logic has_words;
  logic end_now;

  assign chunk_go = isect_valid && advance && !end_pending;
  assign has_words = chunk_go && isect_rows;
  assign end_now = chunk_go && isect_seg_end && chunk_done;

  // long runs in dense form
  logic [31:0] left_next;

  assign left_next = (expanding ? expand_left : isect_count) - 32'd8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expanding <= 1'b0;
    end else if (has_words && !chunk_done) begin
      expanding <= 1'b1;
    end else if (chunk_go && chunk_done) begin
      expanding <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (has_words && !chunk_done) begin
      expand_left <= left_next;
      expand_left_small <= left_next <= 32'd8;
    end
  end

  // beat allocation
  logic [3:0] fill;
  logic       seg_open;
  logic       first_open;
  logic       seg_record;

  logic [4:0] fill_sum;
  logic [3:0] fill_next;
  logic       seg_open_next;
  logic       first_open_next;
  logic       end_pending_next;
  logic       close;
  logic [4:0] close_words;
  logic       close_last;
  logic [4:0] write_end;
  logic [4:0] wrap_end;

  assign fill_sum = {1'b0, fill} + {1'b0, chunk_words};

  always_comb begin
    fill_next = fill;
    seg_open_next = seg_open;
    first_open_next = first_open;
    end_pending_next = 1'b0;
    close = 1'b0;
    close_words = {1'b0, fill};
    close_last = 1'b0;
    write_end = 5'd0;
    wrap_end = 5'd0;

    if (end_pending) begin
      close = 1'b1;
      close_last = 1'b1;
      fill_next = 4'd0;
      seg_open_next = 1'b0;
    end else if (has_words) begin
      write_end = (fill_sum > 5'd16) ? 5'd16 : fill_sum;
      wrap_end = (fill_sum > 5'd16) ? fill_sum - 5'd16 : 5'd0;
      if (!seg_open) begin
        if (end_now) begin
          close = 1'b1;
          close_words = fill_sum;
          close_last = 1'b1;
          fill_next = 4'd0;
        end else begin
          fill_next = fill_sum[3:0];
          seg_open_next = 1'b1;
          first_open_next = 1'b1;
        end
      end else if (first_open || fill_sum >= 5'd16 || end_now) begin
        close = 1'b1;
        close_words = write_end;
        close_last = end_now && fill_sum <= 5'd16;
        fill_next = wrap_end[3:0];
        first_open_next = 1'b0;
        seg_open_next = !close_last;
        end_pending_next = end_now && fill_sum > 5'd16;
      end else begin
        fill_next = fill_sum[3:0];
      end
    end else if (end_now) begin
      // the segment's last entry may already have left, then an empty beat carries the end
      if (seg_open) begin
        close = 1'b1;
        close_last = 1'b1;
      end
      fill_next = 4'd0;
      seg_open_next = 1'b0;
      first_open_next = 1'b0;
    end else if (first_open && advance) begin
      close = 1'b1;
      fill_next = 4'd0;
      first_open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 4'd0;
      seg_open <= 1'b0;
      first_open <= 1'b0;
      end_pending <= 1'b0;
    end else if (advance) begin
      fill <= fill_next;
      seg_open <= seg_open_next;
      first_open <= first_open_next;
      end_pending <= end_pending_next;
    end
  end

  always_ff @(posedge clk) begin
    if (has_words && !seg_open) begin
      seg_record <= record_form;
    end
  end

  // stage 1: entry source and coarse rotate
  logic [7:0][31:0] source;
  logic [2:0]       rotate;
  logic [7:0][31:0] rotated_coarse;
  logic [15:0]      write_mask;
  logic [15:0]      current_mask;

  assign rotate = fill[2:0] - (isect_dense ? isect_offset : 3'd0);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (isect_dense) begin
        source[k] = isect_values[32*k +: 32];
      end else if (record_form) begin
        source[k] = (k % 2 == 0) ? isect_count : isect_value;
      end else begin
        source[k] = isect_value;
      end
    end
    for (int k = 0; k < 8; k++) begin
      rotated_coarse[k] = rotate[2] ? source[k ^ 4] : source[k];
    end
    for (int j = 0; j < 16; j++) begin
      current_mask[j] = (5'(j) >= {1'b0, fill}) && (5'(j) < write_end);
      write_mask[j] = current_mask[j] || (5'(j) < wrap_end);
    end
  end

  // stage 1 register
  logic             stage_close;
  logic [4:0]       stage_close_words;
  logic             stage_close_last;
  logic             stage_record;
  logic [15:0]      stage_current;
  logic [15:0]      stage_write;
  logic [1:0]       stage_rotate;
  logic [7:0][31:0] stage_words;
  logic             stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_close <= 1'b0;
      stage_current <= '0;
      stage_write <= '0;
    end else if (advance) begin
      stage_close <= close;
      stage_current <= current_mask;
      stage_write <= write_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage_close_words <= close_words;
      stage_close_last <= close_last;
      stage_record <= seg_open ? seg_record : record_form;
      stage_rotate <= rotate[1:0];
    end
  end

  sge_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (has_words),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_words <= rotated_coarse;
  end

  // stage 2: finish the rotate into the open beat
  logic [7:0][31:0]  placed;
  logic [15:0][31:0] open_beat;
  logic [15:0][31:0] beat_data;
  logic [63:0]       beat_keep;
  logic              beat_go;
  logic              open_clk;
  logic [2:0]        pick;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pick = 3'(k) - {1'b0, stage_rotate};
      placed[k] = stage_words[pick];
    end
    for (int j = 0; j < 16; j++) begin
      beat_data[j] = stage_current[j] ? placed[j % 8] : open_beat[j];
    end
    for (int b = 0; b < 64; b++) begin
      beat_keep[b] = 5'(b / 4) < stage_close_words;
    end
  end

  assign beat_go = advance && stage_close;

  sge_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (advance && (stage_write != 16'd0)),
    .test_enable (test_enable),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    for (int j = 0; j < 16; j++) begin
      if (stage_write[j]) begin
        open_beat[j] <= placed[j % 8];
      end
    end
  end

  // lane output register and skid buffer
  logic         out_take;
  logic         out_clk;
  logic         skid_clk;
  logic [511:0] skid_data;
  logic [63:0]  skid_keep;
  logic         skid_last;
  logic         skid_runform;

  assign out_take = out_ready || !out_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      beat_event <= 1'b0;
    end else begin
      beat_event <= out_valid && out_ready;
      if (out_take) begin
        out_valid <= skid_valid || beat_go;
        skid_valid <= 1'b0;
      end else if (beat_go) begin
        skid_valid <= 1'b1;
      end
    end
  end

  sge_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_take && (skid_valid || beat_go)),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  sge_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!out_take && beat_go),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
      out_keep <= skid_keep;
      out_last <= skid_last;
      out_runform <= skid_runform;
    end else begin
      out_data <= beat_data;
      out_keep <= beat_keep;
      out_last <= stage_close_last;
      out_runform <= stage_record;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_last <= stage_close_last;
    skid_runform <= stage_record;
  end

  assign idle = !seg_open && !end_pending && !expanding && !stage_close && !out_valid && !skid_valid;

endmodule
