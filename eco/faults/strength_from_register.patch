deliberate test bug: the streamed frame takes the strength of the incoming frame (second reading, C2)

--- a/build/v1.1/src/rtl/propagate.sv
+++ b/build/v1.1/src/rtl/propagate.sv
@@ -184,7 +184,7 @@
 
   assign stream_width_blocks  = slot_width_blocks[stream_slot];
   assign stream_height_blocks = slot_height_blocks[stream_slot];
-  assign stream_strength      = slot_strength[stream_slot];
+  assign stream_strength      = pending_strength;
   assign stream_offset_limit  = slot_offset_limit[stream_slot];
 
   // block phase, eight cycles a block
