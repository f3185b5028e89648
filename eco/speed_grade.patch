--- a/rtl/intra_cost.sv
+++ b/rtl/intra_cost.sv
@@ -12,28 +12,34 @@
   output logic [12:0] cost
 );
 
-  // neighbor sums
-  logic [10:0] top_sum_q;
-  logic [10:0] left_sum_q;
-  logic        top_q;
-  logic        left_q;
-  logic        dc_pending_q;
+  // neighbor sums in halves, added by the dc predictor; each first half carries the rounding
+  // of a one-sided predictor, and both together that of the two-sided one
+  logic [1:0][10:0] top_half_q;
+  logic [1:0][10:0] left_half_q;
+  logic [10:0]      top_sum;
+  logic [10:0]      left_sum;
+  logic             top_q;
+  logic             left_q;
+  logic             dc_pending_q;
 
   always_ff @(posedge clk) begin
     if (start) begin
-      top_sum_q  <= 11'(({3'b000, top_line[7:0]}   + {3'b000, top_line[15:8]})
-                      + ({3'b000, top_line[23:16]} + {3'b000, top_line[31:24]}))
-                  + 11'(({3'b000, top_line[39:32]} + {3'b000, top_line[47:40]})
-                      + ({3'b000, top_line[55:48]} + {3'b000, top_line[63:56]}));
-      left_sum_q <= 11'(({3'b000, left_column[7:0]}   + {3'b000, left_column[15:8]})
-                      + ({3'b000, left_column[23:16]} + {3'b000, left_column[31:24]}))
-                  + 11'(({3'b000, left_column[39:32]} + {3'b000, left_column[47:40]})
-                      + ({3'b000, left_column[55:48]} + {3'b000, left_column[63:56]}));
+      for (int half = 0; half < 2; half++) begin
+        top_half_q[half]  <= ({3'b000, top_line[half*32 +: 8]}      + {3'b000, top_line[half*32+8 +: 8]})
+                           + ({3'b000, top_line[half*32+16 +: 8]}   + {3'b000, top_line[half*32+24 +: 8]})
+                           + (half == 0 ? 11'd4 : 11'd0);
+        left_half_q[half] <= ({3'b000, left_column[half*32 +: 8]}    + {3'b000, left_column[half*32+8 +: 8]})
+                           + ({3'b000, left_column[half*32+16 +: 8]} + {3'b000, left_column[half*32+24 +: 8]})
+                           + (half == 0 ? 11'd4 : 11'd0);
+      end
       top_q      <= top_available;
       left_q     <= left_available;
     end
   end
 
+  assign top_sum  = top_half_q[0] + top_half_q[1];
+  assign left_sum = left_half_q[0] + left_half_q[1];
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       dc_pending_q <= 1'b0;
@@ -48,9 +54,10 @@
   logic [7:0] left_dc;
   logic [7:0] dc_q;
 
-  assign both_dc = 8'(({1'b0, top_sum_q} + {1'b0, left_sum_q} + 12'd8) >> 4);
-  assign top_dc  = 8'((top_sum_q + 11'd4) >> 3);
-  assign left_dc = 8'((left_sum_q + 11'd4) >> 3);
+  assign both_dc = 8'(({1'b0, top_half_q[0]} + {1'b0, top_half_q[1]}
+                     + {1'b0, left_half_q[0]} + {1'b0, left_half_q[1]}) >> 4);
+  assign top_dc  = 8'(top_sum >> 3);
+  assign left_dc = 8'(left_sum >> 3);
 
   always_ff @(posedge clk) begin
     if (dc_pending_q) begin
@@ -105,29 +112,29 @@
     end
   end
 
-  // row sums for dc, vertical and horizontal
-  logic [2:0][10:0] row_sum;
-  logic [2:0][10:0] row_sum_q;
-  logic             row_sum_valid_q;
+  // row sums for dc, vertical and horizontal, in halves that meet in the block accumulation
+  logic [2:0][1:0][9:0] row_half;
+  logic [2:0][1:0][9:0] row_half_q;
+  logic                 row_sum_valid_q;
 
   always_comb begin
     for (int mode = 0; mode < 3; mode++) begin
