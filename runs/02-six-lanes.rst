02: six lanes
=============

With LANES = 6 synthesis gave 47,455 cells (11,167 registers), the nearest to 48,000 of the legal lane counts, and the bench measured 372 cycles a block (2,232 lane-cycles against 2,400).

The placed design failed setup by 871 ps, without repair:

.. code-block:: text

   u_memory_bist.error[6]  from u_accumulator_2.u_macro/rd_out   slack -870.7  wire 962.6 ps  length 869 um  detour 5.16
   u_accumulator_2.u_macro/wd_in[100]  from u_propagate.update_word_top[1]  slack -190.4  logic 506.8 ps  wire 281.4 ps
   out_tvalid  from rst_n  slack -144.9  (input delay 377 ps in the merged flow mode)

The BIST compare took the read data of all twelve memories, from both banks, into one compare register within the read cycle.
The fix registers the all-zero and all-one reductions of each memory beside it and compares a cycle later, which costs one cycle of BIST latency and 24 flops.
The reset path came from the merged flow mode giving rst_n the 40% test budget; rst_n is an asynchronous input in func and bist and is held high in capture and shift, so the flow now gives it a zero input delay.

The planned final utilization was 49.8% against 53%, because the aspect limit of 1.28 left the column too narrow for its load at 70%, and the outline grew to make room.
The limit is now 1.295, inside the specification's 1.3.
