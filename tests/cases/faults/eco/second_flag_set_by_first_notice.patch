Deliberate test bug (planted fault) for the top-level bench, on release 2.1's patched sources.
Every notice sets the second drop flag, the first one after a clear too.

--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -208,7 +208,7 @@
 
     // A clear of bit 3 acts before a notice at its edge, as for bit 3, so that notice is the first drop after it
     assign dropped_again_clear = status_write_phase & ahb_hwdata[4];
-    assign dropped_again_next = (drop_seen & dropped & ~dropped_clear) | (dropped_again & ~dropped_again_clear);
+    assign dropped_again_next = (drop_seen & ~dropped_clear) | (dropped_again & ~dropped_again_clear);
 
     always @(posedge clk) begin
         if (!rst_n) begin
