Run 16: release 2.1 signed off from a clean checkout, and its power by class before and after
===============================================================================================

This run takes the layout of run 15, unchanged, through ``make signoff`` from a clean checkout, the release runs of both workloads and the power breakdown of both workloads, and compares that breakdown with release 2.0's.

Clean checkout
--------------

From a clean checkout of 3793032 beside the lock, with ``build/`` an empty folder, the layouts of every release were built first by three ``make`` commands side by side in that checkout (``make views eco-views spare-views metal-synth metal-views``, ``make grade-views`` and ``make power-views``), in 11 minutes by the clock, and ``make signoff SIGNOFF_FLAGS=--record`` then ran on them there.
The synthesis and layout tools took seconds a stage on this machine, on inputs that they had run before.
``make signoff`` found every release built but the repair stage of release 1.0, whose database was written with a time one second before its stamp, and ran that stage again to the same result.
The routed DEFs of releases 1.0 to 1.3 are 1e49bf93, d599dd28, a3441971 and 6cf004ec, that of release 2.0 a4c63aef, and that of release 2.1 d99159e7, the same as in the working build of run 15.

``make signoff SIGNOFF_FLAGS=--record`` ran the four sign-offs one after another, release 2.1 first, with ``make power-checks`` and ``make power-ir-views`` beside the release 1.3 runs, and ended with exit status 0 after 3 hours 10 minutes (11,428 s, with the two release runs below taking cores beside it from its first hour on)::

   PASS  frozen       4 of 4 items passed, 181 s
   PASS  slack        96 of 96 items passed, 638 s
   PASS  power        5 of 5 items passed, 1315 s
   PASS  ir           2 of 2 items passed, 1554 s
   PASS  faults       17 of 17 items passed, 513 s
   figures: ... synth_cells=47146 ... cell_area_um2=9447.3 ... power_mw=76.443 period_ns=0.833 setup_slack_ns=0.012372 hold_slack_ns=0.003026 ... block_lane_cycles=2232
   SIGNOFF PASS lookahead-power-func: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  faults       17 of 17 items passed, 532 s
   figures: ... power_mw=11.95 period_ns=0.833 setup_slack_ns=0.012372 hold_slack_ns=0.003026 ...
   SIGNOFF PASS lookahead-power-shift: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS lookahead-metal-func: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS lookahead-metal-shift: 30 passed; not applicable: antenna, rebuilt, levels, record

The worst setup (+12.4 ps, ``u_search_control.fs_wr_index[5]`` to the write enable of ``u_accumulator_1``'s memory, func at SS) and hold (+3.0 ps) are those of run 15, and the release 1.3 rows of ``runs/signoff.csv`` came out unchanged, with the figures of run 11.

The 2.1 rows of ``runs/signoff.csv`` that this run wrote are those of run 15 for lookahead-power-func, which were already committed, and new ones for lookahead-power-shift, committed as eebf135.
The planted faults that the full disk had stopped in run 15 all built and failed the bench here, 17 of 17 in each workload.
``make metal-checks`` passed on release 1.3 with the figures of run 11 (spares, masks and V1 vias included).

``make power-checks`` passed on the layout, with the figures of run 15: chain flush (16 chains, 11,183 flops), reset known in RTL and netlist, clk insertion 287.3 ps and skew 68.2 ps in func and shift, SLVT 5.37% of cells, hold cells 1.99% of cell area, utilization 54.43%, memory BIST clean and with its planted fault (memory 9, address 77), spares (57 groups, 1.45% of cell area, farthest logic cell 18.19 um from a full group, dont_touch on 912 of 912 cells and 114 of 114 tie nets) and the floorplan check (0 misses).
``make power-ir-views`` wrote the IR drop of both workloads and the power breakdown of both into the views of release 2.1::

   func: VDD 11.40 mV 1.81%, VSS 8.53 mV 1.35% at 76.4 mW (2.26% and 1.69% at 1.25 x power)
   shift: VDD 1.67 mV 0.27%, VSS 1.99 mV 0.32% at 11.9 mW (0.33% and 0.40% at 1.25 x power)

Release runs
------------

From clean clones beside the lock, on the same build folder, ``signoff run signoff/lookahead_power.toml --release`` ran for func at 3793032, which holds that workload's rows, and then for shift at eebf135, which holds the new ones, each with ``--out`` a folder of its own so that the scripts of ``make signoff`` kept their run folders, beside the later sign-offs of ``make signoff`` (the func run from the end of lookahead-power-func's, the shift run once its rows were committed)::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lookahead-power-func: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS lookahead-power-shift: 31 passed; not applicable: antenna, rebuilt, levels