-      logic [3:0] count;
-      count = '0;
-      for (int column = 0; column < 8; column++) begin
-        count = count + {3'b000, negative_q[mode][column]};
+      for (int half = 0; half < 2; half++) begin
+        logic [2:0] count;
+        count = '0;
+        for (int column = 4*half; column < 4*half + 4; column++) begin
+          count = count + {2'b00, negative_q[mode][column]};
+        end
+        row_half[mode][half] = (({2'b00, magnitude_q[mode][4*half]}   + {2'b00, magnitude_q[mode][4*half+1]})
+                              + ({2'b00, magnitude_q[mode][4*half+2]} + {2'b00, magnitude_q[mode][4*half+3]}))
+                             + {7'b0000000, count};
       end
-      row_sum[mode] = 11'(({3'b000, magnitude_q[mode][0]} + {3'b000, magnitude_q[mode][1]})
-                        + ({3'b000, magnitude_q[mode][2]} + {3'b000, magnitude_q[mode][3]}))
-                    + 11'(({3'b000, magnitude_q[mode][4]} + {3'b000, magnitude_q[mode][5]})
-                        + ({3'b000, magnitude_q[mode][6]} + {3'b000, magnitude_q[mode][7]}))
-                    + {7'b0000000, count};
     end
   end
 
   always_ff @(posedge clk) begin
     if (difference_valid_q) begin
-      row_sum_q <= row_sum;
+      row_half_q <= row_half;
     end
   end
 
@@ -149,7 +156,7 @@
       total_q <= '0;
     end else if (row_sum_valid_q) begin
       for (int mode = 0; mode < 3; mode++) begin
-        total_q[mode] <= total_q[mode] + {3'b000, row_sum_q[mode]};
+        total_q[mode] <= total_q[mode] + {4'b0000, row_half_q[mode][0]} + {4'b0000, row_half_q[mode][1]};
       end
     end
   end
--- a/rtl/propagate.sv
+++ b/rtl/propagate.sv
@@ -236,7 +236,17 @@
   assign source_refresh_column = slot_refresh_column[source_slot];
 
   assign source_read = pass_issuing && phase == 3'd7;
-  assign block_last  = block_x == source_width_blocks - 6'd1 && block_y == source_height_blocks - 6'd1;
+
+  // last block test registered a cycle early, since it is only read in phase 0 after a source
+  // read and its inputs hold from that read in phase 7 (no step start, pass end or grant then)
+  logic block_last_next;
+
+  assign block_last_next = block_x == source_width_blocks - 6'd1 && block_y == source_height_blocks - 6'd1;
+
+  always_ff @(posedge clk) begin
+    block_last <= block_last_next;
+  end
+
   assign word_last   = block[2:0] == 3'd7 || block_last;
   assign pass_end    = phase == 3'd7 && pass_tail == 3'd1;
   assign chain_done  = pass_end && reference_slot == head;
@@ -595,71 +605,109 @@
     end
   end
 
+  // update controls, address and addends are registered a cycle early from the next phase and
+  // the next update registers, which keeps the decode off the accumulator pins. the parts are
+  // used as they stand, because the part written in phases 4 to 7 is never read in the phase
+  // after it
+  logic [2:0] phase_next;
+  logic       update_valid_next;
+  logic [7:0] update_word_top_next;
+  logic [2:0] update_lane_top_next;
+  logic [7:0] update_word_bottom_next;
+  logic [2:0] update_lane_bottom_next;
+
+  assign phase_next              = rst_n ? phase + 3'd1 : 3'd0;
+  assign update_valid_next       = rst_n && (pass_step[7] ? split_valid : update_valid);
+  assign update_word_top_next    = pass_step[7] ? split_word_top : update_word_top;
+  assign update_lane_top_next    = pass_step[7] ? split_lane_top : update_lane_top;
+  assign update_word_bottom_next = pass_step[7] ? split_word_bottom : update_word_bottom;
+  assign update_lane_bottom_next = pass_step[7] ? split_lane_bottom : update_lane_bottom;
+
   logic top_left_word;
   logic bottom_left_word;
   logic top_right_word;
   logic bottom_right_word;
   logic forward;
 
-  assign top_left_word     = update_valid && (parts[0] != '0 || (update_lane_top != 3'd7 && parts[2] != '0));
-  assign bottom_left_word  = update_valid && (parts[1] != '0 || (update_lane_bottom != 3'd7 && parts[3] != '0));
-  assign top_right_word    = update_valid && update_lane_top == 3'd7 && parts[2] != '0;
-  assign bottom_right_word = update_valid && update_lane_bottom == 3'd7 && parts[3] != '0;
-  assign forward           = top_left_word && update_word_top == update_word_bottom;
+  assign top_left_word     = update_valid_next && (parts[0] != '0 || (update_lane_top_next != 3'd7 && parts[2] != '0));
+  assign bottom_left_word  = update_valid_next && (parts[1] != '0 || (update_lane_bottom_next != 3'd7 && parts[3] != '0));
+  assign top_right_word    = update_valid_next && update_lane_top_next == 3'd7 && parts[2] != '0;
+  assign bottom_right_word = update_valid_next && update_lane_bottom_next == 3'd7 && parts[3] != '0;
+  assign forward           = top_left_word && update_word_top_next == update_word_bottom_next;
 
   // reads in phases 0, 1, 4, 5 and writes two cycles later
+  logic       update_access_next;
   logic       update_access;
   logic [7:0] update_address;
   logic       update_write;
+  logic       update_forward;
 
   always_comb begin
-    case (phase)
-      3'd0, 3'd2: update_access = top_left_word;
-      3'd1:       update_access = bottom_left_word && !forward;
-      3'd3:       update_access = bottom_left_word;
-      3'd4, 3'd6: update_access = top_right_word;
-      default:    update_access = bottom_right_word;
+    case (phase_next)
+      3'd0, 3'd2: update_access_next = top_left_word;
+      3'd1:       update_access_next = bottom_left_word && !forward;
+      3'd3:       update_access_next = bottom_left_word;
+      3'd4, 3'd6: update_access_next = top_right_word;
+      default:    update_access_next = bottom_right_word;
     endcase
   end
 
-  assign update_address = (phase[0] ? update_word_bottom : update_word_top) + {7'd0, phase[2]};
-  assign update_write   = update_access && phase[1];
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      update_access <= 1'b0;
+      update_write  <= 1'b0;
+    end else begin
+      update_access <= update_access_next;
+      update_write  <= update_access_next && phase_next[1];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    update_address <= (phase_next[0] ? update_word_bottom_next : update_word_top_next) + {7'd0, phase_next[2]};
+    update_forward <= phase_next == 3'd2 && forward;
+  end
 
   // the bottom left word takes the sum of the top left word in phase 3 when both are the
   // same word, because its read in phase 1 came before that write; the two right words
   // can never be the same word, since both rows would have to end a word
   logic [127:0] read_word;
-  logic [127:0] written_word;
-  logic [127:0] base_word;
   logic [127:0] sum_word;
   logic [2:0]   update_lane;
   logic [15:0]  left_part;
   logic [15:0]  right_part;
 
+  // the phase 2 sum is loaded into the read word when phase 3 forwards it, so the adders start
+  // from one register; a forward needs a valid update and so a pass step in phase 2
   always_ff @(posedge clk) begin
-    if (chain_active && phase[1] != phase[0]) begin
+    if (update_forward) begin
+      read_word <= sum_word;
+    end else if (chain_active && phase[1] != phase[0]) begin
       read_word <= pass_word;
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (pass_step[2]) begin
-      written_word <= sum_word;
-    end
-  end
-
-  assign base_word   = phase == 3'd3 && forward ? written_word : read_word;
-  assign update_lane = phase[2] ? 3'd7 : (phase[0] ? update_lane_bottom : update_lane_top);
-  assign left_part   = phase[2] ? 16'd0 : (phase[0] ? parts[1] : parts[0]);
-  assign right_part  = !phase[2] && update_lane == 3'd7 ? 16'd0 : (phase[0] ? parts[3] : parts[2]);
+  // lane and parts of the next cycle
+  assign update_lane = phase_next[2] ? 3'd7 : (phase_next[0] ? update_lane_bottom_next : update_lane_top_next);
+  assign left_part   = phase_next[2] ? 16'd0 : (phase_next[0] ? parts[1] : parts[0]);
+  assign right_part  = !phase_next[2] && update_lane == 3'd7 ? 16'd0 : (phase_next[0] ? parts[3] : parts[2]);
 
   for (genvar lane = 0; lane < 8; lane++) begin : g_lane
     logic [15:0] addend;
+    logic [8:0]  low_sum;
+    logic [8:0]  high_sum;
+    logic [8:0]  high_carried;
     logic [16:0] lane_sum;
 
-    assign addend   = (update_lane == 3'(lane) ? left_part : 16'd0)
-                    | (update_lane == 3'(lane - 1) ? right_part : 16'd0);
-    assign lane_sum = {1'b0, base_word[16 * lane +: 16]} + {1'b0, addend};
+    always_ff @(posedge clk) begin
+      addend <= (update_lane == 3'(lane) ? left_part : 16'd0)
+              | (update_lane == 3'(lane - 1) ? right_part : 16'd0);
+    end
+
+    // carry select, for the long wires to the accumulators after it
+    assign low_sum      = {1'b0, read_word[16 * lane +: 8]} + {1'b0, addend[7:0]};
+    assign high_sum     = {1'b0, read_word[16 * lane + 8 +: 8]} + {1'b0, addend[15:8]};
+    assign high_carried = {1'b0, read_word[16 * lane + 8 +: 8]} + {1'b0, addend[15:8]} + 9'd1;
+    assign lane_sum     = {low_sum[8] ? high_carried : high_sum, low_sum[7:0]};
     assign sum_word[16 * lane +: 16] = lane_sum[16] ? 16'hFFFF : lane_sum[15:0];
   end
 
--- a/rtl/qp_output.sv
+++ b/rtl/qp_output.sv
@@ -54,16 +54,23 @@
   logic       skid_valid;
   logic       advance;
   logic       pop;
-  logic [1:0] queue_count;
-  logic [1:0] queue_after;
+  logic       queue_room;
 
-  assign advance     = !skid_valid;
-  assign pop         = advance && queue_valid[0];
-  assign queue_count = {1'b0, queue_valid[0]} + {1'b0, queue_valid[1]};
-  assign queue_after = queue_count + {1'b0, landing} - {1'b0, pop};
+  assign advance = !skid_valid;
+  assign pop     = advance && queue_valid[0];
 
-  // a read is issued only when the queue will have room for it
-  assign stream_read       = reading && !stream_read_blocked && queue_after <= 2'd1;
+  // a read is issued only when the queue will have room for it, written out per queue
+  // state because it feeds the accumulator chip enables
+  always_comb begin
+    case ({queue_valid[1], queue_valid[0]})
+      2'b00:   queue_room = 1'b1;
+      2'b01:   queue_room = !landing || advance;
+      2'b11:   queue_room = !landing && advance;
+      default: queue_room = !landing;
+    endcase
+  end
+
+  assign stream_read       = reading && !stream_read_blocked && queue_room;
   assign stream_reading    = reading;
 
   always_ff @(posedge clk) begin
