Deliberate test bug (planted fault) for the top-level bench, on release 2.1's patched sources.
The fabric reset leaves the second drop flag as it was.

--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -212,7 +212,7 @@
 
     always @(posedge clk) begin
         if (!rst_n) begin
-            dropped_again <= 1'b0;
+            dropped_again <= dropped_again;
         end else begin
             dropped_again <= dropped_again_next;
         end
