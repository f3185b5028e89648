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
diff -ruN a/rtl/memory_bist.sv b/rtl/memory_bist.sv
--- a/rtl/memory_bist.sv
+++ b/rtl/memory_bist.sv
@@ -176,6 +176,11 @@
   end
 
   // results
+  // The TAP captures the results only while its synchronized done is 1. A reset of clk drops done at
+  // once and keeps the results, so a capture that still sees done at 1 reads them whole. A start
+  // clears them at once: it is taken within three clk cycles of the Update-DR of BIST_CONTROL, and
+  // a capture of BIST_STATUS comes at least ten tck edges later, after an instruction scan, when the
+  // TAP's synchronized done has taken the 0. March C- therefore runs from the start whatever tck does.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       start_armed <= 1'b0;
@@ -187,7 +192,6 @@
       compare_short <= 1'b0;
       error       <= '0;
       bist_done   <= 1'b0;
-      bist_fail   <= '0;
     end else begin
       start_armed <= !start_sync;
       check_long  <= issuing && !write;
@@ -214,22 +218,22 @@
     end
   end
 
-  // failing addresses, the 256-word memories keep eight bits
+  // failing addresses, the 256-word memories keep eight bits, kept through a reset like the fail bits
   logic [10:0] fail_address_long [4];
   logic [7:0]  fail_address_short [8];
 
   always_ff @(posedge clk) begin
     for (int i = 0; i < 4; i++) begin
-      if (!rst_n || start) begin
+      if (start) begin
         fail_address_long[i] <= 11'd0;
-      end else if (error[i] && !bist_fail[i]) begin
+      end else if (rst_n && error[i] && !bist_fail[i]) begin
         fail_address_long[i] <= error_address;
       end
     end
     for (int i = 0; i < 8; i++) begin
-      if (!rst_n || start) begin
+      if (start) begin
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
 
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -4,8 +4,8 @@
 ``lookahead_tb`` is the self-checking testbench of the ``lookahead`` block.
 It instantiates the RTL once as ``dut``, drives every port, and checks the outputs against words that the reference model has computed ahead of time.
 It runs in Verilator (``--binary --timing``) under the sign-off's bench, gate-level simulation, coverage and mutant checks, and each run is chosen by its ``+test`` plusarg in the design description.
-This is the release 1.3 bench, which adds the offset-limited flag (STATUS[9]) to the checks of releases 1.0 and 1.1.
-It runs from the project root on the patched copy of the sources and reads its cases from ``build/v1.3/src/tests/cases``.
+This is the release 1.4 bench, which adds the interface fixes of release 1.4 (see "Interface fixes") to the checks of releases 1.0 to 1.3.
+It runs from the project root on the patched copy of the sources and reads its cases from ``build/v1.4/src/tests/cases``.
 A run passes when it prints ``BENCH PASS`` as its last line.
 The first error prints ``ERROR`` with the time and case and ends the run with ``BENCH FAIL`` (``+max_errors=N`` lets a run go on to N errors).
 
@@ -20,9 +20,9 @@
    * - Part
      - Function
    * - Clocks
-     - ``clk`` at ``+period_ns`` (943 ps unless given), switched to ``+shift_period_ns`` for scan shift. ``reg_clk`` at 5.0 ns and ``tck`` at 20 ns, which stops low while ``trst_n`` is asserted.
+     - ``clk`` at ``+period_ns`` (943 ps unless given), switched to ``+shift_period_ns`` for scan shift. ``reg_clk`` at 5.0 ns and ``tck`` at 20 ns, which stops low while ``trst_n`` is asserted and during the last BIST run of ``+test=bist``.
    * - Stream sources
-     - One for each input stream. Each takes frames from a queue and sends them row by row, with the noise bytes past the width, optional gaps and optional format errors. The current stream source can also show a stray beat (``tuser`` 0) from a chosen ``clk`` edge while it is idle, and holds it until it is taken. Inputs change on the falling edge of ``clk``.
+     - One for each input stream. Each takes frames from a queue and sends them row by row, with the noise bytes past the width, optional gaps and optional format errors. The current stream source can also show a stray beat (``tuser`` 0) from a chosen ``clk`` edge while it is idle, and holds it until it is taken. The previous-frame stream source can show up to three stray beats with random data and ``tlast`` before or after a frame, and each must be taken within 8 ``clk`` edges of the first edge that can take it. Inputs change on the falling edge of ``clk``.
    * - Output sink
      - Drives ``out_tready`` from a stall list, a random pattern, or in mode 2 for single beats and for the beat that meets a stray beat's handshake. It compares every taken beat (``out_tdata`` and ``out_tlast``) with the expected words. A beat that changes before it is taken is an error. Beats that the case marks as held at the offset limit are counted, and the count is printed as a ``LIMIT`` line after the case.
    * - Register host
@@ -67,11 +67,11 @@
      - scan_recover
      - Six scan bursts at 2.5 ns. A ``clk`` reset released inside a burst must still hold the streams after the fourth edge, because group 0 takes only the first and the fifth. The register port in test mode (see below), then a sequence after the scan bursts.
    * - ``+test=resets``
