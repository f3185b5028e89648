Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working from the requirements and the plan alone.
Each finding below is a failing case that they worked through the plan, with the fix that was taken and the test or run that covers it.
A second reading of the plan raised the cases C1 to C5. Each of them is also planted as a deliberate bug in tests/faults, which the sign-off's fault check requires the bench to catch.
Bench runs are named by their ``+test`` plusarg (see design.json).

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - high
     - The passes after frame *n* take 48,960 cycles, and the search of *n* + 1 would overwrite the slot of *n* - 3 before the output has read it.
     - The search waits for the passes and then writes behind the output, block by block, under an interlock that holds it while ``out_tready`` is low.
     - ``+test=stall``: ``out_tready`` held low across a frame boundary, every offset checked against the model.
   * - O2
     - medium
     - With two top-line buffers, the intake overwrites the line that the last block of a block row still reads.
     - Three top-line buffers in the band's spare words, indexed by block row mod 3.
     - ``+test=tall``: a frame of five block rows with distinct rows, every offset checked.
   * - O3
     - medium
     - 1080p has 270 rows, so the last block row has 6 rows and the intake would wait for rows that never come.
     - The intake repeats the last row and column up to the block grid in both memories, and masking uses the padded size.
     - ``+test=edges``: width and height that are not multiples of 8.
   * - O4
     - medium
     - A flat block beside flat neighbors has an intra cost of 0, which divides in propagation and output.
     - The intra cost is stored as at least 1, and the zero floor is decided before the divide.
     - ``+test=flat``: a black frame and a flat band beside moving edges.
   * - O5
     - medium
     - If four lanes give too many cells, three lanes would miss a 600-cycle block limit.
     - The limit is 2,400 lane-cycles a block, and CAPABILITY gives the lane count.
     - ``+test=workload``: ``FIGURE lanes`` and ``FIGURE block_cycles``, held by the goal ``block_lane_cycles``.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - high
     - Accumulators hold random data at power-up, and a reset in mid-pass leaves half-cleared words, which the first pass would read as propagate values.
     - Each frame's accumulator words are cleared during its search, and a reset of ``clk`` empties the window.
     - ``+test=resets`` (a reset of ``clk`` in mid-pass, then a checked sequence), and the gate-level runs from random starts.
   * - L2
     - high
     - Nothing marks the end of a sequence, so its last three frames are never streamed.
     - An end-of-sequence request drains the window with two passes, one and none.
     - ``+test=sequences``: sequences of 1, 3 and 6 frames, each drained.
   * - L3
     - high
     - A size or refresh column written in mid-sequence changes how older frames are propagated and streamed.
     - Each frame keeps a record of its size, refresh column and strength, and a new size applies only after a drain.
     - ``+test=midwrite``: refresh column, strength and frame size written in mid-sequence.
   * - L4
     - high
     - A ``trst_n`` synchronized on ``tck`` never clears the TAP while ``tck`` is stopped, so the BIST start could stay set.
     - The TAP flops are reset asynchronously by ``trst_n`` and not scanned. The BIST start is cleared by the TAP reset and ignored while ``test_mode`` is 1.
     - ``+test=resets`` (``trst_n`` with ``tck`` stopped), and the four-state run after reset.
   * - L5
     - medium
     - As O4, from a muted camera or a frame store zeroed by BIST.
     - As O4.
     - As O4.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - Root buffer, stagger gate, 325 um of M5, functional gate and leaf buffer add up to 375 ps against the 350 ps insertion cap.
     - One functional gate level, a trunk on M6 and M7, LVT or SLVT clock cells, and a trial tree on the first placed netlist held to 320 ps.
     - The clock tree stage and the project's insertion and skew script, in func and shift (runs 04 to 07; 290.1 ps and 73.9 ps of skew in run 07).
   * - B2
     - high
     - The 1,696 memory inputs need about 55 ps of hold, which would take the whole hold-buffer share if the memory clock arrives late.
     - The memory clock pins hang on the register tree at the registers' mean arrival, and HB delay cells are allowed for hold repair. They are not clocked 20 ps early, because that cost the accumulator inputs 48 ps of setup for no gain in hold (run 06).
     - The project's hold-buffer share script on the routed layout (runs 04 to 07; 1.34% in run 07).
   * - B3
     - medium
     - At aspect 1.3 the column between the memory banks would hold most of the cells at 79% density.
     - Only the search logic is planned in the column, which runs down to the south edge. Propagation, output, BIST and control go in the south strip and the pocket. At 53% the column is planned at 70%, and a fence that held the search logic there cost 560 ps, so the placer is left free.
     - Density by part of the floorplan at the placement stage (run 03, and run 06 at 53%: 63 to 67% in every part).
   * - B4
     - medium
     - The cell limit of 96,000 lets a netlist twice the planned size pass while the outline is sized for 7,700 um2.
     - No change. The outline follows the measured area at RTL freeze, and the README reports the cell count against 48,000.
     - Cell count of every synthesis in the run table.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - A saturated source (propagate 65,535, intra 4,000, inter 0) gives an amount of 69,535, which needs 17 quotient bits, one more than eight radix-4 steps give.
     - The divider resolves the top quotient bit when it loads, and 17 bits are carried through the bilinear split.
     - ``+test=saturate``: a source saturated in the first pass passes a 17-bit amount in the second, and the planted fault ``divider_top_bit`` fails the bench.
   * - C2
     - medium
     - Strength reaches the output through the frame-start snapshot, so a write between frames can scale part of an older frame.
     - Strength is part of each frame's record, and the incoming record is held apart until the oldest frame has been streamed.
     - ``+test=midwrite``: strength written while frames are in the window, and the planted fault ``strength_from_register``.
   * - C3
     - medium
     - Clearing an accumulator word with a block's search destroys values that a stalled output has not read, and clearing with the eighth block leaves a partial last word uncleared.
     - Each word is cleared with its first block, and that write waits until the output has read every block of the word.
     - ``+test=stall``: long stalls swept over sixteen read positions, with block counts that are not a multiple of 8, and the planted fault ``clear_before_read``.
   * - C4
     - medium
     - At 640x480 the next frame's first reference rows land on band rows that the last block row still reads.
     - The intake takes no reference row of the next frame until the search has done its last band read.
     - ``+test=tall``: a frame of 15 block rows followed by another frame, and the planted fault ``band_overwrite``.
   * - C5
     - medium
     - A BIST start left at 1 is seen again after a reset of ``clk`` alone, and BIST takes the memories under live traffic.
     - The start synchronizer is not reset by ``rst_n``, and after that reset a start is accepted only once the synchronized start has been seen at 0.
     - ``+test=bist``: start left at 1, then ``rst_n`` alone, STATUS[6] stays 0, and the planted fault ``bist_restart``.
