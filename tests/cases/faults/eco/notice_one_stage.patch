Deliberate test bug (planted fault) for the clock-domain crossing check.
The drop notice enters the fabric through one flop in place of its two-stage synchronizer.

--- a/rtl/drop_crossing.v
+++ b/rtl/drop_crossing.v
@@ -44,15 +44,16 @@
     end
 
     // FABRIC ACKNOWLEDGE
-    wire notice_sync;
+    reg  notice_sync;
     reg  seen;
 
-    sync_2ff u_sync_notice (
-        .clk   (clk_fabric),
-        .rst_n (fabric_rst_n),
-        .d     (notice),
-        .q     (notice_sync)
-    );
+    always @(posedge clk_fabric) begin
+        if (!fabric_rst_n) begin
+            notice_sync <= 1'b0;
+        end else begin
+            notice_sync <= notice;
+        end
+    end
 
     always @(posedge clk_fabric) begin
         if (!fabric_rst_n) begin