-     - resets, reset_midpass, limit_resets, flag_resets
-     - ``rst_n`` in mid-frame, ``reg_rst_n`` with frames in the window, ``trst_n`` with ``tck`` stopped, all three together, a reset of either side in every cycle of a crossing transfer, and a ``clk`` reset during the chain after the fourth frame. Then each reset alone with a limit set: after ``rst_n`` and ``trst_n`` OFFSET_LIMIT and the new frames keep the limit, and after ``reg_rst_n`` it reads 0, the frames already started stream at their limit and the frames started later are unlimited. Then the offset-limited flag through ``reg_rst_n``, ``trst_n`` and ``rst_n``.
+     - resets, reset_midpass, limit_resets, flag_resets, reset_crossing
+     - ``rst_n`` in mid-frame, ``reg_rst_n`` with frames in the window, ``trst_n`` with ``tck`` stopped, all three together, a reset of either side in every cycle of a crossing transfer, and a ``clk`` reset during the chain after the fourth frame. Then each reset alone with a limit set: after ``rst_n`` and ``trst_n`` OFFSET_LIMIT and the new frames keep the limit, and after ``reg_rst_n`` it reads 0, the frames already started stream at their limit and the frames started later are unlimited. Then the offset-limited flag through ``reg_rst_n``, ``trst_n`` and ``rst_n``. Then STATUS and PERF_BLOCK reads and CONTROL clears met by ``rst_n`` (see "Interface fixes").
    * - ``+test=bist +sram_fault=u_band_1,201,130``
      - bist_recover
-     - BIST through the TAP finds exactly the planted fault, runs for the 20,480 accesses of March C-, stalls both streams and sets STATUS[6]. A start left at 1 does not run again after ``rst_n``, and a run survives ``trst_n``.
+     - BIST through the TAP finds exactly the planted fault, runs for the 20,480 accesses of March C-, stalls both streams and sets STATUS[6]. A start left at 1 does not run again after ``rst_n``, and a run survives ``trst_n``. Then BIST_STATUS captures met by ``rst_n``, a capture right after a start, and a run with ``tck`` stopped after its start, after which both streams must take beats with ``tck`` still stopped (see "Interface fixes").
    * - ``+test=bist_fault +sram_fault=u_frame_store_2,1234,17``
      -
      - A fault in a 2,048-word memory, Test-Logic-Reset through ``tms``, and a BIST run under test mode (see below).
@@ -88,8 +88,8 @@
      - flat, limit_workload
      - Flat and black pictures, where the intra cost is held at 1. Then the workload with a limit of 1.5 QP (0x18), which binds on 139 of its 336 blocks.
    * - ``+test=sequences``
-     - sequences, limit_drain, flag_drain, flag_race
-     - Sequences of 1, 3 and 6 frames, each drained, and the format error from a stray beat, a wrong ``tlast`` and a wrong ``tuser``. Then a drain of four frames with limits of 0, 0x0C, 0x02 and 0x07 after OFFSET_LIMIT was set to 0x01, and a next sequence at 0x01. Then the flag through drains and the end of a sequence, CONTROL[1] with and without CONTROL[0], and clears met by limited beats.
+     - sequences, limit_drain, flag_drain, flag_race, stray_reference
+     - Sequences of 1, 3 and 6 frames, each drained, and the format error from a stray beat, a wrong ``tlast`` and a wrong ``tuser``. Then a drain of four frames with limits of 0, 0x0C, 0x02 and 0x07 after OFFSET_LIMIT was set to 0x01, and a next sequence at 0x01. Then the flag through drains and the end of a sequence, CONTROL[1] with and without CONTROL[0], and clears met by limited beats. Then stray beats on the previous-frame stream (see "Interface fixes").
    * - ``+test=midwrite``
      - registers, midwrite, limit_registers, limit_midwrite, limit_snapshot
      - Reset values, field masks, read-only and unlisted addresses, back-to-back writes and ``reg_rst_n`` alone, then strength, refresh column and size written while frames are in the window. Then the reset value, mask and neighbours of OFFSET_LIMIT, a new limit after every frame start with frames in the window, and writes that meet a snapshot.
@@ -246,6 +246,86 @@
 On the stitched netlist the shift and bist_fault runs passed from a random start and from all ones, and so did the workload from a random start.
 On the synthesized netlist, where the shift part ran, the shift run passed from two random starts and from all ones, and the bist_fault run from a random start.
 
