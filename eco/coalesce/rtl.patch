diff -ruN a/rtl/sge_lane.sv b/rtl/sge_lane.sv
--- a/rtl/sge_lane.sv
+++ b/rtl/sge_lane.sv
@@ -272,6 +272,7 @@
 
   // trim and lane output register
   logic beat_event;
+  logic merge_event;
   logic trim_idle;
 
   sge_trim u_trim (
@@ -296,6 +297,7 @@
     .out_last          (out_last),
     .out_runform       (out_runform),
     .beat_event        (beat_event),
+    .merge_event       (merge_event),
     .idle              (trim_idle)
   );
 
@@ -309,6 +311,7 @@
     .err_event   (err_event),
     .clash_event (clash_event),
     .batch_event (batch_event),
+    .merge_event (merge_event),
     .sts_sel     (sts_sel),
     .sts_data    (sts_data)
   );
diff -ruN a/rtl/sge_lane_status.sv b/rtl/sge_lane_status.sv
--- a/rtl/sge_lane_status.sv
+++ b/rtl/sge_lane_status.sv
@@ -8,13 +8,14 @@
   input  logic        err_event,
   input  logic        clash_event,
   input  logic        batch_event,
+  input  logic        merge_event,
   input  logic [2:0]  sts_sel,
   output logic [31:0] sts_data
 );
 
   import sge_pkg::*;
 
-  localparam int COUNTERS = 6;
+  localparam int COUNTERS = 7;
 
   logic [COUNTERS-1:0] event_pulse;
   logic [31:0] counter [COUNTERS];
@@ -27,6 +28,7 @@
   assign event_pulse[STS_ERRORS] = err_event;
   assign event_pulse[STS_CLASHES] = clash_event;
   assign event_pulse[STS_BATCHES] = batch_event;
+  assign event_pulse[STS_MERGES] = merge_event;
 
   // counters, wrapping
   always_ff @(posedge clk) begin
diff -ruN a/rtl/sge_pkg.sv b/rtl/sge_pkg.sv
--- a/rtl/sge_pkg.sv
+++ b/rtl/sge_pkg.sv
@@ -27,6 +27,7 @@
   localparam logic [2:0] STS_ERRORS = 3'd3;
   localparam logic [2:0] STS_CLASHES = 3'd4;
   localparam logic [2:0] STS_BATCHES = 3'd5;
+  localparam logic [2:0] STS_MERGES = 3'd6;
 
   // register map
   localparam logic [11:0] REG_CTRL = 12'h000;
@@ -37,6 +38,6 @@
   localparam logic [11:0] REG_SEL_ERRORS = 12'h014;
   localparam logic [11:0] REG_LANE_BASE = 12'h100;
 
-  localparam logic [31:0] REVISION = 32'h0000_0100;
+  localparam logic [31:0] REVISION = 32'h0000_0200;
 
 endpackage
