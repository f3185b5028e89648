--- a/rtl/cost_lane.sv
+++ b/rtl/cost_lane.sv
@@ -2,6 +2,7 @@
   input  logic         clk,
   input  logic [511:0] window,
   input  logic [511:0] block,
+  input  logic         keep_next,
   output logic [13:0]  sad
 );
 
@@ -17,7 +18,26 @@
     end
   end
 
+  // each stage is clocked only for a candidate that the search keeps, so it
+  // holds through masked and idle cycles; the keep bits are registered here,
+  // one per stage, so that each gate's enable starts at a flop
+  logic [3:0] keep_q;
+  logic [3:0] stage_clk;
+
   always_ff @(posedge clk) begin
+    keep_q <= {keep_q[2:0], keep_next};
+  end
+
+  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (keep_q[stage]),
+      .test_enable (1'b0),
+      .gated_clk   (stage_clk[stage])
+    );
+  end
+
+  always_ff @(posedge stage_clk[0]) begin
     difference_q <= difference;
   end
 
@@ -46,7 +66,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge stage_clk[1]) begin
     quad_sum_q    <= quad_sum;
     octet_count_q <= octet_count;
   end
@@ -68,13 +88,13 @@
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
@@ -388,11 +388,13 @@
       end
     end
 
+    // a candidate's window reaches the lane three cycles after its command
     cost_lane u_cost_lane (
-      .clk    (clk),
-      .window (lane_window),
-      .block  (block_pixels),
-      .sad    (lane_sad[lane])
+      .clk       (clk),
+      .window    (lane_window),
+      .block     (block_pixels),
+      .keep_next (pipe_valid_q[2][lane]),
+      .sad       (lane_sad[lane])
     );
   end
 
