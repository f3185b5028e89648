deliberate test bug: the previous-frame stream takes every beat that it accepts as counted, with no drop of a stray beat while it waits for a first beat

--- a/build/v1.4/src/rtl/intake.sv
+++ b/build/v1.4/src/rtl/intake.sv
@@ -563,13 +563,6 @@
   logic         reference_searching;
   logic         block_row_known;
   logic [9:0]   reference_limit;
-  logic         reference_peek_valid;
-  logic         reference_peek_first;
-  logic         reference_first_pending;
-  logic         reference_waiting;
-  logic         reference_drop_ready;
-  logic         reference_drop;
-  logic         reference_port_ready;
   logic         row_within_limit;
 
   assign reference_accept     = ref_tvalid && reference_ready;
@@ -590,14 +583,6 @@
   assign reference_frame_end  = reference_pop && reference_last_beat && reference_last_row;
   assign reference_valid_next = (reference_valid && !reference_pop) || reference_accept;
 
-  // waiting for the first beat of a frame: no frame active, or beat 0 of row 0 with nothing held
-  // A beat is looked at before it is taken, as on the current stream, so that a beat with tuser at 0
-  // is dropped there and only a first beat is counted.
-  assign reference_first_pending = reference_beat == 5'd0 && reference_row == 9'd0 && !reference_valid;
-  assign reference_waiting       = !reference_active || reference_first_pending;
-  assign reference_port_ready    = reference_ready || reference_drop_ready;
-  assign reference_drop          = ref_tvalid && reference_drop_ready;
-
   // the padded rows go with row H-1, so that row is allowed only with them
   assign reference_effective_row = reference_last_row ? {last_y[8:3], 3'd7} : reference_row;
 
@@ -631,19 +616,12 @@
       reference_last_row    <= 1'b0;
       reference_searching   <= 1'b0;
       block_row_known       <= 1'b0;
-      reference_peek_valid  <= 1'b0;
-      reference_drop_ready  <= 1'b0;
     end else begin
       // one beat in flight, and a pause of two cycles at each row start while
       // the limit check catches up with the new row
       reference_row_turn <= reference_start || (reference_pop && reference_last_beat);
       reference_ready    <= reference_active && !reference_frame_end && !reference_valid_next && !reference_row_turn
-                         && !(reference_pop && reference_last_beat) && reference_row_allowed && !bist_active
-                         && (!reference_first_pending || (reference_peek_valid && reference_peek_first && !reference_port_ready));
-
-      reference_peek_valid <= ref_tvalid && !reference_port_ready;
-      reference_drop_ready <= reference_waiting && reference_peek_valid && !reference_peek_first && !reference_port_ready
-                           && !bist_active;
+                         && !(reference_pop && reference_last_beat) && reference_row_allowed && !bist_active;
 
       if (commit) begin
         reference_pending <= 1'b1;
@@ -709,10 +687,6 @@
   end
 
   always_ff @(posedge clk) begin
-    reference_peek_first <= ref_tuser;
-  end
-
-  always_ff @(posedge clk) begin
     if (reference_accept) begin
       reference_data <= ref_tdata;
     end
@@ -721,7 +695,7 @@
     end
   end
 
-  assign ref_tready = reference_port_ready;
+  assign ref_tready = reference_ready;
 
   // band write register
   logic         band_load;
@@ -809,7 +783,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status_format_error <= 1'b0;
-    end else if (drop || reference_drop || current_mismatch || reference_mismatch) begin
+    end else if (drop || current_mismatch || reference_mismatch) begin
       status_format_error <= 1'b1;
     end else if (clear_request) begin
       status_format_error <= 1'b0;
