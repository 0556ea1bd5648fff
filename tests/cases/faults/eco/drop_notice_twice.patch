Deliberate test bug (planted fault) for the top-level bench, on release 2.1's patched sources.
A drop that raises a notice also sets pending, so a single drop gives two notices.

--- a/rtl/drop_crossing.v
+++ b/rtl/drop_crossing.v
@@ -37,7 +37,7 @@
         if (!core_rst_n) begin
             pending <= 1'b0;
         end else if (launch) begin
-            pending <= 1'b0;
+            pending <= drop & ~pending;
         end else if (drop) begin
             pending <= 1'b1;
         end
