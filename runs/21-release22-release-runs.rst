Run 21: release 2.2's two release runs, one at a time; release 2.2 released
============================================================================

This run makes the two release runs of release 2.2 that run 20 left unfinished, on run 20's layouts and without changing a file, one after the other so that only one whole run is in its planted faults at a time, and then ``make signoff`` without the release bars on both releases' layouts.

Checkout and layouts
--------------------

The checkout is a clean clone of b21b69a beside the lock, with no change in the working tree before or after the runs (git status empty), and its build/ is the build folder that run 20's make signoff SIGNOFF_FLAGS=--release filled from empty in the clean checkout of the same commit.
Its routed DEF of release 2.2 is 17904da1 (MD5, first eight digits), run 20's; release 2.1's final DEF, to which the sign-off holds the outline and pins, is the one that run built.
No stage was run again before the release runs.

Release runs
------------

Each ran with -j 8 and its own --out, with no other whole run on the machine:

.. list-table::
   :header-rows: 1

   * - Release run
     - Command
     - Time
     - Outcome
   * - lookahead-release22-func
     - signoff run signoff/lookahead_release22.toml --release -j 8 --out build/signoff/release-lookahead-release22-func
     - 06:54 to 07:58
     - SIGNOFF PASS with the release bars: 31 passed, among them faults (20 of 20, 800 s) and record (22 of 22); not applicable: antenna, rebuilt, levels
   * - lookahead-release22-shift
     - the same with -D workload=shift and --out build/signoff/release-lookahead-release22-shift
     - 08:03 to 08:57
     - SIGNOFF PASS with the release bars: 31 passed, among them faults (20 of 20, 703 s) and record (22 of 22); not applicable: antenna, rebuilt, levels

Excerpts of their output::

   PASS  faults       20 of 20 items passed, 800 s
           note: the project is over 3 GB, so its copies lack 173 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       22 of 22 items passed, 0 s
   figures: ... power_mw=76.644 period_ns=0.833 setup_slack_ns=0.027895 hold_slack_ns=0.00392 
   SIGNOFF PASS lookahead-release22-func: 31 passed; not applicable: antenna, rebuilt, levels
   PASS  faults       20 of 20 items passed, 703 s
           note: the project is over 3 GB, so its copies lack 173 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       22 of 22 items passed, 0 s
   figures: ... power_mw=12.089 period_ns=0.833 setup_slack_ns=0.027895 hold_slack_ns=0.00392 
   SIGNOFF PASS lookahead-release22-shift: 31 passed; not applicable: antenna, rebuilt, levels

The memory in use, read with ``free -m`` every 30 s, stayed under 19.5 GiB (19,445 MiB) before the planted faults and rose to 41.1 GiB (42,036 MiB, functional run) and 41.3 GiB (42,302 MiB, shift run) in them, of the machine's 47.2 GiB (48,327 MiB), so two release runs cannot both be in their planted faults at once on this machine, as run 20 found.
Release 2.2 is therefore released at b21b69a, the commit at which release 1.4 was released in run 20.

Figures
-------

Every figure of the two runs equals that of run 20's record runs on the same layout: 47,190 cells after synthesis, setup +27.9 ps and hold +3.9 ps, 76.64 mW functional and 12.09 mW shift power, and the IR drops below, which ``make ir-views`` wrote from the two runs' folders into ``build/v2.2/views/files/ir``::

   ir_results: func: rail  drop (mV)  drop (%)   at 1.25 x power (%)  left for the top (%)    x (um)    y (um)  worst terminal
   ir_results: func: VDD       13.12      2.08                  2.60                  0.40    58.860   106.650  u_band_1.u_macro_clock_buffer/VDD
   ir_results: func: VSS       13.59      2.16                  2.70                  0.30    58.860   106.920  u_band_1.u_macro_clock_buffer/VSS
   ir_results: shift: rail  drop (mV)  drop (%)   at 1.25 x power (%)  left for the top (%)    x (um)    y (um)  worst terminal
   ir_results: shift: VDD        2.28      0.36                  0.45                  2.55    75.924   108.810  clkbuf_0_clk/VDD
   ir_results: shift: VSS        2.69      0.43                  0.53                  2.47    75.492   108.540  clkbuf_leaf_1_clk/VSS

``make power-breakdown`` (release 2.2, both workloads) from the two runs' reports gave 76.64 mW functional power, the memories counted at 52.30 mW and the logic, with the memory output wires, at 24.34 mW, and 12.09 mW in shift, as from the record runs.

Whole sign-off without the release bars
---------------------------------------

Run 20's ``make signoff`` ran with the release bars only, so in the same checkout and build, after the two release runs, ``make signoff`` ran with its default flags: it found both layouts and release 2.1's up to date (no stage ran again; the routed DEFs were still 559c8b95, 17904da1 and 8afba910) and ran the four whole runs, the two releases side by side with ``-j 5`` each and each release's workloads one after the other, then ``make release14-checks``, ``make release22-checks`` and the IR views.
It ended with exit status 0 after 2 hours 52 minutes (09:16 to 12:08): SIGNOFF PASS for lookahead-release14-func, lookahead-release14-shift, lookahead-release22-func and lookahead-release22-shift (31 passed each, among them faults, 20 of 20, and record; not applicable: antenna, rebuilt, levels), and both releases' checks passed.
Without the release bars the planted faults start no sign-off runs of their own, and the two at once fitted in memory, as in run 19.
This time ``make release22-ir-views`` also wrote release 2.2's power breakdown (76.64 mW functional, memories 52.30 mW; 12.09 mW shift), since the functional run wrote its report.

Not done
--------

* ``make signoff SIGNOFF_FLAGS=--release`` was not run again: release 2.2's two release runs were started by hand, one after the other, in place of the two that it ran side by side with release 1.4's.
