diff -ruN a/rtl/intake.sv b/rtl/intake.sv
--- a/rtl/intake.sv
+++ b/rtl/intake.sv
@@ -563,6 +563,13 @@
   logic         reference_searching;
   logic         block_row_known;
   logic [9:0]   reference_limit;
+  logic         reference_peek_valid;
+  logic         reference_peek_first;
+  logic         reference_first_pending;
+  logic         reference_waiting;
+  logic         reference_drop_ready;
+  logic         reference_drop;
+  logic         reference_port_ready;
   logic         row_within_limit;
 
   assign reference_accept     = ref_tvalid && reference_ready;
@@ -583,6 +590,14 @@
   assign reference_frame_end  = reference_pop && reference_last_beat && reference_last_row;
   assign reference_valid_next = (reference_valid && !reference_pop) || reference_accept;
 
+  // waiting for the first beat of a frame: no frame active, or beat 0 of row 0 with nothing held
+  // A beat is looked at before it is taken, as on the current stream, so that a beat with tuser at 0
+  // is dropped there and only a first beat is counted.
+  assign reference_first_pending = reference_beat == 5'd0 && reference_row == 9'd0 && !reference_valid;
+  assign reference_waiting       = !reference_active || reference_first_pending;
+  assign reference_port_ready    = reference_ready || reference_drop_ready;
+  assign reference_drop          = ref_tvalid && reference_drop_ready;
+
   // the padded rows go with row H-1, so that row is allowed only with them
   assign reference_effective_row = reference_last_row ? {last_y[8:3], 3'd7} : reference_row;
 
@@ -616,12 +631,19 @@
       reference_last_row    <= 1'b0;
       reference_searching   <= 1'b0;
       block_row_known       <= 1'b0;
+      reference_peek_valid  <= 1'b0;
+      reference_drop_ready  <= 1'b0;
     end else begin
       // one beat in flight, and a pause of two cycles at each row start while
       // the limit check catches up with the new row
       reference_row_turn <= reference_start || (reference_pop && reference_last_beat);
       reference_ready    <= reference_active && !reference_frame_end && !reference_valid_next && !reference_row_turn
-                         && !(reference_pop && reference_last_beat) && reference_row_allowed && !bist_active;
+                         && !(reference_pop && reference_last_beat) && reference_row_allowed && !bist_active
+                         && (!reference_first_pending || (reference_peek_valid && reference_peek_first && !reference_port_ready));
+
+      reference_peek_valid <= ref_tvalid && !reference_port_ready;
+      reference_drop_ready <= reference_waiting && reference_peek_valid && !reference_peek_first && !reference_port_ready
+                           && !bist_active;
 
       if (commit) begin
         reference_pending <= 1'b1;
@@ -687,6 +709,10 @@
   end
 
   always_ff @(posedge clk) begin
+    reference_peek_first <= ref_tuser;
+  end
+
+  always_ff @(posedge clk) begin
     if (reference_accept) begin
       reference_data <= ref_tdata;
     end
@@ -695,7 +721,7 @@
     end
   end
 
-  assign ref_tready = reference_ready;
+  assign ref_tready = reference_port_ready;
 
   // band write register
   logic         band_load;
@@ -783,7 +809,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status_format_error <= 1'b0;
-    end else if (drop || current_mismatch || reference_mismatch) begin
+    end else if (drop || reference_drop || current_mismatch || reference_mismatch) begin
       status_format_error <= 1'b1;
     end else if (clear_request) begin
       status_format_error <= 1'b0;
diff -ruN a/rtl/lookahead.sv b/rtl/lookahead.sv
--- a/rtl/lookahead.sv
+++ b/rtl/lookahead.sv
@@ -464,6 +464,7 @@
   // memory bist and test access port
   logic         bist_start;
   logic         bist_done;
+  logic         bist_done_view;
   logic [11:0]  bist_fail;
   logic [131:0] bist_fail_address;
   logic         bist_enable;
@@ -483,6 +484,7 @@
     .bist_active         (bist_active),
     .status_bist_running (status_bist_running),
     .bist_done           (bist_done),
+    .bist_done_view      (bist_done_view),
     .bist_fail           (bist_fail),
     .bist_fail_address   (bist_fail_address),
     .bist_enable         (bist_enable),
@@ -507,6 +509,7 @@
     .tdo               (tdo),
     .bist_start        (bist_start),
     .bist_done         (bist_done),
+    .bist_done_view    (bist_done_view),
     .bist_fail         (bist_fail),
     .bist_fail_address (bist_fail_address)
   );
