08: release 1.1, the offset limit as a change of release 1.0
=============================================================

Release 1.1 adds OFFSET_LIMIT to release 1.0 as a change of its signed-off layout.
The runs below built the patched sources, synthesized them with the release script, took the cones of the changed registers into the release 1.0 final database, placed, clock-gated, scanned and routed them, and ran the release repair and final stages on the result (``make eco-final``, then ``make eco-views``).
The release 1.0 database under it was rebuilt by ``make`` in the same build and is the release layout (clk insertion 290.1 ps, skew 73.9 ps, the figures of run 07).

Targets of the change
---------------------

The targets were set from the cones before the first layout run of the change.
Synthesis of the patched RTL gives 80 new registers, and the change names 58 more endpoints (the output and skid offsets, the read data and the acknowledge).
Their cones hold 287 cells on 478 nets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``
     - 734
     - twice the 287 cone cells and 80 registers, so that each may take a buffer or a resized copy
   * - ``cells_moved``
     - 0
     - every start cell keeps its place
   * - ``nets_rerouted``
     - 1,360
     - twice the 478 cone nets with the scan and clock nets of the new registers (about 680), for the neighbours that the router takes up and lays again

Which cones change
------------------

The cone stage compares every endpoint of the two netlists by a hash of the logic behind it, down to registers, memories and ports.
Resynthesis gives other gates behind 6,215 of the 13,476 endpoints, far more than the change touches, because the flat synthesis maps the whole design again.
Replacing all of them would have put about 17,500 new cells into the layout, so only the endpoints of new registers and those named in ``eco/changed_registers`` take new logic (138 endpoints).
The sign-off's equivalence check later proved the final netlist equal to the new netlist, register for register, so no endpoint outside the list changed in function.

First layout: the new cones as synthesized
------------------------------------------

The first run placed the 367 new cells at the centre of their neighbours (the new registers beside their strength counterparts), legalized them with the start cells locked and routed them.
The legalizer first found no room (DPL-0038, 2,643 sites short), because the fill cells were locked with the start cells. Fill is now left free, so the legalizer can take it away where a new cell goes.

The repair stage then read these misses on extracted wires:

.. code-block:: text

   mode     corner    setup  setup tns     hold   hold tns
   func     slow     -468.4    -9648.4      4.4        0.0
   capture  slow     -468.4   -12435.1     -4.2       -8.6
   shift    fast      855.9        0.0    -22.0     -141.9

The worst path ran from the output unit's new ``offset_limit[0]`` through the comparison and the select to ``output_offset[11]``: 1,307 ps of data in 16 cells.
The cells were synthesis's RVT x1 gates, and they stood 95 um apart along the strip between the strength registers and the output registers, with 150 ps cells on 85 to 95 um nets.
The repair stage mends only hold on a routed layout with this margin, and left setup at -468 ps.

Fix: repair of the new cones on global routes
---------------------------------------------

The patch stage now repairs design rules and setup (20 ps margin, both corners) after the first global route, with every start cell untouchable, then legalizes and routes again.
Repair sized and buffered the new cones only (151 cells), and the release repair stage then found nothing to fix.

.. code-block:: text

   placed and routed globally: overflow 0.0 edges 0 setup -567.2 hold -19.1
   repaired and placed again: overflow 0.0 edges 0 setup -81.3 hold 8.5
   routed: overflow 0.0 edges 0 violations 0 setup -55.2 hold 9.4
   cells added: 518, removed: 164, moved: 0 (fill aside), nets with new wiring: 848
   router violations: 0

The patch stage times the merged flow mode, whose register port inputs on ``clk`` into ``reg_clk`` registers no sign-off mode has; its -55 ps are there.
The sign-off modes, from the repair stage:

.. code-block:: text

   mode     corner    setup  setup tns     hold   hold tns
   func     slow        8.6        0.0     33.3        0.0
   func     fast      267.3        0.0      9.3        0.0
   capture  slow        8.6        0.0     32.9        0.0
   capture  fast      292.4        0.0      8.2        0.0
   shift    slow      756.3        0.0     26.4        0.0
   shift    fast      857.0        0.0      8.2        0.0
   func: 11056 clk sinks (12 memory clock pins), insertion 216.5 to 290.2 ps, skew 73.7 ps
   shift: 11135 clk sinks (12 memory clock pins), insertion 216.5 to 290.2 ps, skew 73.7 ps
   nothing to fix: every sign-off mode meets setup and hold within the margins at both corners

