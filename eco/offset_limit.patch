--- a/rtl/intake.sv
+++ b/rtl/intake.sv
@@ -21,6 +21,7 @@
   input  logic [5:0]   snap_refresh_column,
   input  logic         snap_refresh_enable,
   input  logic [7:0]   snap_strength,
+  input  logic [7:0]   snap_offset_limit,
   input  logic         eos_request,
   input  logic         clear_request,
   output logic         status_size_pending,
@@ -32,6 +33,7 @@
   output logic         record_refresh_enable,
   output logic [5:0]   record_refresh_column,
   output logic [7:0]   record_strength,
+  output logic [7:0]   record_offset_limit,
   input  logic         window_empty,
   input  logic         frame_start_allowed,
   input  logic         bist_active,
@@ -128,6 +130,7 @@
   logic         snapshot_enable;
   logic [5:0]   snapshot_column;
   logic [7:0]   snapshot_strength;
+  logic [7:0]   snapshot_offset_limit;
   logic         previous_valid;
   logic         previous_enable;
   logic [5:0]   previous_column;
@@ -198,6 +201,7 @@
       snapshot_enable   <= snap_refresh_enable;
       snapshot_column   <= snap_refresh_column;
       snapshot_strength <= snap_strength;
+      snapshot_offset_limit <= snap_offset_limit;
     end
   end
 
@@ -241,6 +245,7 @@
       record_refresh_enable   <= snapshot_enable;
       record_refresh_column   <= snapshot_column;
       record_strength         <= snapshot_strength;
+      record_offset_limit     <= snapshot_offset_limit;
       next_frame_clamp_enable <= previous_valid && previous_enable;
       next_frame_clamp_column <= previous_column;
       previous_enable         <= snapshot_enable;
--- a/rtl/lookahead.sv
+++ b/rtl/lookahead.sv
@@ -75,6 +75,7 @@
   logic [5:0]  snap_refresh_column;
   logic        snap_refresh_enable;
   logic [7:0]  snap_strength;
+  logic [7:0]  snap_offset_limit;
   logic        eos_request;
   logic        clear_request;
   logic [2:0]  status_frames;
@@ -107,6 +108,7 @@
     .snap_refresh_column   (snap_refresh_column),
     .snap_refresh_enable   (snap_refresh_enable),
     .snap_strength         (snap_strength),
+    .snap_offset_limit     (snap_offset_limit),
     .eos_request           (eos_request),
     .clear_request         (clear_request),
     .status_frames         (status_frames),
@@ -132,6 +134,7 @@
   logic         record_refresh_enable;
   logic [5:0]   record_refresh_column;
   logic [7:0]   record_strength;
+  logic [7:0]   record_offset_limit;
   logic         band_wr_valid;
   logic [1:0]   band_wr_bank;
   logic [7:0]   band_wr_addr;
@@ -178,6 +181,7 @@
     .snap_refresh_column       (snap_refresh_column),
     .snap_refresh_enable       (snap_refresh_enable),
     .snap_strength             (snap_strength),
+    .snap_offset_limit         (snap_offset_limit),
     .eos_request               (eos_request),
     .clear_request             (clear_request),
     .record_valid              (record_valid),
@@ -186,6 +190,7 @@
     .record_refresh_enable     (record_refresh_enable),
     .record_refresh_column     (record_refresh_column),
     .record_strength           (record_strength),
+    .record_offset_limit       (record_offset_limit),
     .window_empty              (window_empty),
     .frame_start_allowed       (frame_start_allowed),
     .bist_active               (bist_active),
@@ -368,6 +373,7 @@
   logic [5:0]   stream_width_blocks;
   logic [5:0]   stream_height_blocks;
   logic [7:0]   stream_strength;
+  logic [7:0]   stream_offset_limit;
   logic         stream_read;
   logic [10:0]  stream_read_block;
   logic         stream_reading;
@@ -385,6 +391,7 @@
     .record_refresh_enable (record_refresh_enable),
     .record_refresh_column (record_refresh_column),
     .record_strength       (record_strength),
+    .record_offset_limit   (record_offset_limit),
     .window_empty          (window_empty),
     .frame_start_allowed   (frame_start_allowed),
     .bist_active           (bist_active),
