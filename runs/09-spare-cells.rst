09: release 1.2, spare cells in the release 1.1 layout
======================================================

Release 1.2 adds groups of spare cells to the release 1.1 final database, so that a later change can be made in the metal and via layers alone (specification, section "Spare cells").
The runs below placed the groups on their lattice in free sites of the release 1.1 layout with every start cell locked, routed only their tie nets, and ran the release repair and final stages on the result (``make spare-final``, then ``make spare-views``).
The release 1.0 and 1.1 databases under it were rebuilt by ``make`` in the same build, with the routed DEFs of runs 07 and 08 (the same MD5 sums).

Targets of the change
---------------------

The targets were set from the plan before the first sign-off run of the spares.
The pattern gives 63 groups of 16 cells on the release 1.1 rows, each group with two tie nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 1,058
     - the 1,008 spares and 5% for buffers that the repair stage may add (it added none in release 1.1)
   * - ``cells_moved``
     - 0
     - every start cell keeps its place
   * - ``nets_rerouted``
     - 2,142
     - the 126 tie nets and two neighbour nets for each of the 1,008 new cells, the rate of release 1.1 (1,075 nets for 518 cells)

Trials of the pattern
---------------------

The first trials of the placement, before the review, put each group's cells into the legalizer's nearest free sites around its lattice point, and ``make check-spares`` then measured the reach.
Three faults showed there, and the review (findings S3, S4 and S11 in the design review) found the same:

* The lattice stopped at the core edges, so cells in the south-east corner of the strip and along the top of the column lay 20.1 to 21.8 um from a group. Points are now taken one pitch beyond the core and moved into the rows, and points that come closer than half a pitch are merged.
* The rows at the top of the pocket, beside the current row memory, are full over about 12 by 12 um (332 um of cells on 332.1 um of rows between x = 58 and 66 um and y = 96 and 108 um). The legalizer took the cells of the group there 13 to 19 um away, in two clusters, and a logic cell at (58.35, 103.82) lay 23.2 um from the farthest spare of its nearest group. A group now goes, as a whole, to the nearest window of 4 um by 15 rows with one and a half times its row length free in gaps that hold a two-input gate, and its cells go to the nearest free sites of that window, so groups stay together (3.96 um at most from their centre). The reach is measured between the logic cell's centre and the group's centre, as the plan now states.
* A group moved off frame store 0 stood in the soft blockage at the pin channel mouth. Those blockages now count as taken.

The spare stage places the cells itself, into free sites on the site grid with the row's orientation, and removes the fill under them, so the incremental placement that follows has nothing to move.

Layout
------

.. code-block:: text

   groups: 63 on a lattice of 14.0 um
   placed and routed globally: overflow 0.0 edges 0 setup -83.6 hold 8.5
   routed: overflow 0.0 edges 0 violations 0 setup -55.3 hold 9.4
   cells added: 1008, removed: 0, moved: 0 (fill aside), nets with new wiring: 435
   router violations: 0
   groups: largest distance of a spare from its group's centre 3.96 um
   groups: 34 places moved off full rows, by 0.5 to 8.5 um

The flow mode's -55 ps are the register port inputs on ``clk`` into ``reg_clk`` registers, which no sign-off mode has (run 08).
The release repair stage then timed every sign-off mode at both corners on extracted wires and found nothing to fix:

.. code-block:: text

   mode     corner    setup  setup tns     hold   hold tns   slew    cap fanout
   func     slow        8.6        0.0     33.3        0.0      0      0      0
   func     fast      267.2        0.0      9.3        0.0      0      0      0
   bist     slow        8.6        0.0     33.3        0.0      0      0      0
   bist     fast      267.2        0.0      9.3        0.0      0      0      0
   capture  slow        8.6        0.0     32.9        0.0      0      0      0
   capture  fast      291.0        0.0      8.2        0.0      0      0      0
   shift    slow      756.2        0.0     26.4        0.0      0      0      0
   shift    fast      857.0        0.0      8.2        0.0      0      0      0
   func: 11056 clk sinks (12 memory clock pins), insertion 216.5 to 290.2 ps, skew 73.7 ps
   shift: 11135 clk sinks (12 memory clock pins), insertion 216.5 to 290.2 ps, skew 73.7 ps

The groups stand 30 in the column, 3 in its foot, 8 in the pocket, 8 in the west strip and 14 in the east strip.
Of the 126 spare flops, 26, 25, 30 and 45 take scan groups 0 to 3 from their nearest scan flop.

``make spare-checks`` on the layout:

.. code-block:: text

   spares: 63 groups, 63 full, 1008 cells, 151.6 um2 of 9267.2 um2 of cells (1.64%, at most 2%)
   spares: by function inv 126, nand2 126, nor2 126, aoi22 63, oai22 63, xor2 63, buffer 63, delay 63, flop 126, gate 63, tiehi 63, tielo 63
   spares: 53423 logic cells, farthest 19.69 um from the centre of a full group (cell at 58.43, 102.73), 28.74 um from a second one, 23.33 um from the farthest spare of the nearest; group spread 3.96 um
   spares: 0 untied inputs or tie nets, 0 connected spare pins
   spares: PASS
   clock tree func: 126 spare flop clock pins tied low, not sinks
   clock tree func: PASS insertion 290.2 ps (at most 350), skew 73.7 ps (at most 80)
   clock tree shift: PASS insertion 290.2 ps (at most 350), skew 73.7 ps (at most 80)
   utilization: PASS 53.40% (53% within 1.5 points, 51.5% to 54.5%)
   met   0 scan flops or clock gates off scan_en , 189 tied spares aside
   met   11115 scan flops, 0 on no chain, 0 on several, 126 tied spares aside
   met   chain lengths 689 to 720, within 5%

