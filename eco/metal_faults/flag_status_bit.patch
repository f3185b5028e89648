deliberate test bug: STATUS returns the offset-limited flag in bit 7 instead of bit 9

--- a/build/v1.3/src/rtl/register_port.sv
+++ b/build/v1.3/src/rtl/register_port.sv
@@ -267,7 +267,7 @@
     if (cross_take) begin
       case (cross_command[3:2])
         2'b01: begin
-          status_holding <= {6'd0, status_offset_limited, status_format_error, 1'b0, status_bist_running, status_size_pending,
+          status_holding <= {6'd0, 1'b0, status_format_error, status_offset_limited, status_bist_running, status_size_pending,
                              status_search_busy, status_draining, status_frames};
         end
         2'b10: begin
