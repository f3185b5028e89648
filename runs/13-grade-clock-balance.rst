Run 13: the 1.2 GHz grade, memory feeds, clock balance and sign-off
===================================================================

Run 12 left the grade's last layout 4.6 ps over the skew limit, with ``u_accumulator_3`` the latest clk sink, and the worst setup path launching after its capture clock.
This run changes the memory clock stage and adds a clock balance step on the routed layout, both for the grade alone, and takes the findings of the grade's review (design review, section "1.2 GHz grade").
The 1.06 GHz releases leave both steps unset and rebuilt with the same routed DEFs (1e49bf93, d599dd28, a3441971, 6cf004ec).

Memory feeds
------------

The memory clock stage hangs each memory on the first group's tree through a feed buffer beside a tree net within 130 um.
No net within 130 um brought ``u_accumulator_3`` near its aim: the best read 297.8 ps against 281.7 ps on global routes.
Trying every net up to 260 um on the same placement showed nets at 151 to 173 um that give 261 to 290 ps with the strongest feed buffer, so the stage now also tries nets up to ``MEMORY_FEED_FAR_REACH`` (180 um for the grade) where the best within 130 um misses the aim by more than 10 ps.
``u_accumulator_3`` then read 277.0 ps on global routes, and ``u_accumulator_1`` also took a longer feed.
Once routed and extracted the memories arrived at 258.0 to 277.7 ps against a register mean of 271.4 ps.

Clock balance
-------------

With the memory fixed, the routed sinks of the first draw still spread over 44 ps without derates, and the skew with the derates was 79.0 ps before the repair stage and 83.1 ps after it.
The earliest sink was a single register on a leaf of its own behind a BUFx16f, 30 ps before the register mean, and the frame stores' clock pins came out up to 30 ps earlier than on global routes.

``flow/clock_balance.tcl`` now runs in the repair stage when ``CLOCK_BALANCE`` is set.
It gives the driver of the earliest sink, or one further up its branch, the next slower threshold voltage while the skew falls, and then does the same on the capture branch of the worst register-to-register setup path while that slack rises.
Threshold swaps keep the footprint and pins, so no cell moves and no wire changes.

The review of the first draw (G1, G4, G6) led to three changes before the second draw: the balance runs again after the repair, because the repair's routing had rewired 44 clock nets and made another sink the latest (74.1 ps final skew); a scheduled-skew swap must not lower the worst slack of any func path; and the grade's flow constraints count the resets' zero delay from the clock edge, as func and bist do, where the flow had read +5.8 ps on ``rst_n`` paths that func reads at +297.5 ps.
The bound went from 70 to 66 ps.

The second draw (routed DEF MD5 a4c63aef), from ``build/v2.0/eco/reports/eco.txt``::

   clk skew with the derates 81.5 ps (224.7 ps at u_propagate.weights[1][0]$_DFFE_PP_/CLK to 306.2 ps at ...g_lane[3].u_cost_lane.difference_q[187]$_DFF_P_/CLK), bound 66 ps; func worst setup 23.6 ps at SS
     skew 81.5 -> 78.5 ps: clkbuf_leaf_0_u_propagate_clockgate__88_group2_clock BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L
     ...
     skew 68.1 -> 67.6 ps: u_frame_store_1.u_macro_clock_buffer BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_R
     worst register path 23.6 -> 25.7 ps: clkbuf_leaf_44_u_clock_control__06_ BUFx8_ASAP7_75t_SL -> BUFx8_ASAP7_75t_L (capture of ...g_lane[5].u_cost_lane.quad_sum_q[58]$_DFF_P_/D at 294.8 ps, launch 305.2 ps; skew 67.6 ps)
     worst register path 25.7 -> 30.0 ps: clkbuf_leaf_32_u_clock_control__07_ BUFx8_ASAP7_75t_SL -> BUFx8_ASAP7_75t_L (capture of ...g_lane[4].u_cost_lane.part_sum_q[22]$_DFF_P_/D at 287.7 ps, launch 301.2 ps; skew 67.6 ps)
   worst register-to-register path of func at SS 23.6 -> 30.0 ps

The shift hold repair then added 35 delay cells (hold at FF from -0.5 to +5.1 ps), the second balance found nothing to do, and the final skew is 67.5 ps.

Late launch
~~~~~~~~~~~

At 1.06 GHz the worst setup path launched 46 ps late from the late clock of its launching register.
In the grade the worst path before the balance, a cost lane sum (``difference_q[206]`` to ``quad_sum_q[58]``), launched at 305.2 ps against a capture clock of 294.8 ps (late arrivals at SS), 10.4 ps late.
The scheduled-skew step slowed its capture leaf and then that of the next worst path, and the worst register path went from +23.6 to +30.0 ps; the worst path left launches 0.5 ps after its capture clock.

