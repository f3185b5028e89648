deliberate test bug: a write to OFFSET_LIMIT lands in STRENGTH, as the release 1.0 default branch would have it (ECO review, E3)

--- a/build/v1.1/src/rtl/register_port.sv
+++ b/build/v1.1/src/rtl/register_port.sv
@@ -198,13 +198,8 @@
           refresh_column <= reg_wdata[5:0];
           refresh_enable <= reg_wdata[8];
         end
-        ADDRESS_STRENGTH: begin
-          strength <= reg_wdata[7:0];
-        end
-        ADDRESS_OFFSET_LIMIT: begin
-          offset_limit <= reg_wdata[7:0];
-        end
         default: begin
+          strength <= reg_wdata[7:0];
         end
       endcase
     end else if (snapshot_end) begin
