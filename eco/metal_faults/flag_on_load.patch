deliberate test bug: the offset-limited flag is set when a limited offset enters the output or skid register, not when its beat is taken

--- a/build/v1.3/src/rtl/qp_output.sv
+++ b/build/v1.3/src/rtl/qp_output.sv
@@ -304,7 +304,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status_offset_limited <= 1'b0;
-    end else if (output_valid && out_tready && output_limited) begin
+    end else if (result_valid && !skid_valid && limited) begin
       status_offset_limited <= 1'b1;
     end else if (clear_request) begin
       status_offset_limited <= 1'b0;