diff -ruN a/rtl/memory_bist.sv b/rtl/memory_bist.sv
--- a/rtl/memory_bist.sv
+++ b/rtl/memory_bist.sv
@@ -3,6 +3,7 @@
   input  logic         rst_n,
   input  logic         test_mode,
   input  logic         bist_start,
+  input  logic         bist_done_view,
 
   output logic         bist_active,
   output logic         status_bist_running,
@@ -40,8 +41,31 @@
   logic start_armed;
   logic start;
   logic running;
+  logic start_pending;
 
-  assign start = start_sync && start_armed && !test_mode && !running;
+  assign start = start_sync && start_armed && !test_mode && !running && !start_pending;
+
+  // the TAP's view of done, back in clk
+  logic done_view_sync;
+
+  sync_2ff u_done_view_sync (
+    .clk      (clk),
+    .data_in  (bist_done_view),
+    .data_out (done_view_sync)
+  );
+
+  // The results change only once done has been low for three cycles and the TAP no longer sees it,
+  // because a capture takes them whenever its own copy of done is 1. A start or a reset drops done
+  // at once and clears the results only then, and a start runs after that clear.
+  logic [1:0] done_low_cycles;
+  logic       results_stale;
+  logic       results_free;
+  logic       results_clear;
+  logic       launch;
+
+  assign results_free  = !bist_done && done_low_cycles == 2'd3 && !done_view_sync;
+  assign results_clear = (results_stale || start_pending) && results_free;
+  assign launch        = start_pending && results_free;
 
   // march sequence state
   logic [2:0]  element;
@@ -83,7 +107,7 @@
   assign last_operation = element == 3'd5 && element_end;
 
   always_ff @(posedge clk) begin
-    if (start) begin
+    if (launch) begin
       element <= 3'd0;
       address <= 11'd0;
       second  <= 1'b0;
@@ -110,8 +134,8 @@
   assign short_active = address[10:8] == 3'd0;
 
   assign bist_enable         = running;
-  assign bist_active         = running;
-  assign status_bist_running = running;
+  assign bist_active         = running || start_pending;
+  assign status_bist_running = running || start_pending;
   assign bist_we             = write;
   assign bist_ce_2048        = issuing;
   assign bist_addr_2048      = address;
@@ -187,7 +211,8 @@
       compare_short <= 1'b0;
       error       <= '0;
       bist_done   <= 1'b0;
-      bist_fail   <= '0;
+      start_pending <= 1'b0;
+      results_stale <= 1'b1;
     end else begin
       start_armed <= !start_sync;
       check_long  <= issuing && !write;
@@ -197,10 +222,12 @@
       error       <= mismatch;
 
       if (start) begin
-        running   <= 1'b1;
-        issuing   <= 1'b1;
-        bist_done <= 1'b0;
-        bist_fail <= '0;
+        bist_done     <= 1'b0;
+        start_pending <= 1'b1;
+      end else if (launch) begin
+        running       <= 1'b1;
+        issuing       <= 1'b1;
+        start_pending <= 1'b0;
       end else begin
         if (issuing && last_operation) begin
           issuing <= 1'b0;
@@ -209,8 +236,28 @@
           running   <= 1'b0;
           bist_done <= 1'b1;
         end
-        bist_fail <= bist_fail | error;
       end
