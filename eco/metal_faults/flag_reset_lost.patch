deliberate test bug: rst_n does not clear the offset-limited flag

--- a/build/v1.3/src/rtl/qp_output.sv
+++ b/build/v1.3/src/rtl/qp_output.sv
@@ -302,9 +302,7 @@
   // offset limited: sticky, set by a taken beat whose offset the limit raised, cleared by CONTROL[1];
   // a set wins over a clear in the same cycle, as for the format error (added in release 1.3)
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      status_offset_limited <= 1'b0;
-    end else if (output_valid && out_tready && output_limited) begin
+    if (output_valid && out_tready && output_limited) begin
       status_offset_limited <= 1'b1;
     end else if (clear_request) begin
       status_offset_limited <= 1'b0;