diff -ruN a/rtl/sge_regs.sv b/rtl/sge_regs.sv
--- a/rtl/sge_regs.sv
+++ b/rtl/sge_regs.sv
@@ -36,7 +36,7 @@
 
   localparam int CONTROL_BITS = N_LANES + 2;
   localparam logic [CONTROL_BITS-1:0] CONTROL_DEFAULT = {{N_LANES{1'b1}}, 2'b00};
-  localparam int LANE_COUNTERS = 6;
+  localparam int LANE_COUNTERS = 7;
   localparam int COLUMNS = (N_LANES + 1) / 2;
   localparam int COLUMN_BITS = $clog2(COLUMNS);
   localparam logic [6:0] LANE_BLOCK = 7'(REG_LANE_BASE >> 5);
diff -ruN a/rtl/sge_trim.sv b/rtl/sge_trim.sv
--- a/rtl/sge_trim.sv
+++ b/rtl/sge_trim.sv
@@ -3,7 +3,10 @@
 // intersection gives its value repeated 8 at a time (holding the merge) or one
 // {value, count} record. Stage 1 decides where the entries land and rotates
 // them by a multiple of four words, stage 2 finishes the rotate into the open
-// beat, and the lane output register with its skid buffer follows.
+// beat, and the lane output register with its skid buffer follows. In run form
+// a record whose value equals the segment's previous record is added to that
+// record's count while it still stands in the open beat, so the first record
+// leaves alone and a full beat waits for a record of another value.
 module sge_trim (
   input  logic         clk,
   input  logic         rst_n,
@@ -31,6 +34,7 @@
   output logic         out_runform,
 
   output logic         beat_event,
+  output logic         merge_event,
   output logic         idle
 );
 
@@ -106,13 +110,13 @@
   end
 
   // beat allocation
-  logic [3:0] fill;
+  logic [4:0] fill;
   logic       seg_open;
   logic       first_open;
   logic       seg_record;
 
   logic [4:0] fill_sum;
-  logic [3:0] fill_next;
+  logic [4:0] fill_next;
   logic       seg_open_next;
   logic       first_open_next;
   logic       end_pending_next;
@@ -121,8 +125,40 @@
   logic       close_last;
   logic [4:0] write_end;
   logic [4:0] wrap_end;
+  logic       beat_full;
 
-  assign fill_sum = {1'b0, fill} + {1'b0, chunk_words};
+  // coalescing
+  // Only the open beat can hold the segment's last record, and fill is zero after
+  // the first record, so a nonzero fill in an open segment marks a record that may grow.
+  logic [31:0] tail_value;
+  logic [31:0] tail_count;
+  logic        merging;
+  logic [31:0] record_count;
+  logic [4:0]  write_start;
+
+  assign merging = record_form && isect_rows && seg_open && fill != 5'd0 && isect_value == tail_value;
+  assign record_count = merging ? tail_count + isect_count : isect_count;
+  assign write_start = merging ? fill - 5'd2 : fill;
+
+  always_ff @(posedge clk) begin
+    if (has_words && record_form) begin
+      tail_value <= isect_value;
+      tail_count <= record_count;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      merge_event <= 1'b0;
+    end else begin
+      merge_event <= has_words && merging;
+    end
+  end
+
+  assign fill_sum = write_start + {1'b0, chunk_words};
+
+  // A full beat of records stays open, because its last record may still grow.
+  assign beat_full = record_form ? fill_sum > 5'd16 : fill_sum >= 5'd16;
 
   always_comb begin
     fill_next = fill;
@@ -130,7 +166,7 @@
     first_open_next = first_open;
     end_pending_next = 1'b0;
     close = 1'b0;
-    close_words = {1'b0, fill};
+    close_words = fill;
     close_last = 1'b0;
     write_end = 5'd0;
     wrap_end = 5'd0;
@@ -138,7 +174,7 @@
     if (end_pending) begin
       close = 1'b1;
       close_last = 1'b1;
-      fill_next = 4'd0;
+      fill_next = 5'd0;
       seg_open_next = 1'b0;
     end else if (has_words) begin
       write_end = (fill_sum > 5'd16) ? 5'd16 : fill_sum;
@@ -148,22 +184,28 @@
           close = 1'b1;
           close_words = fill_sum;
           close_last = 1'b1;
-          fill_next = 4'd0;
+          fill_next = 5'd0;
+        end else if (record_form) begin
+          // first record leaves alone
+          close = 1'b1;
+          close_words = fill_sum;
+          fill_next = 5'd0;
+          seg_open_next = 1'b1;
         end else begin
-          fill_next = fill_sum[3:0];
+          fill_next = fill_sum;
           seg_open_next = 1'b1;
           first_open_next = 1'b1;
         end
-      end else if (first_open || fill_sum >= 5'd16 || end_now) begin
+      end else if (first_open || beat_full || end_now) begin
         close = 1'b1;
         close_words = write_end;
         close_last = end_now && fill_sum <= 5'd16;
-        fill_next = wrap_end[3:0];
+        fill_next = wrap_end;
         first_open_next = 1'b0;
         seg_open_next = !close_last;
         end_pending_next = end_now && fill_sum > 5'd16;
       end else begin
-        fill_next = fill_sum[3:0];
+        fill_next = fill_sum;
       end
     end else if (end_now) begin
       // the segment's last entry may already have left, then an empty beat carries the end
@@ -171,19 +213,19 @@
         close = 1'b1;
         close_last = 1'b1;
       end
-      fill_next = 4'd0;
+      fill_next = 5'd0;
       seg_open_next = 1'b0;
       first_open_next = 1'b0;
     end else if (first_open && advance) begin
       close = 1'b1;
-      fill_next = 4'd0;
+      fill_next = 5'd0;
       first_open_next = 1'b0;
     end
   end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      fill <= 4'd0;
+      fill <= 5'd0;
       seg_open <= 1'b0;
       first_open <= 1'b0;
       end_pending <= 1'b0;
@@ -202,6 +244,8 @@
   end
 
   // stage 1: entry source and coarse rotate
+  // Records repeat every two words, so neither rotate moves them, and a merge
+  // rewrites its record in place at fill - 2 with the rotate taken from fill.
   logic [7:0][31:0] source;
   logic [2:0]       rotate;
   logic [7:0][31:0] rotated_coarse;
@@ -215,7 +259,7 @@
       if (isect_dense) begin
         source[k] = isect_values[32*k +: 32];
       end else if (record_form) begin
-        source[k] = (k % 2 == 0) ? isect_count : isect_value;
+        source[k] = (k % 2 == 0) ? record_count : isect_value;
       end else begin
         source[k] = isect_value;
       end
@@ -224,7 +268,7 @@
       rotated_coarse[k] = rotate[2] ? source[k ^ 4] : source[k];
     end
     for (int j = 0; j < 16; j++) begin
-      current_mask[j] = (5'(j) >= {1'b0, fill}) && (5'(j) < write_end);
+      current_mask[j] = (5'(j) >= write_start) && (5'(j) < write_end);
       write_mask[j] = current_mask[j] || (5'(j) < wrap_end);
     end
   end