@@ -404,6 +411,7 @@
     .stream_width_blocks   (stream_width_blocks),
     .stream_height_blocks  (stream_height_blocks),
     .stream_strength       (stream_strength),
+    .stream_offset_limit   (stream_offset_limit),
     .stream_read           (stream_read),
     .stream_read_block     (stream_read_block),
     .stream_reading        (stream_reading),
@@ -432,6 +440,7 @@
     .stream_width_blocks  (stream_width_blocks),
     .stream_height_blocks (stream_height_blocks),
     .stream_strength      (stream_strength),
+    .stream_offset_limit  (stream_offset_limit),
     .stream_read          (stream_read),
     .stream_read_block    (stream_read_block),
     .stream_reading       (stream_reading),
--- a/rtl/propagate.sv
+++ b/rtl/propagate.sv
@@ -8,6 +8,7 @@
   input  logic         record_refresh_enable,
   input  logic [5:0]   record_refresh_column,
   input  logic [7:0]   record_strength,
+  input  logic [7:0]   record_offset_limit,
   output logic         window_empty,
   output logic         frame_start_allowed,
   input  logic         bist_active,
@@ -30,6 +31,7 @@
   output logic [5:0]   stream_width_blocks,
   output logic [5:0]   stream_height_blocks,
   output logic [7:0]   stream_strength,
+  output logic [7:0]   stream_offset_limit,
   input  logic         stream_read,
   input  logic [10:0]  stream_read_block,
   input  logic         stream_reading,
@@ -64,6 +66,7 @@
   logic       pending_refresh_enable;
   logic [5:0] pending_refresh_column;
   logic [7:0] pending_strength;
+  logic [7:0] pending_offset_limit;
 
   // slot records
   logic [5:0] slot_width_blocks [4];
@@ -71,6 +74,7 @@
   logic       slot_refresh_enable [4];
   logic [5:0] slot_refresh_column [4];
   logic [7:0] slot_strength [4];
+  logic [7:0] slot_offset_limit [4];
 
   // sequencing state
   logic       searching;
@@ -115,6 +119,7 @@
       pending_refresh_enable <= record_refresh_enable;
       pending_refresh_column <= record_refresh_column;
       pending_strength       <= record_strength;
+      pending_offset_limit   <= record_offset_limit;
     end
   end
 
@@ -125,6 +130,7 @@
       slot_refresh_enable[next_slot] <= pending_refresh_enable;
       slot_refresh_column[next_slot] <= pending_refresh_column;
       slot_strength[next_slot]       <= pending_strength;
+      slot_offset_limit[next_slot]   <= pending_offset_limit;
       search_slot                    <= next_slot;
     end
   end
@@ -179,6 +185,7 @@
   assign stream_width_blocks  = slot_width_blocks[stream_slot];
   assign stream_height_blocks = slot_height_blocks[stream_slot];
   assign stream_strength      = slot_strength[stream_slot];
+  assign stream_offset_limit  = slot_offset_limit[stream_slot];
 
   // block phase, eight cycles a block
   logic [2:0] phase;
--- a/rtl/qp_output.sv
+++ b/rtl/qp_output.sv
@@ -6,6 +6,7 @@
   input  logic [5:0]   stream_width_blocks,
   input  logic [5:0]   stream_height_blocks,
   input  logic [7:0]   stream_strength,
+  input  logic [7:0]   stream_offset_limit,
   output logic         stream_read,
   output logic [10:0]  stream_read_block,
   output logic         stream_reading,
@@ -27,6 +28,7 @@
   logic [5:0] width_blocks;
   logic [5:0] height_blocks;
   logic [7:0] strength;
+  logic [7:0] offset_limit;
   logic [5:0] read_x;
   logic [5:0] read_y;
   logic       read_last;
@@ -76,6 +78,7 @@
       width_blocks      <= stream_width_blocks;
       height_blocks     <= stream_height_blocks;
       strength          <= stream_strength;
+      offset_limit      <= stream_offset_limit;
       stream_read_block <= '0;
       read_x            <= '0;
       read_y            <= '0;
@@ -233,10 +236,15 @@
     end
   end
 