Trunk rule
~~~~~~~~~~

The router still tapers the trunk rule on every M6 and M7 wire segment (1,664 of 1,664 over the 351 nets with the rule, 12,965 um of wire).
The longest register-tree trunk nets carry 17.6 to 18.5 ps of wire delay and the accumulator memories' pin wires 36 to 38 ps, and with them the insertion is 306.2 ps (limit 350) and the skew 67.5 ps (limit 80), so no rule that holds was sought.

Flow constraints
~~~~~~~~~~~~~~~~

The flow mode now reads the func worst in every row of the repair stage (+29.9 ps after it), where run 12 read +0.8 ps against the func worst and the first draw of this run +5.8 ps on the resets.

Sign-off
--------

The whole sign-off of both workloads on the second draw (final DEF MD5 a4c63aef), run side by side at 5 checks each from the working checkout, before any row of the grade was recorded::

   SIGNOFF FAIL lookahead-1200-func (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL lookahead-1200-shift (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

Every other check passed: setup +35.1 ps and hold +2.8 ps (shift at FF) over every mode and corner, clock slew 40.6 ps, power 84.3 mW with 1.64% and 1.99% of drop in func, 12.7 mW with 0.31% and 0.35% in shift, DRC, LVS, equivalence, frozen ports, pins, pin order and outline of release 1.3, the bench, 17 planted faults, both mutant draws and gate simulation.
The record check fails until ``make signoff SIGNOFF_FLAGS=--record`` writes the grade's rows.
The project's own equivalence proof of the placed netlist against the patched RTL (``make equivalence`` with the grade's variables, as ``GRADE_MAKE`` in the Makefile sets them, and ``BUILD=build/v2.0``) gave EQUIVALENT with ``scan_en`` at 0 and the memories compared at their pins; the sign-off's equiv and rtl checks cover the final netlist, with 29 of 35,817 compare points of the cost lanes' SAD resting on random cycles, as its note says.
``make grade-checks`` passed on the same layout: utilization 53.80%, SLVT 16.78%, hold cells 1.39%, insertion 306.2 ps and skew 67.5 ps in func and shift, spares 1.62% and 16.51 um reach, flush, reset and BIST.

Clean checkout and release runs
-------------------------------

From a clean checkout of de84420 beside the lock, with ``build/`` empty, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt every release with the same routed DEFs (1e49bf93, d599dd28, a3441971, 6cf004ec) and the grade's final DEF a4c63aef, and ran releases 1.3 and 2.0 side by side (2 hours 21 minutes, with a local CI run and the first release run beside it for part of the time)::

   SIGNOFF PASS lookahead-metal-func: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS lookahead-metal-shift: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS lookahead-1200-func: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS lookahead-1200-shift: 30 passed; not applicable: antenna, rebuilt, levels, record

``make metal-checks`` and ``make grade-checks`` passed there, and the figures equal those above.
Local CI (``.ci/run`` on a clean clone of 9279908 with an empty HOME) passed in 631 s.
Its rows of ``runs/signoff.csv`` were committed as d06f206 (func) and 9279908 (shift), and on the same build, from clean clones of those commits beside the lock, ``signoff run signoff/lookahead_1200.toml --release`` gave::

   SIGNOFF PASS lookahead-1200-func: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS lookahead-1200-shift: 31 passed; not applicable: antenna, rebuilt, levels

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12, last layout
     - Run 13, first draw
     - Run 13, second draw
   * - Worst setup of the sign-off modes at SS, flow's timing
     - +25.1 ps
     - +19.8 ps
     - +29.9 ps
   * - Worst hold at FF, flow's timing
     - not recorded
     - +5.3 ps (shift)
     - +5.1 ps (shift)
   * - Worst setup and hold, sign-off
     - not run
     - not run to the end
     - +35.1 ps, +2.8 ps
   * - clk insertion, skew with the derates
     - 308.4 ps, 84.6 ps (failed)
     - 307.2 ps, 74.1 ps
     - 306.2 ps, 67.5 ps
   * - Spread of the sinks without derates
     - 
     - 37.1 ps
     - 29.0 ps
   * - Flow mode against func, worst
     - +0.8 against +25.1 ps
     - +5.8 (``rst_n``) against +19.8 ps
     - +29.9 against +29.9 ps
   * - Cells (fill, taps and memories aside), cell area
     - 
     - 54,516, 9,343 um2
     - 54,321, 9,337 um2
   * - SLVT share, hold cells
     - 
     - 19.34%, 1.61%
     - 16.78%, 1.39%
   * - Power and worst drop, func
     - 84.8 mW, 2.02%
     - not run
     - 84.3 mW, 1.99%

Not checked: the trunk at twice the width (no rule that the router keeps was tried), and which of the cost lane paths the scheduled skew would have taken at 1.06 GHz (the 1.06 GHz releases are unchanged).
