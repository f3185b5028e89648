deliberate test bug: the BIST results are cleared as soon as done falls, while the TAP may still see done at 1

--- a/build/v1.4/src/rtl/memory_bist.sv
+++ b/build/v1.4/src/rtl/memory_bist.sv
@@ -65,7 +65,7 @@
   logic       results_clear;
   logic       launch;
 
-  assign results_free  = !bist_done && tck_edges == 3'd4;
+  assign results_free  = !bist_done;
   assign results_clear = (results_stale || start_pending) && results_free;
   assign launch        = start_pending && results_free;
 
