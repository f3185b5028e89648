Run 18: releases 1.4 and 2.2, the interface fixes on the 50 um bump grid
========================================================================

Releases 1.4 and 2.2 are releases 1.3 and 2.1 with ``eco/interface_fixes.patch``, each laid out from synthesis in the outline and pins of release 1.3 on the bump grid of run 17.
This run took them through their first whole sign-offs, which found four more faults of the RTL, the layouts and the sign-off configuration, and left them with no whole sign-off of the final layouts yet; release 2.2 has passed every check in some run of the functional workload, and release 1.4 every check but gate-level simulation, DRC and its planted faults, which have not run on it.

The fixes
---------

Four faults of the interface, and the bump grid, were mended together, so that each grade is laid out once.
Each RTL fix has a planted fault that puts the fault back, and the bench fails each in the run that checks it (``tb/README.rst``, section "Releases 1.4 and 2.2").

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
     - Seen by
   * - Stray beats on the previous-frame stream taken as frame data
     - ``intake`` raised ``ref_tready`` only while a reference frame was active and counted every beat it took, with no drop of a beat carrying ``tuser`` at 0
     - the stream looks at a beat before it takes it, drops a stray beat while no reference frame is active or before the first beat of one, and sets the format error
     - ``stray_reference`` in ``+test=sequences``
   * - A crossing read that meets ``rst_n`` returned a value of the logic in reset
     - the ``clk`` side took the request in every cycle of a reset, which also cleared its acknowledge
     - the take needs the ``clk`` domain out of reset, and the acknowledge is not cleared by it
     - ``reset_crossing`` in ``+test=resets``
   * - A BIST_STATUS capture just after ``rst_n`` read a passing run
     - the results were cleared at the edge that dropped done, while the TAP's synchronized done could still be 1 for two ``tck`` edges
     - the results change, and a start runs, only after four ``tck`` edges since done fell, counted in ``clk`` through a synchronized toggle of the TAP
     - captures swept across ``rst_n`` in ``+test=bist``
   * - ``rst_n`` switched the stream handshakes at any time in the cycle
     - no mode timed ``rst_n`` into the handshakes that it gates, and the grade's flow cut it to every output
     - the chip asserts ``rst_n`` at most 150 ps after the edge, and func, bist and the flow hold the path from the pin into ``cur_tready``, ``ref_tready`` and ``out_tvalid`` to the rest of the cycle less the output budget
     - ``make check-reset-paths``, seen to fail on the constraints before the fix (``make check-reset-paths-bad``)
   * - Bumps 35.4 um apart
     - the grid placed the ``VSS`` bumps 25 um from the ``VDD`` bumps in both directions
     - one 50 um grid with the rails alternating (run 17)
     - the sign-off's grid and IR checks on ``signoff/bumps.toml``

Layout
------

The first layouts on the new grid showed three things that the flow then took up.

* Release 2.2's clock balance stopped at 84.7 ps of clk skew with the derates, over the 80 ps limit: several sinks were about equally early (the stagger phase ring and a few leaves at 220 ps), so no single step lowered the skew. ``flow/clock_balance.tcl`` now keeps a step that leaves the skew as it was and moves the earliest sink behind another, down to 74 ps. Without that floor it went on to 66 ps through 774 steps and cost func 23 ps of setup; with it release 2.2 came to 65.0 ps.
* Release 1.4 with M7 straps every 10.8 um read 2.29% of functional drop on ``VDD`` and 2.26% on ``VSS`` (75.2 mW) in the search column, against the limit of 2.4%, so it takes the grade's 5.4 um pitch as well (1.84% and 1.97% at 75.5 mW on the next layout).
* The sign-off read the path from ``u_propagate.update_write`` across the die to the write enable of accumulator 3 at -2.5 ps where the flow's timing read +11.6 ps, because its slow corner takes the wires at their maximum resistance and capacitance. With the repair stage's setup margin at 15 ps the sign-off still read -0.9 ps (accumulator 1, flow +15.5 ps), so release 2.2 repairs setup to 25 ps, which the sign-off then read as +20.9 ps.

Whole sign-offs
---------------