+
+      if (results_clear) begin
+        results_stale <= 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || bist_done) begin
+      done_low_cycles <= 2'd0;
+    end else if (done_low_cycles != 2'd3) begin
+      done_low_cycles <= done_low_cycles + 2'd1;
+    end
+  end
+
+  // fail bits, kept through a reset until the TAP no longer sees done
+  always_ff @(posedge clk) begin
+    if (results_clear) begin
+      bist_fail <= '0;
+    end else if (rst_n) begin
+      bist_fail <= bist_fail | error;
     end
   end
 
@@ -220,16 +267,16 @@
 
   always_ff @(posedge clk) begin
     for (int i = 0; i < 4; i++) begin
-      if (!rst_n || start) begin
+      if (results_clear) begin
         fail_address_long[i] <= 11'd0;
-      end else if (error[i] && !bist_fail[i]) begin
+      end else if (rst_n && error[i] && !bist_fail[i]) begin
         fail_address_long[i] <= error_address;
       end
     end
     for (int i = 0; i < 8; i++) begin
-      if (!rst_n || start) begin
+      if (results_clear) begin
         fail_address_short[i] <= 8'd0;
-      end else if (error[4 + i] && !bist_fail[4 + i]) begin
+      end else if (rst_n && error[4 + i] && !bist_fail[4 + i]) begin
         fail_address_short[i] <= error_address[7:0];
       end
     end
diff -ruN a/rtl/register_port.sv b/rtl/register_port.sv
--- a/rtl/register_port.sv
+++ b/rtl/register_port.sv
@@ -242,24 +242,28 @@
   end
 
   // control and status crossing (clk)
+  // A request is taken only out of reset, and the acknowledge is not cleared by the reset, so a
+  // request that meets a reset of clk is taken once, before or after it, and answered with what it
+  // was taken with. The acknowledge still falls in reset once the request has dropped.
   logic cross_take;
 
-  assign cross_take = cross_request_sync && !cross_ack;
+  assign cross_take = cross_request_sync && !cross_ack && rst_n;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      cross_ack     <= 1'b0;
       eos_request   <= 1'b0;
       clear_request <= 1'b0;
     end else begin
       eos_request   <= cross_take && cross_command[3:2] == 2'b00 && cross_command[0];
       clear_request <= cross_take && cross_command[3:2] == 2'b00 && cross_command[1];
+    end
+  end
 
-      if (cross_take) begin
-        cross_ack <= 1'b1;
-      end else if (!cross_request_sync) begin
-        cross_ack <= 1'b0;
-      end
+  always_ff @(posedge clk) begin
+    if (cross_take) begin
+      cross_ack <= 1'b1;
+    end else if (!cross_request_sync) begin
+      cross_ack <= 1'b0;
     end
   end
 
diff -ruN a/rtl/tap_controller.sv b/rtl/tap_controller.sv
--- a/rtl/tap_controller.sv
+++ b/rtl/tap_controller.sv
@@ -7,6 +7,7 @@
 
   output logic         bist_start,
   input  logic         bist_done,
+  output logic         bist_done_view,
   input  logic [11:0]  bist_fail,
   input  logic [131:0] bist_fail_address
 );
@@ -91,16 +92,20 @@
   assign select_status  = instruction == INSTRUCTION_BIST_STATUS;
 
   // bist done from clk, qualifies the status capture
+  // The view goes back to clk, which keeps the results until it falls, so that a capture that
+  // still sees done never takes results that a reset or a start has cleared.
   logic done_meta;
   logic done_sync;
 
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
-      done_meta <= 1'b0;
-      done_sync <= 1'b0;
+      done_meta      <= 1'b0;
+      done_sync      <= 1'b0;
+      bist_done_view <= 1'b0;
     end else begin
-      done_meta <= bist_done;
-      done_sync <= done_meta;
+      done_meta      <= bist_done;
+      done_sync      <= done_meta;
+      bist_done_view <= bist_done || done_meta;
     end
   end
 
