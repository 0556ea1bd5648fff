Deliberate test bug (planted fault) for the top-level bench, on release 2.1's patched sources.
STATUS bit 5, which reads as 0, copies the second drop flag.

--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -243,7 +243,7 @@
     end
 
     // A read in the data cycle of a clear returns the cleared flag
-    assign status = {27'd0, dropped_again_next, dropped_next, resend_active, copy_busy, ~core_ready};
+    assign status = {26'd0, dropped_again_next, dropped_again_next, dropped_next, resend_active, copy_busy, ~core_ready};
 
     always @(posedge clk) begin
         if (!rst_n) begin
