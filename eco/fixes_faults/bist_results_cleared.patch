deliberate test bug: a reset of clk clears the BIST fail bits as it drops done, while the TAP may still see done at 1

--- a/build/v1.4/src/rtl/memory_bist.sv
+++ b/build/v1.4/src/rtl/memory_bist.sv
@@ -192,6 +192,7 @@
       compare_short <= 1'b0;
       error       <= '0;
       bist_done   <= 1'b0;
+      bist_fail   <= '0;
     end else begin
       start_armed <= !start_sync;
       check_long  <= issuing && !write;
