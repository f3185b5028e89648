deliberate test bug: a crossing request is taken in every cycle of a reset of clk, which clears the acknowledge, and the status is taken again from the logic in reset

--- a/build/v1.4/src/rtl/register_port.sv
+++ b/build/v1.4/src/rtl/register_port.sv
@@ -242,28 +242,24 @@
   end
 
   // control and status crossing (clk)
-  // A request is taken only out of reset, and the acknowledge is not cleared by the reset, so a
-  // request that meets a reset of clk is taken once, before or after it, and answered with what it
-  // was taken with. The acknowledge still falls in reset once the request has dropped.
   logic cross_take;
 
-  assign cross_take = cross_request_sync && !cross_ack && rst_n;
+  assign cross_take = cross_request_sync && !cross_ack;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      cross_ack     <= 1'b0;
       eos_request   <= 1'b0;
       clear_request <= 1'b0;
     end else begin
       eos_request   <= cross_take && cross_command[3:2] == 2'b00 && cross_command[0];
       clear_request <= cross_take && cross_command[3:2] == 2'b00 && cross_command[1];
-    end
-  end
 
-  always_ff @(posedge clk) begin
-    if (cross_take) begin
-      cross_ack <= 1'b1;
-    end else if (!cross_request_sync) begin
-      cross_ack <= 1'b0;
+      if (cross_take) begin
+        cross_ack <= 1'b1;
+      end else if (!cross_request_sync) begin
+        cross_ack <= 1'b0;
+      end
     end
   end
 
