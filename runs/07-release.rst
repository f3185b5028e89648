07: release 1.0
===============

``make signoff SIGNOFF_FLAGS=--record`` ran once on a clean checkout of commit 3c2dece with an empty ``build/``.
It rebuilt the design from synthesis to the hand-off views, ran the whole sign-off of both workload variants, the project's scripts and the IR views, and wrote ``runs/signoff.csv``, in 48 minutes on eight threads.
The ECO stage found nothing to fix.
The layout is byte for byte the one of run 06's last sign-off (signoff-p): the routed DEF of both builds is the same file.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lookahead-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS lookahead-shift: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``record`` is not applicable in a run that writes the record.
Power and IR drop of each workload, at the slow corner with the specification's memory power:

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - VDD drop
     - VSS drop
     - Worst place
   * - functional
     - 74.7 mW
     - 1.68% (10.6 mV)
     - 2.07% (13.0 mV)
     - VSS in the strip under the west bank (64.4, 9.2 um)
   * - shift, 2.5 ns
     - 12.2 mW
     - 0.36% (2.3 mV)
     - 0.49% (3.1 mV)
     - VSS at a leaf buffer of the ``reg_clk`` tree in the strip (108.2, 4.3 um)

Both stay below 2.4%, so below 3% at 1.25 times the power.

Worst paths
-----------

Worst setup at SS and hold at FF of each mode, from the sign-off's timing reports of lookahead-func (the shift variant times the same layout and gives the same figures).
Clock figures are arrivals with the derates; the capture clock is counted from its own edge.

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Slack
     - From, to
     - Where the time goes
   * - func, bist, capture
     - setup, SS
     - +5.3 ps
     - ``g_lane[1].u_cost_lane.part_sum_q[12]`` to ``sad[12]``
     - 838 ps of data in 22 cells (clock to output 160 ps, full adders of 64 to 83 ps), launch clock 288 ps, capture clock 242 ps
   * - shift
     - setup, SS
     - +760.0 ps
     - ``u_memory_bist.bist_fail[0]`` to ``u_tap_controller.status_shift[1]``
     - 147 ps of data in 3 cells under the 943 ps bound of the crossing
   * - func, bist
     - hold, FF
     - +10.3 ps
     - ``u_current_block.block_q[265]`` to ``g_lane[1].u_cost_lane.difference_q[377]``
     - 37 ps of data (clock to output 36 ps), launch clock 147 ps, capture clock 178 ps
   * - capture, shift
     - removal, FF
     - +7.2 ps
     - ``trst_n`` to ``u_tap_controller.status_shift[93]``
     - 49 ps through the port buffer and a delay cell, tck at 58 ps and 68 ps

The setup path is the cost lane's adder tree, which loses 46 ps to the later clock of its launching register.

Clock tree
----------

Earliest and latest ``clk`` sinks of the release layout, with the derates, at the slow corner, listed from the sink back to the stagger gate:

.. code-block:: text

   earliest 216.2 ps  u_qp_output.difference[11]/CLK at (221.1, 5.1)
            BUFx16f_SL <- ICGx3_SL <- BUFx16f_SL <- BUFx16f_SL <- BUFx16f_SL <- ICGx5_SL (stagger)
   latest   290.1 ps  u_intake.top_half[113]/CLK at (76.2, 96.1)
            ICGx3_SL <- BUFx8_SL <- BUFx12_SL <- BUFx12_SL <- BUFx16f_SL <- ICGx5_SL (stagger)

Without the derates the gated sinks span 232.7 to 268.9 ps, the ungated 237.9 to 270.1 ps and the memories 245.5 to 267.6 ps.
The latest sink is still one that a functional gate drives without a buffer, 6 ps inside the skew limit.

Project scripts
---------------

.. code-block:: text

   chain flush: PASS FLUSH PASS 16 chains, 11035 flops, 2090 shifts of four clk edges
   reset rtl: PASS RESET PASS no control output unknown in 818 samples after reset, scan outputs known after 0 shifts
   reset netlist: PASS RESET PASS no control output unknown in 818 samples after reset, scan outputs known after 690 shifts
   clock tree func: PASS insertion 290.1 ps (at most 350), skew 73.9 ps (at most 80)
   clock tree shift: PASS insertion 290.1 ps (at most 350), skew 73.9 ps (at most 80)
   slvt share: PASS 11.94% SLVT (at most 28%)
   hold share: PASS 1.34% of the cell area (at most 8%)
   utilization: PASS 52.24% (53% within 1.5 points, 51.5% to 54.5%)
   memory bist clean: PASS BIST PASS all 12 memories pass
   memory bist fault: PASS BIST PASS memory 9 reported at address 77, the others pass
   checks: PASS

Hand-off views
--------------

``make views`` wrote the GDS, LEF, Liberty and SPEF at SS and FF, the netlist, the SDC of each mode and the group and chain map, and ``make ir-views`` the IR results of both workloads in ``views/files/ir``.
The drop maps (``ir_func.png``, ``ir_shift.png``) put the highest VSS drop of the functional workload in the strip under the west bank.

Release bars
------------

With the record committed (f41716d), a clean checkout of f41716d rebuilt the views, whose routed DEF is the same file as that of the run at 3c2dece, and the release sign-off ran on it, one variant after the other:

.. code-block:: text

   SIGNOFF PASS lookahead-func: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS lookahead-shift: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``record`` passes there, with every figure within 2% of ``runs/signoff.csv``.
A first try ran the two release variants side by side, and the machine ran out of memory and ended both; nothing of that try is used.

What was not run
----------------

Every check of the sign-off ran in both variants.
The antenna check has nothing to judge, because the kit has no antenna rules, and the levels check none, because no macro is a hardened block.
The DRC deck leaves 65,574 markers in 16 rules that stock blocks break too, which the sign-off does not judge.
