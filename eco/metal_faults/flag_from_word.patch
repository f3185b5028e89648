deliberate test bug: the offset-limited flag is set by every taken beat whose word equals -16 M, so an offset exactly at the limit sets it too

--- a/build/v1.3/src/rtl/qp_output.sv
+++ b/build/v1.3/src/rtl/qp_output.sv
@@ -304,7 +304,8 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status_offset_limited <= 1'b0;
-    end else if (output_valid && out_tready && output_limited) begin
+    end else if (output_valid && out_tready && offset_limit != 8'd0
+                 && output_offset == 16'd0 - {4'd0, offset_limit, 4'd0}) begin
       status_offset_limited <= 1'b1;
     end else if (clear_request) begin
       status_offset_limited <= 1'b0;