+Interface fixes
+~~~~~~~~~~~~~~~
+
+Release 1.4 fixes three places where the RTL did not follow the interface.
+The bench already has the twelve runs that the sign-off allows, so each check is added to an existing run, and the design descriptions keep their plusargs.
+
+``stray_reference`` (``+test=sequences``) sends frames of 16 x 18 pixels, one beat a row and 18 beats a frame on each stream, with STRENGTH 0x70 and REFRESH 0.
+In its first sequence of five frames, two stray beats come on the previous-frame stream after the rows of frame 0 and before those of frame 1.
+After a reset of ``clk`` the second sequence has three stray beats before its first frame, a stray beat on the current stream before its second frame and one stray beat after its last frame.
+The third sequence has stray beats on both streams before its first frame and two after its last.
+Every stray beat on the previous-frame stream must be taken within 8 ``clk`` edges, every output word must equal the model's for the correct pictures, and the STATUS read after each drain must show the format error.
+The generator asserts that the propagated frames after the stray beats carry offsets, so a picture taken out of step changes the output.
+The case prints a ``STRAY`` line with the number of stray beats and the longest wait, which was 3 edges for each of the 9 beats.
+
+``reset_crossing`` (``+test=resets``) asserts ``rst_n`` at a delay after ``reg_req`` rises, swept from 0 to 40 ns over three kinds of crossing transfer.
+``apply_resets`` places each assertion a quarter period after the next ``clk`` edge.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Transfer
+     - Value before the reset
+     - Step
+     - Trials
+     - Outcome on the fixed RTL
+   * - STATUS read
+     - 0x100, the format error set by a stray beat on the current stream, window empty
+     - 0.7 ns
+     - 58
+     - 0 up to 4.2 ns, 0x100 from 4.9 ns
+   * - PERF_BLOCK read
+     - 372, after one frame of 16 x 8 that the reset drops
+     - 2.1 ns
+     - 20
+     - 0 up to 2.1 ns, 372 from 4.2 ns
+   * - CONTROL clear
+     - format error set
+     - 0.7 ns
+     - 58
+     - every clear acknowledged
+
+A read must return either the value from before the reset or, if it is acknowledged only after the release of ``rst_n``, the value after the release, which is 0 for both registers.
+The ``clk`` domain takes a request within one ``reg_clk`` cycle and four ``clk`` edges of ``reg_req`` (the request flop and the two-flop synchronizer), 8.8 ns at 943 ps, so a reset asserted later must leave the value from before it.
+Along the sweep the outcome must change once, from the value after the release to the value from before, and both must be seen.
+After each clear STATUS must read 0, and a new stray beat must then set the format error again, so that no clear acts after its acknowledge.
+A clear taken twice across the reset cannot be told apart at the ports otherwise, because the reset clears the format error too.
+Each sweep prints a ``CROSS`` line with the trials on each side.
+
+The ``bist`` run continues with seven trials of a BIST_STATUS capture met by ``rst_n``.
+Each trial runs BIST to completion on the planted fault, and from Run-Test/Idle the TAP then enters Select-DR-Scan and Capture-DR on the next two rising ``tck`` edges.
+``rst_n`` alone is asserted from 46 ns before the capture edge to 2 ns after it in steps of 8 ns, which covers both edges of the TAP's done synchronizer.
+The capture must equal the result of the run or be all 0, and a capture after the reset must be all 0.
+On the fixed RTL three captures showed the result and four were cleared, as the ``CAPTURE`` line reports.
+Then a start is followed by a capture as soon as the TAP allows, which must show the result or 0, and the run must find the planted fault again.
+That capture comes 12 ``tck`` edges after Update-DR, because the instruction must change from BIST_CONTROL to BIST_STATUS in between, and so the RTL clears the results at the start itself, within three ``clk`` cycles of Update-DR.
+Then ``bist_tck_stopped`` starts a second run after that finished one, takes the TAP to Run-Test/Idle for two more rising ``tck`` edges and stops ``tck`` low.
+With ``tck`` stopped, STATUS[6], read over the register port, must fall between 20,480 and 21,480 ``clk`` cycles after the start, as in the first run, and both streams, shown beats with ``tuser`` at 0 while the intake waits for a frame, must each take one within 100 cycles; the stream models do not count these beats.
+When ``tck`` runs again, BIST_STATUS must show the planted fault, and ``bist_recover`` ends the run.
+The run is now about 361 us long at 943 ps, within its watchdog of 600 us.
+
+The planted faults in ``eco/fixes_faults`` each put one of the three defects back into the fixed RTL.
+With ``signoff run signoff/lookahead_release14.toml --only design,bench,faults -j 6`` the bench passed (17 of 17 items) and all 20 faults failed it (712 s), each of the three below in one run.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 24 40 36
+
+   * - Fault
+     - Change
+     - First failure
+   * - stray_reference_beat
+     - The previous-frame stream takes a stray beat as the first beat of the next frame.
+     - stray_reference, the first stray beat waits 2,249 cycles for ``ref_tready``
+   * - crossing_take_in_reset
+     - A crossing request is taken again in every cycle of a reset of ``clk``.
+     - reset_crossing, a STATUS read returns 0 in a reset asserted 7.2 ns after ``reg_req``
+   * - bist_results_cleared
+     - A reset of ``clk`` clears the fail bits as it drops done.
+     - bist, a capture 13.3 ns after the assertion of ``rst_n`` shows done and the failing address of memory 9 with every fail bit at 0
+
 Mutant draws
 ------------
 
diff -ruN a/tb/lookahead_tb.sv b/tb/lookahead_tb.sv
--- a/tb/lookahead_tb.sv
+++ b/tb/lookahead_tb.sv
@@ -36,6 +36,7 @@
   localparam logic [7:0] OP_SNAPSHOT_WRITE = 8'h12;
   localparam logic [7:0] OP_POLL_STATUS = 8'h13;
   localparam logic [7:0] OP_CLEAR_RACE = 8'h14;
