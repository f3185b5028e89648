deliberate test bug: a write to OFFSET_LIMIT is taken during a snapshot instead of waiting for its end (ECO review, E3)

--- a/build/v1.1/src/rtl/register_port.sv
+++ b/build/v1.1/src/rtl/register_port.sv
@@ -97,7 +97,7 @@
   assign request_new = reg_req && !acknowledged && !cross_request;
 
   assign config_write = reg_write && (reg_addr == ADDRESS_FRAME_SIZE || reg_addr == ADDRESS_REFRESH
-                                      || reg_addr == ADDRESS_STRENGTH || reg_addr == ADDRESS_OFFSET_LIMIT);
+                                      || reg_addr == ADDRESS_STRENGTH);
 
   assign control_request = reg_write && reg_addr == ADDRESS_CONTROL && reg_wdata[1:0] != 2'b00;
 
