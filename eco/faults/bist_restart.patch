deliberate test bug: a BIST start left at 1 is taken again after a reset of clk alone (second reading, C5)

--- a/build/v1.1/src/rtl/memory_bist.sv
+++ b/build/v1.1/src/rtl/memory_bist.sv
@@ -178,7 +178,7 @@
   // results
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      start_armed <= 1'b0;
+      start_armed <= 1'b1;
       running     <= 1'b0;
       issuing     <= 1'b0;
       check_long  <= 1'b0;