-  // negate and saturate
+  // negate and saturate, then limit
+  // The limit is compared with the scaled value before negation, beside the negation, so that the
+  // pipeline keeps its stages.
   logic [15:0] offset;
+  logic        limited;
 
-  assign offset = scaled[16:15] != 2'b00 ? 16'h8000 : 16'd0 - scaled[15:0];
+  assign limited = offset_limit != 8'd0 && scaled > {5'd0, offset_limit, 4'd0};
+  assign offset  = limited ? 16'd0 - {4'd0, offset_limit, 4'd0}
+                 : scaled[16:15] != 2'b00 ? 16'h8000 : 16'd0 - scaled[15:0];
 
   // output register and skid register
   logic        output_valid;
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -21,6 +21,7 @@
   output logic [5:0]  snap_refresh_column,
   output logic        snap_refresh_enable,
   output logic [7:0]  snap_strength,
+  output logic [7:0]  snap_offset_limit,
   output logic        eos_request,
   output logic        clear_request,
   input  logic [2:0]  status_frames,
@@ -41,6 +42,7 @@
   localparam logic [7:0] ADDRESS_STATUS         = 8'h14;
   localparam logic [7:0] ADDRESS_PERF_BLOCK     = 8'h18;
   localparam logic [7:0] ADDRESS_PERF_PROPAGATE = 8'h1C;
+  localparam logic [7:0] ADDRESS_OFFSET_LIMIT   = 8'h20;
 
   localparam logic [3:0] LANE_COUNT = 4'(LANES);
 
@@ -50,6 +52,7 @@
   logic [5:0]  refresh_column;
   logic        refresh_enable;
   logic [7:0]  strength;
+  logic [7:0]  offset_limit;
 
   // handshakes
   logic        snapshot_request;
@@ -94,7 +97,7 @@
   assign request_new = reg_req && !acknowledged && !cross_request;
 
   assign config_write = reg_write && (reg_addr == ADDRESS_FRAME_SIZE || reg_addr == ADDRESS_REFRESH
-                                      || reg_addr == ADDRESS_STRENGTH);
+                                      || reg_addr == ADDRESS_STRENGTH || reg_addr == ADDRESS_OFFSET_LIMIT);
 
   assign control_request = reg_write && reg_addr == ADDRESS_CONTROL && reg_wdata[1:0] != 2'b00;
 
@@ -116,10 +119,11 @@
 
   always_comb begin
     case (reg_addr)
-      ADDRESS_CAPABILITY: direct_value = {9'd0, 8'd1, 4'd0, LANE_COUNT};
+      ADDRESS_CAPABILITY: direct_value = {9'd0, 8'd2, 4'd0, LANE_COUNT};
       ADDRESS_FRAME_SIZE: direct_value = {frame_height, 7'd0, frame_width};
       ADDRESS_REFRESH:    direct_value = {16'd0, refresh_enable, 2'd0, refresh_column};
       ADDRESS_STRENGTH:   direct_value = {17'd0, strength};
+      ADDRESS_OFFSET_LIMIT: direct_value = {17'd0, offset_limit};
       default:            direct_value = 25'd0;
     endcase
   end
@@ -183,6 +187,7 @@
       refresh_column <= 6'd0;
       refresh_enable <= 1'b0;
       strength       <= 8'h20;
+      offset_limit   <= 8'h00;
     end else if (request_new && config_write && !frozen) begin
       case (reg_addr)
         ADDRESS_FRAME_SIZE: begin
@@ -193,9 +198,14 @@
           refresh_column <= reg_wdata[5:0];
           refresh_enable <= reg_wdata[8];
         end
-        default: begin
+        ADDRESS_STRENGTH: begin
           strength <= reg_wdata[7:0];
         end
+        ADDRESS_OFFSET_LIMIT: begin
+          offset_limit <= reg_wdata[7:0];
+        end
+        default: begin
+        end
       endcase
     end else if (snapshot_end) begin
       refresh_column <= column_advanced;
@@ -226,6 +236,7 @@
       snap_refresh_column <= refresh_column;
       snap_refresh_enable <= refresh_enable;
       snap_strength       <= strength;
+      snap_offset_limit   <= offset_limit;
     end
   end
 