Release 2.1 is thus signed off for both workloads, and is commit eebf135.

Power by class, before and after
--------------------------------

The figures of release 2.1 are ``make power-breakdown`` on this run's sign-off tables (``v2.1/power/breakdown_func.txt`` and ``breakdown_shift.txt`` in the build folder).
Those of release 2.0 are the same script on release 2.0's final layout (DEF a4c63aef) with the tables of ``signoff run signoff/lookahead_1200.toml --only power`` for each workload, run for this record; the func figures equal run 14's.
Every figure is in mW at SS; the clock network's wires and sink pins are in its classes, and leakage is in each class as well as in its own row.

.. list-table::
   :header-rows: 1

   * - Class
     - 2.0 func
     - 2.1 func
     - 2.0 shift
     - 2.1 shift
   * - Clock buffers
     - 7.74
     - 6.30
     - 0.88
     - 0.91
   * - Functional clock gates
     - 2.43
     - 1.62
     - 0.69
     - 0.39
   * - Stagger gates and clock control
     - 0.03
     - 0.03
     - 0.00
     - 0.01
   * - Register clock pins
     - 7.25
     - 4.70
     - 0.89
     - 0.88
   * - Clock network
     - 17.45
     - 12.66
     - 2.47
     - 2.18
   * - Register data
     - 5.32
     - 3.87
     - 1.44
     - 1.46
   * - Logic of the cost lanes
     - 6.57
     - 4.40
     - 1.70
     - 1.56
   * - Logic of the search window
     - 1.63
     - 1.55
     - 0.48
     - 0.44
   * - Logic of every other unit
     - 1.13
     - 0.78
     - 1.71
     - 1.38
   * - Memory output wires
     - 0.86
     - 0.88
     - 0.00
     - 0.00
   * - Logic with the memory output wires
     - 32.95
     - 24.14
     - 7.81
     - 7.02
   * - Memories as counted
     - 51.34
     - 52.30
     - 4.93
     - 4.92
   * - Total, the sign-off's power figure
     - 84.29
     - 76.44
     - 12.73
     - 11.95
   * - Leakage of the logic (SLVT cells)
     - 1.13 (0.995, 9,114 cells)
     - 0.47 (0.309, 2,992 cells)
     - 1.07 (0.938)
     - 0.50 (0.350)

In func the logic fell by 8.81 mW (26.7%): the clock network by 4.79 mW, the register data by 1.45 mW, the cost lanes' logic by 2.17 mW and the rest by 0.40 mW.
The clock gates now stop 54.9% of the cost lanes' register cycles (0.0% in release 2.0) and 56.1% of all register cycles (32.3%); the other units' shares are within 2 points of release 2.0's.
The clock gates' own power fell from 2.43 to 1.62 mW with 1,247 of 1,278 at LVT, and the leakage by 0.66 mW with 2,992 SLVT cells in place of 9,114.
In shift the logic fell by 0.79 mW (10%), mostly in the leakage (0.57 mW) and the clock gates at LVT (0.30 mW), since every register shifts there; the stagger gates stop 75% of register cycles in both releases.
The memories are counted at 52.30 mW in release 2.1 and 51.34 mW in release 2.0 (run 15 and design review, P5), so the total fell by 7.85 mW, 0.96 mW less than the logic.
