deliberate test bug: the divider drops its top quotient bit, so a 17-bit amount wraps (second reading, C1)

--- a/build/v1.1/src/rtl/propagate_divider.sv
+++ b/build/v1.1/src/rtl/propagate_divider.sv
@@ -21,7 +21,7 @@
 
   // top quotient bit, resolved while loading
   assign top_difference = {1'b0, numerator[29:16]} - {2'b00, divisor};
-  assign top_bit        = !top_difference[14];
+  assign top_bit        = 1'b0;
 
   // one radix 4 step
   logic [14:0] trial;
