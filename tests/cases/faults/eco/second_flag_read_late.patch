Deliberate test bug (planted fault) for the top-level bench, on release 2.1's patched sources.
STATUS bit 4 returns the register, not its next value, so a read at a set or clear edge is a cycle late.

--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -243,7 +243,7 @@
     end
 
     // A read in the data cycle of a clear returns the cleared flag
-    assign status = {27'd0, dropped_again_next, dropped_next, resend_active, copy_busy, ~core_ready};
+    assign status = {27'd0, dropped_again, dropped_next, resend_active, copy_busy, ~core_ready};
 
     always @(posedge clk) begin
         if (!rst_n) begin
