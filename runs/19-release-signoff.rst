Run 19: releases 1.4 and 2.2 through make signoff from a clean checkout; release runs not finished
===================================================================================================

This run takes the final layouts of run 18 (8b94cc3), unchanged, through ``make signoff`` from a clean checkout, which passed for both workloads of both releases, and then starts the release runs of both workloads of each release, none of which ran to its end.

Clean checkout
--------------

From a clean checkout of 5de30ac beside the lock, with ``build/`` an empty folder, the layouts were built first in that checkout: ``make release14-sources``, then ``make release14-views`` and ``make release22-views`` side by side (7 minutes by the clock), then ``make power-final`` (release 2.1, whose final DEF the sign-off holds the outline and pins to; 6 minutes).
The synthesis and layout tools took seconds a stage on inputs that they had run before.
The routed DEFs are those of run 18: release 1.4 bce86c98, release 2.2 8a281ee9 and release 2.1 8afba910 (MD5, first eight digits).

``make signoff SIGNOFF_FLAGS=--record`` then ran on them there, the two releases side by side, and ended with exit status 0 after 2 hours 57 minutes (18:52 to 21:50), with a release run beside it from its second hour on::

   PASS  gatesim      24 of 24 items passed, 4120 s
   PASS  mutants      2 of 2 items passed, 4184 s
   PASS  faults       20 of 20 items passed, 864 s
   figures: ... synth_cells=47361 ... cell_area_um2=9285.6 ... power_mw=74.975 period_ns=0.943 setup_slack_ns=0.05142 hold_slack_ns=0.005496 ... block_lane_cycles=2232
   SIGNOFF PASS lookahead-release14-func: 30 passed; not applicable: antenna, rebuilt, levels, record
   figures: ... power_mw=12.361 period_ns=0.943 setup_slack_ns=0.05142 hold_slack_ns=0.005496 ...
   SIGNOFF PASS lookahead-release14-shift: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  gatesim      24 of 24 items passed, 4050 s
   PASS  mutants      2 of 2 items passed, 4133 s
   PASS  faults       20 of 20 items passed, 851 s
   figures: ... synth_cells=47136 ... cell_area_um2=9443.7 ... power_mw=76.998 period_ns=0.833 setup_slack_ns=0.022319 hold_slack_ns=0.003013 ... block_lane_cycles=2232
   SIGNOFF PASS lookahead-release22-func: 30 passed; not applicable: antenna, rebuilt, levels, record
   figures: ... power_mw=11.956 period_ns=0.833 setup_slack_ns=0.022319 hold_slack_ns=0.003013 ...
   SIGNOFF PASS lookahead-release22-shift: 30 passed; not applicable: antenna, rebuilt, levels, record

The rows that it wrote to ``runs/signoff.csv`` are committed as 305db7c (func) and 4ce8225 (shift).
Release 1.4 passed gate-level simulation, DRC and its 20 planted faults here for the first time, among them the three faults of the interface fixes (``stray_reference_beat`` fails ``+test=sequences``: a stray beat waited 2,249 cycles for ``ref_tready``; ``crossing_take_in_reset`` fails ``+test=resets``: a STATUS read returned the in-reset value; ``bist_results_cleared`` fails ``+test=bist``: a BIST_STATUS capture 13.3 ns after ``rst_n`` read done at 1 with the results cleared).

Figures
-------

