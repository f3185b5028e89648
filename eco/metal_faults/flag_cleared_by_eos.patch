deliberate test bug: an end-of-sequence request clears the offset-limited flag

--- a/build/v1.3/src/rtl/lookahead.sv
+++ b/build/v1.3/src/rtl/lookahead.sv
@@ -454,7 +454,7 @@
     .out_tvalid           (output_tvalid),
     .out_tready           (out_tready),
     .out_tlast            (out_tlast),
-    .clear_request        (clear_request),
+    .clear_request        (clear_request || eos_request),
     .status_offset_limited (status_offset_limited)
   );
 
