deliberate test bug: a beat that leaves the skid register takes the limit mark of the offset behind it

--- a/build/v1.3/src/rtl/qp_output.sv
+++ b/build/v1.3/src/rtl/qp_output.sv
@@ -287,7 +287,7 @@
     if (skid_valid) begin
       if (output_free) begin
         output_offset  <= skid_offset;
-        output_limited <= skid_limited;
+        output_limited <= limited;
       end
     end else if (output_free) begin
       output_offset  <= offset;