Every figure is from this run: the sign-off's reports of lookahead-release14-func and -shift and lookahead-release22-func and -shift, and the project's scripts that ``make signoff`` ran on the layouts (``make release14-checks``, ``make release22-checks``, ``make release14-ir-views``, ``make release22-ir-views``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.4 (943 ps)
     - Release 2.2 (833 ps)
   * - Setup, worst of four modes and two corners
     - met
     - +51.4 ps, ``reg_addr[3]`` to ``u_register_port.frame_height[8]``, capture at SS
     - +22.3 ps, ``quad_sum_q[22]`` to ``part_sum_q[9]`` of cost lane 3, func at SS
   * - Hold, worst
     - met
     - +5.5 ps, ``cur_tdata[105]`` into the intake FIFO, shift at FF
     - +3.0 ps, ``cur_tdata[50]`` into the intake FIFO, shift at FF
   * - Power at SS, func and shift workloads
     - 81.0 mW (1.2 GHz grade)
     - 74.97 mW, 12.36 mW
     - 77.00 mW, 11.96 mW
   * - Static IR drop, func, bumps at 50 um pitch with the rails alternating
     - 2.4% per rail (3% at 1.25 x power)
     - ``VDD`` 2.06%, ``VSS`` 2.05% (2.57% and 2.57% at 1.25 x power)
     - ``VDD`` 1.89%, ``VSS`` 2.06% (2.36% and 2.58%)
   * - Static IR drop, shift
     - 2.4% per rail
     - ``VDD`` 0.35%, ``VSS`` 0.38% (0.44% and 0.47%)
     - ``VDD`` 0.38%, ``VSS`` 0.41% (0.47% and 0.51%)
   * - Gate-level simulation, DRC (258 rules), LVS (wires traced to the cells' pins), planted faults
     - pass
     - 24 of 24, pass, pass, 20 of 20 in each workload
     - 24 of 24, pass, pass, 20 of 20 in each workload
   * - Lines and branches covered, mutants (default seed)
     - 90%, 90%, 85% and 70%
     - 99.39%, 97.25%, 30 of 30 and 19 of 20 (survivor 90)
     - 99.34%, 97.17%, 30 of 30 and 19 of 20 (survivor 90)
   * - clk insertion delay and skew, func and shift
     - 350 ps, 80 ps
     - 311.3 ps, 73.1 ps and 73.1 ps
     - 282.8 ps, 63.4 ps and 65.4 ps
   * - SLVT share of cells, hold cells, utilization
     - 28%, 8%, 53% within 1.5 points
     - 14.19%, 1.29%, 53.51%
     - 5.70%, 2.45%, 54.41%
   * - Spares: groups, share of cell area, farthest logic cell from a full group
     - 2%, 20 um
     - 63, 1.63%, 18.24 um
     - 63, 1.60%, 18.39 um
   * - Chain flush test, reset known (RTL and netlist), memory BIST (clean and planted fault)
     - pass
     - pass, 11,129 flops in 16 chains
     - pass, 11,194 flops in 16 chains
   * - ``rst_n`` into ``cur_tready``, ``ref_tready``, ``out_tvalid``, worst
     - met
     - +94.2 ps (``out_tvalid``), func and bist
     - +28.6 ps (``out_tvalid``), func and bist
   * - Cells after synthesis (the sign-off's count), cell area
     - 96,000
     - 47,361, 9,285.6 um2
     - 47,136, 9,443.7 um2

The DRC deck ran on 100 of the die's 500 windows, and the kit has no LVS deck, so the LVS check traced the GDS's metal and vias to the cells' pins and extracted no device; 93,240 (release 1.4) and 95,501 (release 2.2) markers lie in 16 rules that the sign-off does not judge.
The 1.25 x figures and the room left for the top are those of ``flow/ir_results.py``, which ``make release14-ir-views`` and ``make release22-ir-views`` ran on the sign-off's own IR output into the views (``build/v1.4/views/files/ir``, ``build/v2.2/views/files/ir``).
Release 2.2's logic, with the memory output wires, counts 24.69 mW of the 77.00 mW in func (the memories 52.30 mW), against release 2.1's 24.14 mW (run 16), by ``make signoff``'s power breakdown into ``build/v2.2/views/files/power``.

Release runs
------------

From clean clones beside the lock, on the same build folder, ``signoff run signoff/lookahead_release14.toml --release`` and ``signoff/lookahead_release22.toml --release`` were started for func at 305db7c, which holds the func rows, and with ``-D workload=shift`` at 4ce8225, which holds the shift rows as well, each with ``--out`` a folder of its own so that the scripts of ``make signoff`` kept their run folders.
Each was started with a higher OOM score than the runs beside it, so that the kernel would end it first if memory ran out.
None ran to its end:

.. list-table::
   :header-rows: 1

   * - Release run
     - Started
     - Checks passed when it ended
     - How it ended
   * - lookahead-release14-func, first
     - 20:31, beside make signoff's two shift runs
     - 25, up to ``ir``
     - ended by the kernel for want of memory at about 21:39, with three whole runs at once
   * - lookahead-release22-func
     - 21:57
     - 29, every check up to ``goals`` (DRC, gate-level simulation and mutants among them); ``faults`` running
     - ended at 23:52 (below)
   * - lookahead-release14-shift
     - 21:57
     - 29, as above; ``faults`` running
     - ended at 23:52
   * - lookahead-release14-func, second
     - 22:22
     - 21
     - ended at 23:52
   * - lookahead-release22-shift
     - 23:17, as a fourth run
     - 7
     - ended by the kernel for want of memory at about 23:21

At about 23:42 the 47 GB of memory were full again, with three runs in their planted faults, mutants and DRC, the shell that had started the runs stopped answering, and its restart at 23:52 ended the three runs that were left.
No check failed in any of them.
The sign-off's own process held 6.3 to 6.4 GB in each of the two runs that the kernel ended, besides the tools and builds that it starts; three whole runs at once ran out of memory here and in run 18, so no more than two whole runs are to run at once on this machine, and the four release runs take about three hours that way.

Not done
--------

The release runs of the four variants are still to be run, two at a time, from clean clones at 305db7c (func) and 4ce8225 (shift); until they pass, releases 1.4 and 2.2 are not released.
Mutants of seed 2 were not drawn on the final RTL of either release (release 1.4's seed 2 figures in ``tb/README.rst`` are from the first form of the BIST fix).
