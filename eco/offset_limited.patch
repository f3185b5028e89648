diff --git a/rtl/lookahead.sv b/rtl/lookahead.sv
index 7e8a556..e6d8b1e 100644
--- a/rtl/lookahead.sv
+++ b/rtl/lookahead.sv
@@ -84,6 +84,7 @@ module lookahead #(
   logic        status_size_pending;
   logic        status_bist_running;
   logic        status_format_error;
+  logic        status_offset_limited;
   logic [15:0] perf_block_cycles;
   logic [15:0] perf_propagate_cycles;
   logic        port_ack;
@@ -117,6 +118,7 @@ module lookahead #(
     .status_size_pending   (status_size_pending),
     .status_bist_running   (status_bist_running),
     .status_format_error   (status_format_error),
+    .status_offset_limited (status_offset_limited),
     .perf_block_cycles     (perf_block_cycles),
     .perf_propagate_cycles (perf_propagate_cycles)
   );
@@ -451,7 +453,9 @@ module lookahead #(
     .out_tdata            (out_tdata),
     .out_tvalid           (output_tvalid),
     .out_tready           (out_tready),
-    .out_tlast            (out_tlast)
+    .out_tlast            (out_tlast),
+    .clear_request        (clear_request),
+    .status_offset_limited (status_offset_limited)
   );
 
   // no beat is offered while the clk domain is in reset
diff --git a/rtl/qp_output.sv b/rtl/qp_output.sv
index 993a861..37ad873 100644
--- a/rtl/qp_output.sv
+++ b/rtl/qp_output.sv
@@ -18,7 +18,10 @@ module qp_output (
   output logic [31:0]  out_tdata,
   output logic         out_tvalid,
   input  logic         out_tready,
-  output logic         out_tlast
+  output logic         out_tlast,
+
+  input  logic         clear_request,
+  output logic         status_offset_limited
 );
 
   localparam int STAGES = 9;
@@ -252,6 +255,8 @@ module qp_output (
   logic        output_last;
   logic [15:0] skid_offset;
   logic        skid_last;
+  logic        output_limited;
+  logic        skid_limited;
   logic [10:0] output_index;
   logic        output_free;
   logic        result_valid;
@@ -281,13 +286,28 @@ module qp_output (
   always_ff @(posedge clk) begin
     if (skid_valid) begin
       if (output_free) begin
-        output_offset <= skid_offset;
+        output_offset  <= skid_offset;
+        output_limited <= skid_limited;
       end
     end else if (output_free) begin
-      output_offset <= offset;
+      output_offset  <= offset;
+      output_limited <= limited;
     end else begin
-      skid_offset <= offset;
-      skid_last   <= stage_last[STAGES-1];
+      skid_offset  <= offset;
+      skid_last    <= stage_last[STAGES-1];
+      skid_limited <= limited;
+    end
+  end
+
+  // offset limited: sticky, set by a taken beat whose offset the limit raised, cleared by CONTROL[1];
+  // a set wins over a clear in the same cycle, as for the format error (added in release 1.3)
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      status_offset_limited <= 1'b0;
+    end else if (output_valid && out_tready && output_limited) begin
+      status_offset_limited <= 1'b1;
+    end else if (clear_request) begin
+      status_offset_limited <= 1'b0;
     end
   end
 
diff --git a/rtl/register_port.sv b/rtl/register_port.sv
index fa8cb85..abf6977 100644
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -30,6 +30,7 @@ module register_port #(
   input  logic        status_size_pending,
   input  logic        status_bist_running,
   input  logic        status_format_error,
+  input  logic        status_offset_limited,
   input  logic [15:0] perf_block_cycles,
   input  logic [15:0] perf_propagate_cycles
 );
@@ -119,7 +120,7 @@ module register_port #(
 
   always_comb begin
     case (reg_addr)
-      ADDRESS_CAPABILITY: direct_value = {9'd0, 8'd2, 4'd0, LANE_COUNT};
+      ADDRESS_CAPABILITY: direct_value = {9'd0, 8'd3, 4'd0, LANE_COUNT};
       ADDRESS_FRAME_SIZE: direct_value = {frame_height, 7'd0, frame_width};
       ADDRESS_REFRESH:    direct_value = {16'd0, refresh_enable, 2'd0, refresh_column};
       ADDRESS_STRENGTH:   direct_value = {17'd0, strength};
@@ -266,7 +267,7 @@ module register_port #(
     if (cross_take) begin
       case (cross_command[3:2])
         2'b01: begin
-          status_holding <= {7'd0, status_format_error, 1'b0, status_bist_running, status_size_pending,
+          status_holding <= {6'd0, status_offset_limited, status_format_error, 1'b0, status_bist_running, status_size_pending,
                              status_search_busy, status_draining, status_frames};
         end
         2'b10: begin
