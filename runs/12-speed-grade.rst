Run 12: the 1.2 GHz grade, first layouts
=========================================

Release 2.0 is the release 1.3 function with ``clk`` at 833 ps, laid out from synthesis in ``build/v2.0`` by the release 1.0 stages (``make grade-*``), in the outline and pins of release 1.3 (``flow/release13_outline.def``), with spares by the release 1.2 stage between routing and repair.
This record covers the runs of the working build from the first placement to the first whole sign-off.
Release 2.0 is not signed off: the last layout has not had a whole sign-off, and it misses the clock skew target (below).

Placement of the release 1.3 RTL
--------------------------------

The release 1.3 sources, synthesized and placed at 833 ps with the grade's constraints, scan flops, clock gates and derates, read -87.5 ps worst and -5,608 ps total setup slack in func at SS at placement (no clock tree).
The worst endpoints by class:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
     - Cause
   * - accumulator ``ce_in`` from ``u_propagate.source_slot``
     - 2
     - -87.5
     - 430 ps of decode in propagation, then 400 ps of wire and buffers to the east bank (174 um)
   * - intra cost ``left_sum_q`` from ``block_q``
     - 4
     - -69.8
     - eight-pixel sum, 618 ps of logic
   * - accumulator ``wd_in`` from ``update_lane_bottom``
     - 184
     - -57.0
     - lane select with 92 loads, then the add and the forward multiplexer
   * - intra cost ``row_sum_q`` from ``negative_q``
     - 5
     - -45.0
     - eight magnitudes and a sign count, 674 ps of logic
   * - accumulator ``we_in``
     - 2
     - -43.1
     - as ``ce_in``
   * - cost lane ``quad_sum_q``, ``part_sum_q``, ``sad``
     - 10
     - -33.2
     - four-operand adds built as ripple chains

RTL patch
---------

``eco/speed_grade.patch`` registers the accumulator controls, write address and addends of propagation one cycle early from values that are already known then, removes the forward multiplexer by loading the forwarded sum into the read register, splits the lane adders with a carry-selected upper half, registers the intra cost neighbour and row sums in halves, and decodes the output queue's room test by state.
No port, register map or latency changes.
The locked bench passes on it in all twelve tests, with 372 cycles a block at six lanes and 8 propagation cycles, and both mutant draws catch what they caught on release 1.3 (``tb/README.rst``, section "Release 2.0, the 1.2 GHz grade").

With the patch the worst placed slack in func at SS was -23.6 ps (TNS -209 ps) in one synthesis, but the cost lane adders, which the patch leaves alone, came out between +11 and -77 ps from one synthesis to the next, because synthesis built them as ripple chains of full adders.
Synthesis at high effort (``SYNTH_EFFORT=high``, the grade only) placed the same RTL at -30.1 ps (3.6% of the period), with the rest of the wide misses gone.
A carry-save form of the cost lane sums was tried at medium effort and placed at -86.8 ps, so it was dropped.

.. list-table::
   :header-rows: 1

   * - Placement, func at SS
     - Worst (ps)
     - TNS (ps)
   * - release 1.3 RTL, medium effort
     - -87.5
     - -5,608
   * - patched, medium effort, first draw
     - -23.6
     - -209
   * - patched, medium effort, constraints of this record
     - -77.2
     - -988
   * - patched, high effort
     - -30.1
     - -590

Flow constraints
----------------

``constraints/grade_flow.sdc`` times the register port on ``reg_clk`` as func and bist do and on ``clk`` as capture and shift do, and cuts the combinations that no sign-off mode has: a port on one clock into a register on the other, ``reg_rst_n`` on ``clk`` (held at 1 in the test modes), ``rst_n`` into an output, and the scan pins into ``reg_clk`` registers.
On the first complete layout the flow mode then read +0.8 ps, the func worst, where the 1.06 GHz flow constraints read -48.7 ps on ``reg_rst_n`` to ``reg_rdata`` and -124.5 ps at 1.06 GHz on the register port into ``reg_clk`` registers.

First complete layout
---------------------

The patched RTL at medium effort with the release 1.0 grid (routed DEF MD5 152adf63) met every mode at both corners in the flow (func setup +15.0 ps, hold +30.6 ps at SS), and ``make grade-checks`` passed on the layout before it (utilization 54.06%, SLVT 15.1%, hold cells 1.04%, insertion 293.0 ps and skew 71.7 ps, spares 1.58% and 17.73 um reach, flush, reset and BIST).
Its whole sign-off (``signoff run signoff/lookahead_1200.toml -j 6``) gave SIGNOFF FAIL with 29 checks passed and two failed::

   PASS  slack        96 of 96 items passed
   PASS  frozen       4 of 4 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 2.4824 % (at most 2.4), 15.6 mV at clkbuf_leaf_47__04394_ (58.752, 5.94)
   SIGNOFF FAIL lookahead-1200-func (not signed off): 29 passed; failed: ir, record

Setup slack was +21.1 ps and hold slack +2.8 ps over every mode and corner, and the power 84.9 mW (74.7 mW at 1.06 GHz).
The record check failed because the grade had no rows in ``runs/signoff.csv`` yet.
The VSS drop peaks at the south edge, 34 um below the nearest row of VSS bumps, and scales with the power (2.07% at 74.7 mW).
The memories gave 3.43 mW each from Liberty at 833 ps, which ``signoff/power_1200_func.toml`` now uses.

Last layout
-----------

The last layout (routed DEF MD5 285a8736) takes synthesis at high effort and M7 straps every 5.4 um in place of 10.8 um for the drop.
The flow met every mode (func setup +25.1 ps, hold +30.7 ps at SS), but ``make check-clocks`` failed::

   clock tree shift: FAIL skew 84.6 ps over 80 ps

The latest sink is the clock pin of ``u_accumulator_3``, 290.2 ps without derates against a register mean of 272.1 ps, since the memory clock stage found no feed net within 130 um that brought it near its aim (297.8 ps against 281.7 ps on global routes, 10 ps below the registers' mean there).
With the memory figures of ``signoff/power_1200_func.toml``, ``signoff run signoff/lookahead_1200.toml --only power,ir`` passed on it at 84.8 mW, with 2.02% worst drop (12.7 mV) against 2.48% on the release 1.0 grid.
Its whole sign-off was not run.

Left open
---------

The worst setup path of the first layout, a cost lane sum, launches 36 ps after its capture flop with the derates (274 ps against 238 ps), and nothing was done about it yet.
The trunk rule and the taper of the router, the specification's section for the grade, its review, the views, the layout picture and the release runs are not done.
