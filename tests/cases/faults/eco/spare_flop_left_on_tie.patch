deliberate test bug: the spare flop's data input stays on its group's tie

--- a/eco/dropped_again.v
+++ b/eco/dropped_again.v
@@ -52,7 +52,6 @@
 
     // The scan flop stores the complement of its next state, so QN is the flag
     SDFHx1_ASAP7_75t_L u_dropped_again (
-        .D  (again_d_n),
         .QN (dropped_again)
     );
 
