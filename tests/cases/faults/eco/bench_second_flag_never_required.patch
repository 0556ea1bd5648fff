Deliberate test bug (planted fault) in the top-level bench, on release 2.1's patched sources.
The flag model takes any two drops to share a notice, so it never requires STATUS.dropped_again and the drops
run's directed checks of bit 4 at 1 find the model loose.

--- a/tb/pricer_model.sv
+++ b/tb/pricer_model.sv
@@ -813,6 +813,7 @@
 
     // The later drop b surely has a notice after the one of the earlier drop a
     function bit apart(drop_window_t a, drop_window_t b);
+      return 1'b0;
       if (b.early > a.high) return 1'b1;
       if (a.opens && b.early > a.late) return 1'b1;
       return !a.touched && !b.touched && b.early - a.late > merge_window_ps;
