Run 20: releases 1.4 and 2.2 with BIST starting at once, laid out again; release 1.4 released
=============================================================================================

Releases 1.4 and 2.2 as laid out in run 18 made a BIST start wait for four ``tck`` edges counted in ``clk`` since done fell, so a second run whose host stopped ``tck`` after the start did not run, and both input streams stayed stalled until ``tck`` ran again.
This run mends that in ``eco/interface_fixes.patch``, adds a test to the bench, lays both releases out once more from synthesis, and takes them through ``make signoff`` with the release bars from a clean checkout.

The defect and the mend
-----------------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
     - Seen by
   * - A second BIST run does not start while ``tck`` is stopped after the start, and both input streams stay stalled
     - ``memory_bist`` set ``start_pending`` at a start and launched March C- only once ``tck_edges``, held at 0 while done was 1, had counted four toggles of the TAP's ``tck_tick``; after a finished run the count began at the start, so two edges in Run-Test/Idle left it at 2
     - a start clears the results, drops done and runs March C- at once, as in releases 1.3 and 2.1; a reset of ``clk`` drops done and keeps the results, which it no longer clears; the ``tck`` toggle, its synchronizer and the count are gone
     - ``bist_tck_stopped`` in ``+test=bist``

The results still never read torn.
The TAP captures them only while its synchronized done is 1.
A start comes only from the TAP's Update-DR of BIST_CONTROL, and ``clk`` takes it within three ``clk`` cycles or not at all; a capture of BIST_STATUS needs an instruction scan first and comes at least ten ``tck`` edges later (12 in the bench), when the TAP's synchronized done has taken the 0.
A reset of ``clk``, the only change that is asynchronous to the TAP, no longer touches the results, so a capture that still sees done at 1 reads them whole, and a later one reads all zeros.
The crossing reasons of both sign-off configurations say this, and the interface (section "Memory BIST") states what the design does.

Test
----

``bist_tck_stopped`` starts a second run after a finished one, gives two rising ``tck`` edges in Run-Test/Idle and stops ``tck`` low.
With ``tck`` stopped, STATUS[6] must fall between 20,480 and 21,480 ``clk`` cycles after the start, and both streams, shown beats with ``tuser`` at 0, must each take one within 100 cycles; then ``tck`` runs again and BIST_STATUS must show the planted fault.
The bench with the test was run with the simulator on its own build, ``+test=bist +sram_fault=u_band_1,201,130`` at 943 ps:

.. list-table::
   :header-rows: 1

   * - RTL
     - Outcome
   * - Release 1.4 sources of f62ac37 (before the mend)
     - BENCH FAIL: "BIST ran for 40028 cycles, March C- needs 20480 accesses", "STATUS[6] is 1, expected 0", "an input stream took no beat in 100 cycles after BIST" (with ``+max_errors=5``)
   * - Release 1.4 sources with the mend
     - BENCH PASS: STATUS[6] fell 20,515 cycles after the start, both streams took a beat within 3 cycles, and the captures across ``rst_n`` showed the result 3 times and all zeros 4 times
   * - The mend with ``bist_results_cleared`` planted (a reset of ``clk`` clears the fail bits)
     - BENCH FAIL: a capture with ``rst_n`` asserted 13.3 ns before the capture edge read done at 1 and the address of memory 9 with the fail bits at 0

The first form of the test read BIST_STATUS after ``bist_recover``, whose reset of ``clk`` drops done, and failed there on the mended RTL in the record runs below; the test now reads it before, and ``bist_recover`` follows.

Layout
------

