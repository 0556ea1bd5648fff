diff -ruN a/rtl/ahb_regs.v b/rtl/ahb_regs.v
--- a/rtl/ahb_regs.v	2026-12-26 22:27:44.221791512 +0000
+++ b/rtl/ahb_regs.v	2026-12-26 22:41:09.364122676 +0000
@@ -201,6 +201,23 @@
         end
     end
 
+    // SECOND DROP FLAG
+    reg  dropped_again;
+    wire dropped_again_clear;
+    wire dropped_again_next;
+
+    // A clear of bit 3 acts before a notice at its edge, as for bit 3, so that notice is the first drop after it
+    assign dropped_again_clear = status_write_phase & ahb_hwdata[4];
+    assign dropped_again_next = (drop_seen & dropped & ~dropped_clear) | (dropped_again & ~dropped_again_clear);
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            dropped_again <= 1'b0;
+        end else begin
+            dropped_again <= dropped_again_next;
+        end
+    end
+
     // READ DATA
     reg  [14:0] read_entry;
     wire [7:0]  metal_revision;
@@ -209,7 +226,7 @@
     integer     select;
 
     revision_tie #(
-        .VALUE (8'h00)
+        .VALUE (8'h01)
     ) u_revision (
         .revision (metal_revision)
     );
@@ -226,7 +243,7 @@
     end
 
     // A read in the data cycle of a clear returns the cleared flag
-    assign status = {28'd0, dropped_next, resend_active, copy_busy, ~core_ready};
+    assign status = {27'd0, dropped_again_next, dropped_next, resend_active, copy_busy, ~core_ready};
 
     always @(posedge clk) begin
         if (!rst_n) begin
