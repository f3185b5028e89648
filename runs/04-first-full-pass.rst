04: first full pass to GDS
==========================

The flow went on from placement through scan stitching, the clock tree, routing, the GDS merge and the hand-off views, and the whole sign-off ran on the result (run signoff-full2, commit f6062b1 with the sign-off configuration of ad7e582).

.. code-block:: text

   PASS  slack        96 of 96 items passed      setup_slack_ns=0.014652 hold_slack_ns=0.007955
   PASS  gatesim      24 of 24 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       50 of 50 items passed
   FAIL  structure    constant_output: 12 constant outputs not listed; unread_input: 14 unread inputs not listed
   FAIL  crossings    unlisted/func: 923 crossings with no [[crossing]] entry
   FAIL  electrical   port_buffers: 49 ports meet logic with no buffer or pad between
   FAIL  ir           drop/VDD: 2.4451 % (at most 2.4), 15.4 mV at u_accumulator_0.u_macro_clock_buffer (118.854, 194.13)
   ERROR ir           drop/VSS: power.sources: ['M9', 39.66, 197.66] lies on no wire of VSS
   ERROR record       runs/signoff.csv has no row for lookahead-func

The run before it (signoff-full1) could not read the final netlist at all, because a buffer and its net had the same name (``scan_en_tree``, and the memory clock buffers); the flow now names them apart.

Causes and fixes:

* The constant outputs (output word bits 31 to 27, read data bits 31 to 25) and unread inputs (write data bits 15 to 9 and 31 to 25) are fixed by the interface and are listed under ``[[allow]]`` with that reason.
* The crossings are the ones the specification names: handshake levels and the BIST start and done through two-flop synchronizers, configuration, command, status and BIST results held stable and qualified by them, and the two asynchronous resets. Each is now listed with its scheme and reason.
* The placement stage never buffered the ports. ``buffer_ports`` now runs after scan stitching.
* The functional drop of 2.45% came with one 1.6 um strap of each rail on M8 and M9 and no memory power beyond Liberty's; the VSS feed points at the top bump row fell beyond the end of the strap. Each rail now has two 2 um straps (the layers' widest) 3 um apart over its bumps, the feed points stay on the straps, and the specification's memory power is added (run 05).

Figures of the layout: 54,884 cells, 9,196 um2 of cells, utilization 50.0%, SLVT 11.2% of cells, hold buffers 1.76% of cell area, clk insertion 252 to 329 ps and skew 77.0 ps (project scripts), 16 chains of 689 to 690 flops, and 0 router violations.
