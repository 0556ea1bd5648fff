Deliberate test bug (planted fault) for the top-level bench, on release 2.1's patched sources.
The metal revision stays 0, so ID reads release 2.0's 0x4950_0200.

--- a/rtl/ahb_regs.v
+++ b/rtl/ahb_regs.v
@@ -226,7 +226,7 @@
     integer     select;
 
     revision_tie #(
-        .VALUE (8'h01)
+        .VALUE (8'h00)
     ) u_revision (
         .revision (metal_revision)
     );