Each ``make signoff`` below ran from a clean checkout beside the lock, with ``build/`` an empty folder in which the layouts were built first; the clean builds gave the same final DEFs as the working build.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - What followed
   * - ``make signoff SIGNOFF_FLAGS=--record`` at d62a4c6
     - the crossing check failed on both releases: the first form of the BIST fix sent a view of the TAP's done back to ``clk``, which a first synchronizer stage (``done_meta``) fed
     - stopped; the fix counts ``tck`` edges through a synchronized toggle instead (1cb92fd), and ``--only crossings`` passed on release 1.4
   * - ``make signoff SIGNOFF_FLAGS=--record`` at 1cb92fd, both releases side by side
     - release 1.4 func: slack failed, hold -0.3 ps in shift at FF from ``ref_tdata[3]`` (the flow read +5.2 ps), and the frozen check stopped on its start, the outline DEF, which holds no cell; release 2.2 func: every check passed but frozen, which stopped the same way (29 checks passed, among them gatesim with 24 of 24 items, mutants, DRC, LVS, IR and slack)
     - release 1.4 repairs hold to 10 ps (17e6845, ``--only slack`` then passed with hold +5.5 ps); both releases are held to release 2.1's final DEF, which make builds again (eddc531, ``--only frozen`` passed on both); the rest of that ``make signoff`` was stopped
   * - ``signoff run`` of lookahead-release14-func and lookahead-release22-shift in the working build at eddc531, side by side
     - the release 1.4 run was ended by the kernel for want of memory after its equivalence check, with four sign-off runs and the project's scripts running at once; the release 2.2 run was stopped when its layout changed under it (next row)
     - no more than two whole runs at once; release 1.4's func run was started again alone and had not finished when this record was written
   * - ``make release22-checks`` in the working build at eddc531
     - every script passed but the spare plan: a logic cell 20.08 um from the nearest full group on release 2.1's 15 um lattice, against 20 um
     - release 2.2 takes the 14 um lattice of releases 1.2, 1.4 and 2.0 (8b94cc3), with a new final layout

Final layouts
-------------

The layouts of 8b94cc3 are release 1.4's final DEF bce86c98 (hold repaired to 10 ps) and release 2.2's 8a281ee9 (spares on the 14 um lattice).
On them the project's own scripts all passed (``make release14-checks`` and ``make release22-checks`` in the working build), and the sign-off's slack check passed on each alone (``--only slack``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 2.2
   * - Worst setup and hold, four modes, SS, TT and FF (sign-off slack)
     - +51.4 ps, +5.5 ps (shift at FF)
     - +22.3 ps, +3.0 ps
   * - clk insertion and skew, func and shift (``check-clocks``)
     - 311.3 ps, 73.1 ps
     - 282.8 ps, 63.4 ps (65.4 ps in shift)
   * - Reset pins into the handshakes, worst (``check-reset-paths``)
     - ``rst_n`` to ``out_tvalid`` +94.2 ps
     - ``rst_n`` to ``out_tvalid`` +28.6 ps
   * - SLVT share, hold cells, utilization
     - 14.19%, 1.29%, 53.51%
     - 5.70%, 2.45%, 54.41%
   * - Spares: groups, share, farthest logic cell from a full group
     - 63, 1.63%, 18.24 um
     - 63, 1.60%, 18.39 um
   * - Chain flush test, reset known, memory BIST
     - pass, 11,129 flops in 16 chains
     - pass, 11,194 flops in 16 chains
   * - Cells after synthesis, final cells (no fill, taps or memories)
     - 47,255, 54,285
     - 47,121, 56,093 before the spare change

On release 2.2's layout of 1cb92fd (the spares on the 15 um lattice, otherwise the same flow), the whole sign-off of lookahead-release22-func passed 29 checks and failed only the frozen check on its start: power 77.0 mW (limit 81.0), static drop ``VDD`` 1.89% and ``VSS`` 2.06% (limit 2.4%), the bench, coverage, mutants, gate-level simulation (24 of 24 items), the 20 planted faults, DRC, LVS and every timing check.
On release 1.4's layout before the change of the BIST fix (M7 straps every 5.4 um), ``--only power,ir`` read 75.5 mW and ``VDD`` 1.84%, ``VSS`` 1.97%.
CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed at 1cb92fd in 21 minutes, with 99.39% of lines and 97.25% of branches covered and mutants 30 of 30 and 19 of 20 for release 1.4 (99.34%, 97.17%, 30 of 30 and 19 of 20 for release 2.2).

Not done
--------

No whole sign-off of the final layouts of 8b94cc3 has finished: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of that commit, and then ``signoff run --release`` of the four variants, were still to be run when this record was written, so releases 1.4 and 2.2 were not signed off then, and ``runs/signoff.csv`` had no rows for them; run 19 made them.
The shift workload of either release had not been through a whole sign-off, and release 1.4 had not been through gate-level simulation, DRC or its planted faults (run 19).

