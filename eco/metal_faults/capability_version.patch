deliberate test bug: CAPABILITY keeps version 2

--- a/build/v1.3/src/rtl/register_port.sv
+++ b/build/v1.3/src/rtl/register_port.sv
@@ -120,7 +120,7 @@
 
   always_comb begin
     case (reg_addr)
-      ADDRESS_CAPABILITY: direct_value = {9'd0, 8'd3, 4'd0, LANE_COUNT};
+      ADDRESS_CAPABILITY: direct_value = {9'd0, 8'd2, 4'd0, LANE_COUNT};
       ADDRESS_FRAME_SIZE: direct_value = {frame_height, 7'd0, frame_width};
       ADDRESS_REFRESH:    direct_value = {16'd0, refresh_enable, 2'd0, refresh_column};
       ADDRESS_STRENGTH:   direct_value = {17'd0, strength};
