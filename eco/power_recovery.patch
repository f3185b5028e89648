--- a/rtl/cost_lane.sv
+++ b/rtl/cost_lane.sv
@@ -1,5 +1,5 @@
 module cost_lane (
-  input  logic         clk,
+  input  logic [3:0]   stage_clk,
   input  logic [511:0] window,
   input  logic [511:0] block,
   output logic [13:0]  sad
@@ -17,7 +17,8 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // each stage has a clock of its own, which runs only for a kept candidate
+  always_ff @(posedge stage_clk[0]) begin
     difference_q <= difference;
   end
 
@@ -46,7 +47,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[1]) begin
     quad_sum_q    <= quad_sum;
     octet_count_q <= octet_count;
   end
@@ -68,13 +69,13 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[2]) begin
     part_sum_q   <= part_sum;
     sign_count_q <= sign_count;
   end
 
   // final sum
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[3]) begin
     sad <= ({2'b00, part_sum_q[0]} + {2'b00, part_sum_q[1]})
          + ({2'b00, part_sum_q[2]} + {2'b00, part_sum_q[3]})
          + {7'b0000000, sign_count_q};
--- a/rtl/search_control.sv
+++ b/rtl/search_control.sv
@@ -376,6 +376,27 @@
     pipe_valid_q      <= {pipe_valid_q[SAD_DELAY-1:1], lane_valid};
   end
 
+  // cost lane stage clocks
+  // A stage of the lanes is clocked only when some lane keeps the candidate that the stage loads, so
+  // the lanes hold through masked strips, turns and idle cycles. A candidate's window reaches the lanes
+  // three cycles after its command, so the first stage opens on pipe_valid_q[3], registered here from
+  // pipe_valid_q[2] so that each gate's enable starts at a flop.
+  logic [3:0] lane_keep_q;
+  logic [3:0] lane_stage_clk;
+
+  always_ff @(posedge clk) begin
+    lane_keep_q <= {lane_keep_q[2:0], |pipe_valid_q[2]};
+  end
+
+  for (genvar stage = 0; stage < 4; stage++) begin : g_lane_stage
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (lane_keep_q[stage]),
+      .test_enable (1'b0),
+      .gated_clk   (lane_stage_clk[stage])
+    );
+  end
+
   // cost lanes
   logic [LANES-1:0][13:0] lane_sad;
 
@@ -389,10 +410,10 @@
     end
 
     cost_lane u_cost_lane (
-      .clk    (clk),
-      .window (lane_window),
-      .block  (block_pixels),
-      .sad    (lane_sad[lane])
+      .stage_clk (lane_stage_clk),
+      .window    (lane_window),
+      .block     (block_pixels),
+      .sad       (lane_sad[lane])
     );
   end
 
