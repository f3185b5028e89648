deliberate test bug: the next frame's reference rows enter the band before the last band read (second reading, C4)

--- a/build/v1.1/src/rtl/intake.sv
+++ b/build/v1.1/src/rtl/intake.sv
@@ -566,7 +566,7 @@
   logic         row_within_limit;
 
   assign reference_accept     = ref_tvalid && reference_ready;
-  assign reference_start      = !reference_active && reference_pending && band_free;
+  assign reference_start      = !reference_active && reference_pending;
 
   pixel_padding u_reference_padding (
     .data_in     (reference_data),