+  localparam logic [7:0] OP_CROSS_RESET = 8'h15;
 
   // instructions
   localparam logic [3:0] IR_CAPTURE = 4'b0001;
@@ -49,6 +50,9 @@
   // latency of a configuration write that no snapshot holds, as reg_transfer counts it
   localparam int WRITE_LATENCY = 4;
 
+  // clk edges from a stray beat on the previous-frame stream to its drop, which no frame may hold up
+  localparam int STRAY_DROP_CYCLES = 8;
+
   localparam real REG_CLK_NS = 5.0;
 
   // ports
@@ -140,6 +144,7 @@
   bit tck_running = 1'b0;
   bit powered_up = 1'b0;
   bit cur_tvalid_force = 1'b0;
+  bit ref_tvalid_force = 1'b0;
   real func_period_ns = 0.943;
   real shift_period_ns = 2.5;
   real clk_low_ns = 0.471;
@@ -200,7 +205,7 @@
       "workload": limit_us = 600;
       "shift": limit_us = 60;
       "resets": limit_us = 500;
-      "bist": limit_us = 250;
+      "bist": limit_us = 600;
       "bist_fault": limit_us = 150;
       "stall": limit_us = 1300;
       "tall": limit_us = 300;
@@ -254,8 +259,15 @@
     logic last_next = 1'b0;
     wire ready = (s == 0) ? cur_tready : ref_tready;
     wire valid = (s == 0) ? cur_tvalid : ref_tvalid;
+    wire forced = (s == 0) ? cur_tvalid_force : ref_tvalid_force;
     bit timing_row = 1'b0;
     longint unsigned row_start_cycle = 0;
+    int strays_before = 0;
+    int strays_after = 0;
+    bit stray_shown = 1'b0;
+    longint unsigned stray_shown_cycle = 0;
+    int stray_wait_most = 0;
+    int strays_taken = 0;
 
     always @(posedge clk) begin
       if (stream_abort) begin
@@ -264,6 +276,7 @@
         junk = 1'b0;
         valid_next = 1'b0;
         timing_row = 1'b0;
+        stray_shown = 1'b0;
         accepted = 0;
         queued = 0;
         started = 0;
@@ -273,11 +286,22 @@
             stray_pending = 1'b0;
             stray_met = out_tvalid && out_tready;
           end
-        end else if (valid && ready) begin
+        end else if (valid && ready && !forced) begin
           accepted++;
           valid_next = 1'b0;
           if (junk) begin
             junk = 1'b0;