``make release14-views`` and ``make release22-views`` laid both releases out again from synthesis with the stages and settings of run 18, unchanged; the flow took about ten minutes for each.
The routed DEFs are 559c8b95 (release 1.4) and 17904da1 (release 2.2) (MD5, first eight digits), in the working build and again in the clean checkout below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (943 ps)
     - Release 2.2 (833 ps)
   * - Cells after synthesis (the sign-off's count)
     - 48,203 (run 19: 47,361)
     - 47,190 (47,136)
   * - Flow timing after the repair stage, setup and hold, worst of four modes
     - +36.2 ps (capture, slow), +10.1 ps (fast)
     - +28.1 ps (capture, slow), +5.4 ps (shift, fast)
   * - clk insertion and skew with the derates, func and shift
     - 219.0 to 292.5 ps, 73.6 ps and 73.6 ps
     - 241.1 to 314.8 ps, 73.8 ps and 74.0 ps
   * - Utilization, SLVT share, hold cells
     - 53.32%, 12.42%, 0.98%
     - 54.43%, 5.55%, 2.41%
   * - Spares: reach to a full group, share of cell area
     - 18.51 um, 1.64%
     - 17.02 um, 1.60%
   * - ``rst_n`` into the handshakes, worst (``make check-reset-paths``)
     - +84.1 ps (``out_tvalid``)
     - +34.4 ps (``out_tvalid``)

Release 2.2's utilization of 54.43% is 0.07 points under the limit of 54.5%.

Record
------

The rows of ``runs/signoff.csv`` for the four variants were written by ``signoff run ... --only lock,design,bench,size,layout,timing,goals --record`` on the working build (commit b21b69a).
Their bench check failed on the first form of the test (above), and every other check that they ran passed; the bench figures are those of the workload run, equal to run 19's.

Whole sign-off with the release bars
------------------------------------

From a clean checkout of b21b69a beside the lock, with ``build/`` an empty folder, ``make signoff SIGNOFF_FLAGS=--release`` built both layouts and release 2.1's (the same routed DEFs as the working build) and ran the four release runs, the two releases side by side and each release's workloads one after the other.
It ended with exit status 2 after 3 hours 28 minutes (01:58 to 05:26):

.. list-table::
   :header-rows: 1

   * - Release run
     - Outcome
   * - lookahead-release14-func
     - every check but ``faults`` and ``record`` passed (29, with ``antenna``, ``rebuilt`` and ``levels`` not applicable); the kernel ended the sign-off's process for want of memory at 03:41, in the planted faults
   * - lookahead-release22-func
     - the same, ended at 03:41
   * - lookahead-release14-shift
     - SIGNOFF PASS with the release bars: 31 passed, among them faults (20 of 20) and record (22 of 22); not applicable: antenna, rebuilt, levels
   * - lookahead-release22-shift
     - every check but ``faults`` and ``record`` passed; ended for want of memory at 05:05, in the planted faults
   * - ``make release14-checks``, ``make release22-checks``
     - PASS

With the release bars the planted faults start sign-off runs of their own inside each run, and two whole runs at once, each in its planted faults, filled the 47 GB; run 19 passed the same two at once without the release bars.
At 03:48 a third run, lookahead-release14-func with ``--release`` and its own ``--out``, was started with a higher OOM score beside the two shift runs, and release 2.2's shift run was given a higher score than release 1.4's, so that the kernel would end those first; at 05:05 it ended both of them and left release 1.4's shift run, which then passed.
A second lookahead-release14-func release run, started at 05:11 with ``-j 8`` and no other whole run beside it, gave SIGNOFF PASS with the release bars at 06:26: 31 passed, among them faults (20 of 20) and record; not applicable: antenna, rebuilt, levels. Release 1.4 is therefore released at b21b69a.
``make release22-ir-views`` wrote the IR views but not release 2.2's power breakdown, which reads the functional run's report; the breakdown and the 1.25 x IR figures below were computed by the same scripts from the record runs on the same layouts.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Release 1.4 (943 ps)
     - Release 2.2 (833 ps)
   * - Setup, worst of four modes and two corners
     - met
     - +42.4 ps, ``reg_addr[0]`` to ``u_register_port.frame_height[1]``, capture at SS
     - +27.9 ps, ``u_propagate.phase[2]`` to the write enable of accumulator 1, func at SS
   * - Hold, worst
     - met
     - +6.2 ps, cost lane 5 to the scan input of cost lane 4, func at FF
     - +3.9 ps, ``scan_in[3]`` into ``u_qp_output.word[46]``, shift at FF
   * - Power at SS, func and shift workloads
     - 81.0 mW (1.2 GHz grade)
     - 74.40 mW, 12.28 mW
     - 76.64 mW (memories 52.30 mW, logic 24.34 mW), 12.09 mW
   * - Static IR drop, func (1.25 x power)
     - 2.4% per rail (3%)
     - ``VDD`` 1.84% (2.30%), ``VSS`` 1.85% (2.31%)
     - ``VDD`` 2.08% (2.60%), ``VSS`` 2.16% (2.70%)
   * - Static IR drop, shift
     - 2.4% per rail
     - ``VDD`` 0.39%, ``VSS`` 0.39%
     - ``VDD`` 0.36%, ``VSS`` 0.43%
   * - Bench, lines and branches, mutants (default seed)
     - pass, 90%, 90%, 85% and 70%
     - pass, 99.38%, 97.34%, 30 of 30 and 19 of 20 (survivor 91)
     - pass, 99.33%, 97.25%, 30 of 30 and 19 of 20 (survivor 91)
   * - Mutants, seed 2
     - 85% and 70%
     - 29 of 30 (survivor 24), 17 of 20 (survivors 94, 95, 97)
     - 29 of 30 (survivor 24), 17 of 20 (survivors 94, 95, 96)
   * - Gate-level simulation, DRC, LVS
     - pass
     - 24 of 24, pass, pass in both runs
     - 24 of 24, pass, pass in both runs
   * - Final netlist to RTL
     - equal
     - proved but 74 of 35,643 compare points, which rest on 20,000 random cycles
     - proved but 7 of 35,838
   * - DRC markers in rules that the sign-off does not judge
     - none judged
     - 93,125 in 17 rules
     - 94,751 in 17 rules

Survivor 91 of the default seed is the earlier draws' survivor 90 (``older_top_pending`` in ``intake``), renumbered; the survivors of seed 2 are those answered in ``tb/README.rst``, and mutant 93 of seed 2 is now proved equivalent.
The power and IR figures are those of the record runs (working build, the same layouts), which the whole runs gave too where they wrote their reports (release 1.4's shift power and drop).

Not done
--------

* The release runs lookahead-release22-func and lookahead-release22-shift did not pass their planted faults and record in this run; run 21 made them one at a time, and both passed.
* ``make signoff`` ran with ``SIGNOFF_FLAGS=--release`` only in this run; run 21 ran it without the release bars on the same layouts, and it passed.
