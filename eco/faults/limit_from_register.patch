deliberate test bug: the streamed frame takes the offset limit of the incoming frame (ECO review, E14)

--- a/build/v1.1/src/rtl/propagate.sv
+++ b/build/v1.1/src/rtl/propagate.sv
@@ -185,7 +185,7 @@
   assign stream_width_blocks  = slot_width_blocks[stream_slot];
   assign stream_height_blocks = slot_height_blocks[stream_slot];
   assign stream_strength      = slot_strength[stream_slot];
-  assign stream_offset_limit  = slot_offset_limit[stream_slot];
+  assign stream_offset_limit  = pending_offset_limit;
 
   // block phase, eight cycles a block
   logic [2:0] phase;