The largest reach, 19.69 um, is at the full top of the pocket, 0.31 um inside the plan's 20 um.
The farthest spare of the nearest group lies up to 23.33 um from a logic cell, so a change there takes its functions from the nearest group's centre region and, where needed, from the second group (within 28.74 um).

The first run of ``make spare-checks`` missed three floorplan items, because the floorplan and scan check had been written for the placed database: it held utilization to 53% at most, counted the spare flops and gates as scan cells off ``scan_en``, and read the chain map of the spare stage's own folder, which has none.
The check now holds a routed database (``ROUTED=1``) to 53% within 1.5 points, sets aside a spare whose scan enable is on its group's tie-low net, and reads the release 1.1 chain map, which the spares leave as it is.
The clock check sets aside a spare flop whose clock is on its group's tie-low net (finding S1) and still fails on any other register that no clock reaches.

Bad inputs of the spare check, from the 1.2 DEF (``make checks-bad``):

.. code-block:: text

   planted: spare_g00_flop_0/CLK taken off its tie net
   spares: untied: spare_g00_flop_0/CLK floating
   spares: FAIL
   planted: spare_g00_xor2_0 turned into fill
   spares: group 0: xor2 0 of 1
   spares: a logic cell lies 23.94 um from the centre of the nearest full group, over 20 um
   spares: FAIL

Sign-off
--------

A first sign-off run of the groups that the spares could upset (``--only equiv,structure,frozen,constrained,electrical,goals,placement,routing,clocks``), on a layout of the stage before the review added the delay cell (945 spares), passed every one of them, with ``cells_added`` 945, ``cells_moved`` 0 and ``nets_rerouted`` 580.
The frozen check counted the spare flops as 126 changes of the logic and the spare flops and gates as 189 changes of the clock tree, which the ``spare_g*`` entry allows, with its reason.
Its goals check failed only for the bench figures, which the groups given leave unmeasured.

The whole sign-off then ran from a clean checkout of 87a95ff, beside the lock, with ``build/`` empty: ``make signoff SIGNOFF_FLAGS=--record`` rebuilt releases 1.0, 1.1 and 1.2 (the same routed DEFs as the working build, MD5 a3441971 for 1.2) and took 59 minutes on 15 cores.

.. code-block:: text

   SIGNOFF PASS lookahead-spares-func: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS lookahead-spares-shift: 30 passed; not applicable: antenna, rebuilt, levels, record
   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 189 changes
           note: logic: frozen.except allows 126 changes
   PASS  goals        6 of 6 items passed
   checks: PASS
   spares: PASS
   floorplan check: 0 misses

The goals measured 1,008 cells added (at most 1,058), 0 moved and 576 nets rerouted (at most 2,142).
Sign-off slack is +5.2 ps of setup and +5.0 ps of hold, the figures of release 1.1.
``runs/signoff.csv`` took the rows of both variants from that run.

Release runs
------------

With that record committed (29551a1), ``signoff run --release`` ran on the same layout in the working checkout, beside the lock, one variant after the other:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS lookahead-spares-func: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS lookahead-spares-shift: 31 passed; not applicable: antenna, rebuilt, levels

They took 23 and 25 minutes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 08)
     - Release 1.2
   * - Cells, fill, taps and memories aside
     - 53,423
     - 54,431
   * - Cell area
     - 9,116 um2
     - 9,267 um2
   * - Utilization (``make check-utilization``)
     - 52.53%
     - 53.40%
   * - Spare cells, area share
     -
     - 1,008 in 63 groups, 1.64%
   * - Scan flops, chains
     - 11,115, 689 to 720
     - 11,115, 689 to 720, and 126 spare flops in no chain
   * - clk insertion, skew (``make check-clocks``)
     - 290.2 ps, 73.7 ps
     - 290.2 ps, 73.7 ps
   * - Worst setup, hold of the sign-off modes in the repair stage
     - +8.6 ps, +8.2 ps
     - +8.6 ps, +8.2 ps
   * - SLVT share, hold cells
     - 12.19%, 1.34%
     - 12.08%, 1.39%
   * - Leakage at the slow corner, whole block (``report_power`` with the func constraints, in a session of its own on each final database)
     - 2.405 mW
     - 2.426 mW
   * - Sign-off power, func and shift workloads
     - 74.69 mW, 12.29 mW
     - 74.72 mW, 12.31 mW
   * - Static IR drop, VDD and VSS, func and shift (``make spare-ir-views``)
     - 1.68% and 2.07%, 0.36% and 0.50%
     - 1.68% and 2.07%, 0.36% and 0.50%
   * - Sign-off setup and hold slack
     - +5.2 ps, +5.0 ps
     - +5.2 ps, +5.0 ps

The hold share rises because the 63 spare delay cells are HB cells, which the hold check counts with the hold buffers.

Not checked
-----------

* That the spares and tie nets are dont_touch is set by the stage, but no script reads it back from the database; the DEF has no such attribute.
* No change has been made with the spares, so the procedure of the specification, section "Using a spare", rests on the review and has not been run.
