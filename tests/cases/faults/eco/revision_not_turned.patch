deliberate test bug: the revision bit's loads stay on the cell that they had

--- a/flow/eco_spares.tcl
+++ b/flow/eco_spares.tcl
@@ -383,7 +383,7 @@
     $net setDoNotTouch 0
     mark_changed $net
 }
-foreach iterm $loads {
+foreach iterm {} {
     $iterm disconnect
     $iterm connect $to_net
 }
