deliberate test bug: the search clears an accumulator word that the output has not finished reading (second reading, C3)

--- a/build/v1.1/src/rtl/propagate.sv
+++ b/build/v1.1/src/rtl/propagate.sv
@@ -669,7 +669,7 @@
   logic stream_ahead;
 
   assign stream_ahead = !stream_reading || search_slot != stream_slot
-                        || stream_read_block[10:3] > fs_wr_index[10:3];
+                        || stream_read_block[10:3] >= fs_wr_index[10:3];
   assign fs_wr_ready  = !bist_active && stream_ahead;
   assign search_write = fs_wr_valid && fs_wr_ready;
   assign search_clear = search_write && fs_wr_index[2:0] == 3'd0;
