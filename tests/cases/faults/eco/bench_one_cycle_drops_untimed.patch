Deliberate test bug (planted fault) in the top-level bench, on release 2.1's patched sources.
The bench no longer times a level drop decided behind a change, so the drops run reaches no two timed drops
in one core cycle.

--- a/tb/implied_pricer_tb.sv
+++ b/tb/implied_pricer_tb.sv
@@ -581,7 +581,7 @@
       d.due = cycle + 1;
       d.timed = 1'b1;
     end
-    else if (bank_write_take[bank] == cycle - 2) begin
+    else if (bank_write_take[bank] == cycle - 2 && 1'b0) begin
       d.due = cycle + 3;
       d.timed = 1'b1;
       drops_behind_write++;
