diff -ruN a/rtl/ddc_reg_port.sv b/rtl/ddc_reg_port.sv
--- a/rtl/ddc_reg_port.sv
+++ b/rtl/ddc_reg_port.sv
@@ -58,20 +58,33 @@
     .q    (open_synced)
   );
 
-  // a request is served only after reg_req has been sampled low since the last reset began, edges in reset
-  // included, so these two flops have no reset and restart the record at the first edge of a reset
-  logic in_reset;
-  logic reset_last;
-  logic low_seen;
-
-  assign in_reset = ~reg_reset_n | ~sample_alive;
+  // A request is served only after reg_req has been sampled low since the port last held one for two edges with
+  // the sample half alive, a low sample at that edge included. A request that the sample reset drops within those
+  // edges was captured after the reset pin fell, and never reached the sample half, so it is taken again when the
+  // port opens. The register reset clears the record, which must not sample that reset as data; at the first edge
+  // after it the record takes the last three samples, all of them taken in the reset.
+  logic       opened;
+  logic       held_last;
+  logic [2:0] low_history;
+  logic       low_seen;
 
   always_ff @(posedge clk_reg) begin
-    reset_last <= in_reset;
-    if (in_reset & ~reset_last) begin
-      low_seen <= ~reg_req;
+    low_history <= {low_history[1:0], ~reg_req};
+  end
+
+  always_ff @(posedge clk_reg or negedge reg_reset_n) begin
+    if (!reg_reset_n) begin
+      opened <= 1'b0;
+      held_last <= 1'b0;
+      low_seen <= 1'b0;
     end else begin
-      low_seen <= low_seen | ~reg_req;
+      opened <= 1'b1;
+      held_last <= req_held;
+      if (!opened) begin
+        low_seen <= ~reg_req | (|low_history);
+      end else begin
+        low_seen <= (low_seen & ~(req_held & held_last & sample_alive)) | ~reg_req;
+      end
     end
   end
 
