deliberate test bug: a clear of the offset-limited flag wins over a set in the same cycle

--- a/build/v1.3/src/rtl/qp_output.sv
+++ b/build/v1.3/src/rtl/qp_output.sv
@@ -304,10 +304,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status_offset_limited <= 1'b0;
-    end else if (output_valid && out_tready && output_limited) begin
-      status_offset_limited <= 1'b1;
     end else if (clear_request) begin
       status_offset_limited <= 1'b0;
+    end else if (output_valid && out_tready && output_limited) begin
+      status_offset_limited <= 1'b1;
     end
   end
 