The paths into the changed registers have +136.6 ps of setup at SS (``scaled`` through the comparison to ``output_offset``) and +19.0 ps of hold at FF in func.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 07)
     - Release 1.1
   * - Cells, fill, taps and memories aside
     - 53,069
     - 53,423
   * - Cell area
     - 9,064 um2
     - 9,116 um2
   * - Utilization (``make check-utilization``)
     - 52.24%
     - 52.53%
   * - Scan flops, chains
     - 11,035, 689 to 690
     - 11,115, 689 to 720
   * - clk insertion, skew (``make check-clocks``)
     - 290.1 ps, 73.9 ps
     - 290.2 ps, 73.7 ps
   * - Worst setup, hold of the flow's timing
     - +8.7 ps, +7.9 ps
     - +8.6 ps, +8.2 ps
   * - SLVT share, hold cells
     - 11.94%, 1.34%
     - 12.19%, 1.34%

Of the new cells 505 lie in the strip below the frame stores and 13 repair buffers in the column (``layout-1.1.png``, new cells marked).
The 80 new registers joined the gates, group copies and ``reg_clk`` leaf net of their strength counterparts, and no gate was added or resized.
The new flops went into chains 3, 7, 8, 11 and 15, which grew to 702, 696, 707, 720 and 704 flops.
The latest and earliest clock sinks are those of release 1.0.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran once on a clean checkout of commit ef8d5ea with an empty ``build/``, in 152 minutes on eight threads.
It rebuilt release 1.0 and the change from synthesis to the hand-off views of both, ran the whole sign-off of the four variants one after the other, the project's scripts on both layouts and the IR views, and wrote ``runs/signoff.csv``.
The routed DEF of both releases is the same file as that of the runs above.

.. code-block:: text

   SIGNOFF PASS lookahead-func: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS lookahead-shift: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   checks: PASS   (release 1.0: insertion 290.1 ps, skew 73.9 ps, utilization 52.24%)
   SIGNOFF PASS lookahead-eco-func: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   SIGNOFF PASS lookahead-eco-shift: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   checks: PASS   (release 1.1: insertion 290.2 ps, skew 73.7 ps, utilization 52.53%, 11,115 flops flushed)
   floorplan check: 0 misses   (release 1.1 database and chain map)

The checkout stood in a folder without the locked limits beside it, so ``lock`` had nothing to compare there.
The same commit's tree passed ``lock`` in the whole lookahead-eco-func run made from the working checkout before it (30 checks passed, ``record`` failing only for want of its row), and ``signoff lock`` passes on it.
``record`` is not applicable in a run that writes the record.
Sign-off's own figures for release 1.1: setup +5.2 ps and hold +5.0 ps over all modes and corners (release 1.0: +5.3 ps and +6.5 ps), 518 cells added, 0 start cells moved, 1,075 nets rerouted, all within the targets, and the frozen ports, pins, pin order, outline, placement and clock tree kept but for the listed exceptions.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - VDD drop
     - VSS drop
   * - functional, release 1.1
     - 74.7 mW
     - 1.68% (10.6 mV)
     - 2.07% (13.0 mV)
   * - shift, release 1.1
     - 12.3 mW
     - 0.36% (2.3 mV)
     - 0.50% (3.2 mV)

Both stay below the 2.4% limit of each rail.

Release runs
------------

With the record in place (cea548b), ``signoff run --release`` ran for each ECO workload, one after the other, on the same layout (the routed DEF is the same file as that of the clean run), from the working checkout, where the lock is compared.
lookahead-eco-func ran at cea548b, lookahead-eco-shift at 956066a (37 minutes); neither commit changes a file that the flow or the sign-off reads:

.. code-block:: text

   SIGNOFF PASS lookahead-eco-func: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS lookahead-eco-shift: 31 passed; not applicable: antenna, rebuilt, levels

The shift run read 12.287 mW, setup +5.2 ps and hold +5.0 ps, 47,911 synthesized cells, and the same single mutant survivor (90, ``older_top_pending``) as the functional run.

CI time
-------

CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed at c53ffca in 17.3 minutes while a whole sign-off ran beside it on the same machine, and in 715 s (11.9 minutes) on a clean checkout of 956066a with no other run of the project on the machine; release 1.0's CI took 7 to 8 minutes.
CI adds the release 1.1 design, bench, mutants and coverage checks beside the flow.
