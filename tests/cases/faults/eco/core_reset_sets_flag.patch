Deliberate test bug (planted fault) for the top-level bench.
The core's notice resets high, so a core reset alone raises a notice that sets STATUS.dropped.

--- a/rtl/drop_crossing.v
+++ b/rtl/drop_crossing.v
@@ -24,7 +24,7 @@
 
     always @(posedge clk_core) begin
         if (!core_rst_n) begin
-            notice <= 1'b0;
+            notice <= 1'b1;
         end else if (launch) begin
             notice <= 1'b1;
         end else if (seen_sync) begin