+          end else if (stray_shown) begin
+            stray_shown = 1'b0;
+            strays_taken++;
+            if (int'(cycle - stray_shown_cycle) > stray_wait_most) stray_wait_most = int'(cycle - stray_shown_cycle);
+            if (cycle - stray_shown_cycle > STRAY_DROP_CYCLES) begin
+              fail($sformatf("a stray beat on the previous-frame stream waited %0d cycles for ref_tready",
+                             cycle - stray_shown_cycle));
+            end
+            if (strays_before != 0) strays_before--;
+            else strays_after--;
+            if (row == int'(active.height) && strays_after == 0) busy = 1'b0;
           end else begin
             if (row == 0 && beat == 0) begin
               started++;
@@ -301,7 +325,7 @@
                 end
               end
             end
-            if (row == int'(active.height)) busy = 1'b0;
+            if (row == int'(active.height) && strays_after == 0) busy = 1'b0;
           end
         end
         if (!valid_next) begin
@@ -312,6 +336,8 @@
             beat = 0;
             per_row = (int'(active.width) + 15) / 16;
             junk = (s == 0) && active.flags[0];
+            strays_before = (s == 1) ? int'(active.flags[4:3]) : 0;
+            strays_after = (s == 1) ? int'(active.flags[6:5]) : 0;
           end
           if (busy && !(gap_percent[s] != 0 && $urandom_range(99) < gap_percent[s])) begin
             valid_next = 1'b1;
@@ -319,6 +345,12 @@
               data_next = pixels[active.offset];
               user_next = 1'b0;
               last_next = 1'b0;
+            end else if (strays_before != 0 || row == int'(active.height)) begin
+              data_next = {$urandom, $urandom, $urandom, $urandom};
+              user_next = 1'b0;
+              last_next = 1'($urandom_range(1));
+              stray_shown = 1'b1;
+              stray_shown_cycle = cycle + 1;
             end else begin
               data_next = pixels[int'(active.offset) + row * per_row + beat];
               user_next = (row == 0 && beat == 0);
@@ -337,12 +369,12 @@
       if (s == 0) begin
         cur_tvalid <= valid_next || cur_tvalid_force || stray_pending;
         cur_tdata <= data_next;
-        cur_tuser <= user_next && !stray_pending;
+        cur_tuser <= user_next && !stray_pending && !cur_tvalid_force;
         cur_tlast <= last_next && !stray_pending;
       end else begin
-        ref_tvalid <= valid_next;
+        ref_tvalid <= valid_next || ref_tvalid_force;
         ref_tdata <= data_next;
-        ref_tuser <= user_next;
+        ref_tuser <= user_next && !ref_tvalid_force;
         ref_tlast <= last_next;
       end
     end
@@ -717,12 +749,12 @@
     frame_t entry;
     entry.width = size[15:0];
     entry.height = size[31:16];
-    entry.flags = flags;
+    entry.flags = flags & 8'h07;
     entry.offset = current;
     stream[0].queue.push_back(entry);
     stream[0].queued++;
     entry.offset = previous;
-    entry.flags = '0;
+    entry.flags = flags & 8'h78;
     stream[1].queue.push_back(entry);
     stream[1].queued++;
   endtask
@@ -975,10 +1007,150 @@
     end
   endtask
 
+  // a stray beat on the idle current stream, which sets the format error
+  task automatic format_error_beat;
+    longint unsigned start;
+    stray_edge = cycle + 2;
+    start = cycle;
+    while (stray_pending || cycle < stray_edge) begin
+      @(posedge clk);
+      if (cycle - start > 200) begin
+        fail("stray beat on the current stream not taken");
+        return;
+      end
+    end
+    wait_cycles(4);
+  endtask
+
+  // A crossing transfer raised at t meets rst_n asserted at t + delay. A read must return the value from
+  // before the reset, or, where the reset came first, wait for the release and return the value of then.
+  // The clk domain takes a request within one reg_clk cycle and four clk edges of reg_req (the request flop
+  // and the two-flop synchronizer), so a later reset must leave the value from before it.
+  localparam int CROSS_STATUS = 0;
+  localparam int CROSS_PERF_BLOCK = 1;
+  localparam int CROSS_CLEAR = 2;
+
+  task automatic cross_reset_sweep(input int kind, input logic [31:0] current, input logic [31:0] previous,
+                                   input logic [31:0] size);
+    logic [7:0] address;
+    logic [31:0] mask;
+    logic [31:0] held;
+    logic [31:0] data;
+    int latency;
+    real step_ns;
+    real taken_by_ns;
+    real span_ns;
+    real request_ns;
+    real assert_ns;
+    real release_ns;
+    real ack_ns;
+    int trials = 0;
+    int first_before = -1;
+    int last_after = -1;
+    string transfer;
+    address = (kind == CROSS_PERF_BLOCK) ? PERF_BLOCK : (kind == CROSS_STATUS) ? STATUS : CONTROL;
+    mask = (kind == CROSS_PERF_BLOCK) ? 32'h0000_FFFF : STATUS_IDLE_MASK;
+    transfer = (kind == CROSS_PERF_BLOCK) ? "PERF_BLOCK read" : (kind == CROSS_STATUS) ? "STATUS read" : "CONTROL clear";
+    step_ns = (kind == CROSS_PERF_BLOCK) ? 2.1 : 0.7;
+    taken_by_ns = REG_CLK_NS + 4.0 * (clk_low_ns + clk_high_ns);
+    span_ns = 8.0 * REG_CLK_NS;
+    for (int trial = 0; real'(trial) * step_ns <= span_ns; trial++) begin
+      bit reset_first;
+
+      // the value to be read
+      if (kind == CROSS_PERF_BLOCK) begin
+        queue_frame(8'h00, current, previous, size);
+        wait_streams();
+        held = '0;
+        for (int poll = 0; poll < 40 && held[15:0] == 0; poll++) begin
+          wait_cycles(100);
+          reg_read_word(PERF_BLOCK, held);
+        end
+        if (held[15:0] == 0) begin
+          fail("PERF_BLOCK reads 0 after a frame");
+          return;
+        end
+      end else begin
+        format_error_beat();
+        reg_expect(STATUS, 32'h100, STATUS_IDLE_MASK);
+        held = 32'h100;
+      end
+
+      request_ns = 0.0;
+      assert_ns = 0.0;
+      release_ns = 0.0;
+      ack_ns = 0.0;
+      fork
+        reg_transfer(kind == CROSS_CLEAR, address, 32'h2, data, latency);
+        begin
+          @(posedge reg_req);
+          request_ns = $realtime;
+          #(real'(trial) * step_ns);
+          fork
+            apply_resets(3'b001);
+            begin
+              @(negedge rst_n);
+              assert_ns = $realtime;
+            end
+          join
+          release_ns = $realtime;
+        end
+        begin
+          @(posedge reg_req);
+          @(posedge reg_ack);
+          ack_ns = $realtime;
+        end
+      join
+      trials++;
+      if (latency < 0) begin
+        fail($sformatf("%s lost by a clk reset %0.1f ns after reg_req", transfer, assert_ns - request_ns));
+        return;
+      end
+
+      // the reset ends the clear's effect either way, so the clear must be taken once and no later
+      if (kind == CROSS_CLEAR) begin
+        reg_expect(STATUS, 32'h0, STATUS_IDLE_MASK);
+        format_error_beat();
+        reg_expect(STATUS, 32'h100, STATUS_IDLE_MASK);
+        continue;
+      end
+
+      reset_first = (data & mask) !== (held & mask);
+      if (reset_first && (data & mask) !== 32'h0) begin
+        fail($sformatf("%s returned %08h across a clk reset %0.1f ns after reg_req, expected %08h or 0", transfer,
+                       data, assert_ns - request_ns, held & mask));
+      end else if (reset_first && ack_ns < release_ns) begin
+        fail($sformatf("%s returned the in-reset value %08h at %0.1f ns, in a clk reset from %0.1f to %0.1f ns after reg_req",
+                       transfer, data, ack_ns - request_ns, assert_ns - request_ns, release_ns - request_ns));
+      end else if (reset_first && assert_ns - request_ns > taken_by_ns) begin
+        fail($sformatf("%s returned %08h after a clk reset %0.1f ns after reg_req, by when the clk domain had taken it",
+                       transfer, data, assert_ns - request_ns));
+      end else if (reset_first && first_before >= 0) begin
+        fail($sformatf("%s returned %08h after a clk reset %0.1f ns after reg_req, where an earlier reset left %08h",
+                       transfer, data, assert_ns - request_ns, held & mask));
+      end
+      if (errors != 0) return;
+      if (!reset_first && first_before < 0) first_before = trials;
+      if (reset_first) last_after = trials;
+
+      // reads after the release
+      reg_expect(STATUS, 32'h0, STATUS_IDLE_MASK);
+      if (kind == CROSS_PERF_BLOCK) reg_expect(PERF_BLOCK, 32'h0, 32'h0000_FFFF);
+    end
+    if (kind == CROSS_CLEAR) begin
+      reg_write_word(CONTROL, 32'h2);
+      $display("CROSS %0d %ss, each met by a clk reset 0 to %0.1f ns after reg_req", trials, transfer, span_ns);
+    end else begin
+      $display("CROSS %0d %ss of %08h with a clk reset 0 to %0.1f ns after reg_req, the value after the release to trial %0d and the value before from trial %0d",
+               trials, transfer, held & mask, span_ns, last_after, first_before);
+      if (last_after < 0 || first_before < 0) fail($sformatf("the clk resets did not cross the take of the %s", transfer));
+    end
+  endtask
+
   task automatic load_case(input string name);
     string folder;
     case_name = name;
-    folder = {"build/v1.3/src/tests/cases/", name, "/"};
+    folder = {"build/v1.4/src/tests/cases/", name, "/"};
     for (int i = 0; i < STALL_DEPTH; i++) stalls[i] = {32'hFFFF_FFFF, 32'h0};
     $readmemh({folder, "script.hex"}, script);
     $readmemh({folder, "pixels.hex"}, pixels);
@@ -1010,6 +1182,8 @@
     gap_percent[1] = 0;
     sink_enable = 1'b1;
     intake_empty_frame = 1'b1;
+    stream[1].strays_taken = 0;
+    stream[1].stray_wait_most = 0;
     start = cycle;
     for (int pc = 0; pc < SCRIPT_DEPTH; pc++) begin
       op = script[pc];
@@ -1030,6 +1204,10 @@
           end
           $display("FLAG %s STATUS[9] bound to 0 in %0d reads, to 1 in %0d, free in %0d", name,
                    flag_reads[0] - flag_start[0], flag_reads[1] - flag_start[1], flag_reads[2] - flag_start[2]);
+          if (stream[1].strays_taken != 0) begin
+            $display("STRAY %s %0d stray beats dropped from the previous-frame stream, each within %0d cycles", name,
+                     stream[1].strays_taken, stream[1].stray_wait_most);
+          end
           sink_enable = 1'b0;
           return;
         end
@@ -1061,6 +1239,7 @@
         OP_SNAPSHOT_WRITE: snapshot_write(a[7:0], b, int'(c));
         OP_POLL_STATUS: poll_status(int'(b));
         OP_CLEAR_RACE: clear_race();
+        OP_CROSS_RESET: cross_reset_sweep(int'(a), b, c, d);
         default: begin
           fail($sformatf("unknown script operation %02h at %0d", code, pc));
           return;
@@ -1192,6 +1371,126 @@
     expect_bist_running(1'b0);
   endtask
 
+  // BIST_STATUS captured while rst_n clears a result with a failure. The TAP enters Select-DR-Scan and
+  // Capture-DR on the two rising tck edges after the one in Run-Test/Idle, and rst_n is asserted from 46 ns
+  // before the capture edge to just after it, which covers both edges of the TAP's done synchronizer. Each
+  // capture must show the whole result or nothing.
+  task automatic bist_reset_capture;
+    logic [STATUS_BITS-1:0] value;
+    logic [STATUS_BITS-1:0] result;
+    longint unsigned cycles;
+    int memory;
+    int address;
+    int kept = 0;
+    int cleared = 0;
+    planted_fault(memory, address);
+    tap_logic_reset();
+    for (int offset = -46; offset <= 2; offset += 8) begin
+      real capture_ns;
+      real assert_ns;
+      bist_start(1'b1, 1'b0);
+      bist_wait(result, cycles);
+      bist_check(result, memory, address);
+      if (errors != 0) return;
+
+      @(negedge tck);
+      capture_ns = $realtime + 50.0;
+      fork
+        bist_status(value);
+        begin
+          #(real'(50 + offset));
+          fork
+            apply_resets(3'b001);
+            begin
+              @(negedge rst_n);
+              assert_ns = $realtime;
+            end
+          join
+        end
+      join
+      if (value === result) begin
+        kept++;
+      end else if (value === '0) begin
+        cleared++;
+      end else begin
+        fail($sformatf("BIST_STATUS %h captured with rst_n asserted %0.1f ns from the capture edge, a result is %h",
+                       value, assert_ns - capture_ns, result));
+        return;
+      end
+
+      // a later capture shows the reset
+      bist_status(value);
+      if (value !== '0) fail($sformatf("BIST_STATUS %h after a reset of clk", value));
+      bist_start(1'b0, 1'b1);
+    end
+    $display("CAPTURE %0d BIST_STATUS captures across rst_n, %0d with the result and %0d cleared", kept + cleared,
+             kept, cleared);
+    if (kept == 0 || cleared == 0) fail("the rst_n assertions did not cross the capture");
+
+    // a start and a capture as soon as the TAP allows, on a finished result
+    bist_start(1'b1, 1'b0);
+    bist_wait(result, cycles);
+    bist_check(result, memory, address);
+    bist_start(1'b0, 1'b1);
+    bist_start(1'b1, 1'b0);
+    tap_instruction(BIST_STATUS);
+    bist_status(value);
+    if (value !== result && value !== '0) begin
+      fail($sformatf("BIST_STATUS %h captured at once after a start, a result is %h", value, result));
+    end
+    bist_wait(value, cycles);
+    bist_check(value, memory, address);
+    bist_start(1'b0, 1'b1);
+  endtask
+
+  // Beats with tuser at 0 on both streams while the intake waits for a frame, which each stream must take
+  // and drop within count cycles. Each pair of tvalid and tready is read half-way through the low phase,
+  // as the next rising edge samples it, and the stream models do not count these beats.
+  task automatic expect_streams_taking(input int count);
+    bit cur_taken = 1'b0;
+    bit ref_taken = 1'b0;
+    int waited = 0;
+    cur_tvalid_force = 1'b1;
+    ref_tvalid_force = 1'b1;
+    while (waited < count && !(cur_taken && ref_taken)) begin
+      @(negedge clk);
+      #(clk_low_ns / 2.0);
+      if (cur_tvalid && cur_tready) cur_taken = 1'b1;
+      if (ref_tvalid && ref_tready) ref_taken = 1'b1;
+      waited++;
+    end
+    @(posedge clk);
+    #(clk_high_ns / 2.0);
+    cur_tvalid_force = 1'b0;
+    ref_tvalid_force = 1'b0;
+    $display("STREAMS after BIST: current stream %0s, previous-frame stream %0s, within %0d cycles",
+             cur_taken ? "took a beat" : "took none", ref_taken ? "took a beat" : "took none", waited);
+    if (!cur_taken || !ref_taken) fail($sformatf("an input stream took no beat in %0d cycles after BIST", count));
+  endtask
+
+  // A second run, started after a finished one, with tck stopped low in Run-Test/Idle two edges after the
+  // Update-DR. With tck still stopped, STATUS[6] must fall within the bound of bist_duration_check and both
+  // streams must then take beats. When tck runs again, the run must show the planted fault.
+  task automatic bist_tck_stopped;
+    logic [STATUS_BITS-1:0] value;
+    longint unsigned cycles;
+    int memory;
+    int address;
+    planted_fault(memory, address);
+    bist_start(1'b1, 1'b0);
+    tap_idle(2);
+    tck_running = 1'b0;
+    wait (tck == 1'b0);
+    $display("TCKSTOP second BIST run started at cycle %0d, tck stopped", bist_start_cycle);
+    bist_duration_check();
+    expect_bist_running(1'b0);
+    expect_streams_taking(100);
+    tck_running = 1'b1;
+    bist_wait(value, cycles);
+    bist_check(value, memory, address);
+    bist_start(1'b0, 1'b1);
+  endtask
+
   // the memory models plant the fault named by +sram_fault, memory -1 without one
   task automatic planted_fault(output int memory, output int address);
     string fault;
@@ -1436,9 +1735,12 @@
         run_case("reset_midpass");
         run_case("limit_resets");
         run_case("flag_resets");
+        run_case("reset_crossing");
       end
       "bist": begin
         bist_test();
+        bist_reset_capture();
+        bist_tck_stopped();
         run_case("bist_recover");
       end
       "bist_fault": bist_fault_test();
@@ -1465,6 +1767,7 @@
         run_case("limit_drain");
         run_case("flag_drain");
         run_case("flag_race");
+        run_case("stray_reference");
       end
       "midwrite": begin
         run_case("registers");
diff -ruN a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -39,6 +39,7 @@
 OP_SNAPSHOT_WRITE = 0x12
 OP_POLL_STATUS = 0x13
 OP_CLEAR_RACE = 0x14
+OP_CROSS_RESET = 0x15
 
 # reset selection of OP_RESET
 RESET_CLK = 1
@@ -51,12 +52,22 @@
 FLAG_BAD_TLAST = 2
 FLAG_BAD_TUSER = 4
 
+
+# stray beats (tuser 0) on the previous-frame stream, before and after the frame's own beats
+def ref_strays(before=0, after=0):
+    return (before << 3) | (after << 5)
+
 # sweep kinds of OP_SWEEP
 SWEEP_CLK_CONTROL = 0
 SWEEP_CLK_STATUS = 1
 SWEEP_REG_CONTROL = 2
 SWEEP_REG_STATUS = 3
 
+# transfers that the testbench sweeps against a clk reset
+CROSS_STATUS = 0
+CROSS_PERF_BLOCK = 1
+CROSS_CLEAR = 2
+
 # array sizes of the testbench
 SCRIPT_DEPTH = 1024
 PIXEL_DEPTH = 8192
@@ -639,6 +650,61 @@
     return case
 
 
+def stray_reference():
+    """Stray beats on the previous-frame stream between frames, before the first frame after a reset and after the
+    last frame of a sequence. Each is dropped and sets the format error, and the pictures stay in step."""
+    case = Case("stray_reference", 3030)
+    width, height = 16, 18
+    case.write(FRAME_SIZE, frame_size(width, height))
+    case.write(STRENGTH, 0x70)
+    case.write(REFRESH, 0)
+    frames = panning(case.rng, width, height, [(3, 1), (-2, 2), (4, -1), (-3, -2), (2, 3)])
+    sequence(case, frames, [0, ref_strays(before=2), 0, 0, 0])
+    case.drain()
+    case.require(len(case.output_frames) == 5, "five frames streamed")
+    case.require(all(any(offset != 0 for offset in case.offsets(frame)) for frame in range(1, 4)),
+                 "every propagated frame after the stray beats must carry offsets")
+    case.write(CONTROL, 2)
+    case.read(STATUS, 0, STATUS_IDLE_MASK)
+
+    # before the first frame after a reset, after the last, and a stray beat on the current stream
+    case.reset(RESET_CLK)
+    frames = panning(case.rng, width, height, [(-4, 1), (2, -3), (3, 2), (-1, 4)])
+    sequence(case, frames, [ref_strays(before=3), FLAG_JUNK_BEAT, 0, ref_strays(after=1)])
+    case.drain()
+    case.require(len(case.output_frames) == 9, "four more frames streamed")
+    case.write(CONTROL, 2)
+    case.read(STATUS, 0, STATUS_IDLE_MASK)
+
+    # a stray beat on each stream with the window empty
+    case.write(FRAME_SIZE, frame_size(width, height))
+    sequence(case, frames[0:3], [FLAG_JUNK_BEAT | ref_strays(before=1), ref_strays(after=2)])
+    case.drain()
+    return case
+
+
+def reset_crossing():
+    """STATUS and PERF_BLOCK reads and CONTROL clears that meet a clk reset, swept by the testbench over the
+    crossing. The PERF_BLOCK trials each start one frame of 16 x 8, which the reset drops."""
+    case = Case("reset_crossing", 3131)
+    case.write(FRAME_SIZE, frame_size(16, 8))
+    case.write(STRENGTH, 0x40)
+    pictures = panning(case.rng, 16, 8, [(2, 1)])
+    probe = LookaheadModel()
+    probe.write_register(FRAME_SIZE, frame_size(16, 8))
+    case.require(probe.frame(pictures[1].tolist(), pictures[0].tolist()) == [], "a lone frame must not stream")
+    current, previous = case.image(pictures[1]), case.image(pictures[0])
+    for kind in (CROSS_STATUS, CROSS_PERF_BLOCK, CROSS_CLEAR):
+        case.op(OP_CROSS_RESET, kind, current, previous, frame_size(16, 8))
+        case.model.reset()
+
+    # a sequence after the sweeps
+    case.write(FRAME_SIZE, frame_size(16, 16))
+    sequence(case, panning(case.rng, 16, 16, [(2, -1), (-3, 2)]))
+    case.drain()
+    return case
+
+
 def registers():
     case = Case("registers", 1111)
     case.read(CAPABILITY, VERSION << 8, 0xFFFFFFF0)
@@ -1316,7 +1382,7 @@
     builders = [workload, resets, reset_midpass, stall_boundary, stall_partial, stall_sweep, tall, tall_reach,
                 edges_odd, edges_wide, flat, sequences, registers, midwrite, saturate, contrast,
                 limit_registers, limit_workload, limit_midwrite, limit_snapshot, limit_drain, limit_resets, limit_edges,
-                flag_frames, flag_stall, flag_drain, flag_resets, flag_race]
+                flag_frames, flag_stall, flag_drain, flag_resets, flag_race, stray_reference, reset_crossing]
     if CASES.exists():
         shutil.rmtree(CASES)
     small = [small_pair("scan_recover", 1414), small_pair("bist_recover", 1515)]
