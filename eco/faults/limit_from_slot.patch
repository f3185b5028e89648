deliberate test bug: the output compares with the slot's limit as it is now, not as it was at the stream start (ECO review, E5)

--- a/build/v1.1/src/rtl/qp_output.sv
+++ b/build/v1.1/src/rtl/qp_output.sv
@@ -242,7 +242,7 @@
   logic [15:0] offset;
   logic        limited;
 
-  assign limited = offset_limit != 8'd0 && scaled > {5'd0, offset_limit, 4'd0};
+  assign limited = stream_offset_limit != 8'd0 && scaled > {5'd0, stream_offset_limit, 4'd0};
   assign offset  = limited ? 16'd0 - {4'd0, offset_limit, 4'd0}
                  : scaled[16:15] != 2'b00 ? 16'h8000 : 16'd0 - scaled[15:0];
 
