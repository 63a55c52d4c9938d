The lane's batch counter holds at all ones. Apply from the tree's root with patch -p1.

diff -ruN a/rtl/sge_lane_status.sv b/rtl/sge_lane_status.sv
--- a/rtl/sge_lane_status.sv
+++ b/rtl/sge_lane_status.sv
@@ -17,6 +17,7 @@
   localparam int COUNTERS = 6;
 
   logic [COUNTERS-1:0] event_pulse;
+  logic [COUNTERS-1:0] saturated;
   logic [31:0] counter [COUNTERS];
   logic [2:0]  select;
   logic [31:0] selected;
@@ -28,12 +29,18 @@
   assign event_pulse[STS_CLASHES] = clash_event;
   assign event_pulse[STS_BATCHES] = batch_event;
 
-  // counters, wrapping
+  // The batch counter holds at all ones, the others still wrap.
+  always_comb begin
+    saturated = '0;
+    saturated[STS_BATCHES] = &counter[STS_BATCHES];
+  end
+
+  // counters
   always_ff @(posedge clk) begin
     for (int k = 0; k < COUNTERS; k++) begin
       if (!rst_n) begin
         counter[k] <= 32'd0;
-      end else if (event_pulse[k]) begin
+      end else if (event_pulse[k] && !saturated[k]) begin
         counter[k] <= counter[k] + 32'd1;
       end
     end
