Runs
====

Each row is one run of the flow on the full design, at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation and 28 ps setup uncertainty, in the merged flow mode that times the functional, capture and shift paths together.
Runs 01 to 03 stop at placement and give the placement stage's figures; runs 04 to 11 give the sign-off's figures on the extracted layout, worst over the four modes and both corners.
Memory timing rests on typical-only Liberty derated by 10%, so every figure that includes a memory arc is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `01 <01-four-lanes.rst>`_
     - 960681d
     - placement, no repair
     - 38,200
     - -233
     - -18,500
     - -33
     - not routed
     - not routed
     - not recorded
   * - `02 <02-six-lanes.rst>`_
     - 18786ba with LANES = 6
     - placement, no repair
     - 47,455
     - -871
     - -21,776
     - -33
     - not routed
     - not routed
     - 8,701
   * - `03 <03-placement-repair.rst>`_
     - 0e40a2c
     - placement with setup repair
     - 47,664
     - +4.8
     - 0
     - -32.9
     - not routed
     - not routed
     - 8,745

   * - `04 <04-first-full-pass.rst>`_
     - f6062b1
     - GDS, whole sign-off
     - 47,458
     - +14.7
     - 0
     - +8.0
     - 0
     - 0
     - 9,196
   * - `05 <05-ports-and-grid.rst>`_
     - 8e7a88a
     - GDS, whole sign-off
     - 47,488
     - +8.0
     - 0
     - +6.9
     - 0
     - 0
     - 9,222
   * - `06 <06-outline-and-clock-tree.rst>`_
     - e68e6d5
     - GDS, whole sign-off at 53%
     - 47,488
     - +5.3
     - 0
     - +6.5
     - 0
     - 0
     - 9,064
   * - `07 <07-release.rst>`_
     - 3c2dece
     - release: make signoff from a clean checkout at 3c2dece, release bars at f41716d, both variants
     - 47,488
     - +5.3
     - 0
     - +6.5
     - 0
     - 0
     - 9,064
   * - `08 <08-offset-limit-eco.rst>`_
     - release 1.1 change on the release 1.0 layout
     - change: patched synthesis, cones in the 1.0 database, repair and final stages, whole sign-off of both variants
     - 47,911
     - +5.2
     - 0
     - +5.0
     - 0
     - 0
     - 9,116
   * - `09 <09-spare-cells.rst>`_
     - 87a95ff
     - release 1.2: spares in the 1.1 database, repair and final stages, whole sign-off of both variants from a clean checkout
     - 47,911
     - +5.2
     - 0
     - +5.0
     - 0
     - 0
     - 9,267
   * - `10 <10-metal-change.rst>`_
     - 04dc81b
     - release 1.3: a metal-only change with spares in the 1.2 database, whole sign-off of both variants from a clean checkout
     - 47,912
     - +5.2
     - 0
     - +5.2
     - 0
     - 0
     - 9,267
   * - `11 <11-metal-signoff.rst>`_
     - 7b9d2d6
     - release 1.3: the V1 vias of the change as listed frozen exceptions, whole sign-off of both variants from a clean checkout, release runs
     - 47,912
     - +5.2
     - 0
     - +5.2
     - 0
     - 0
     - 9,267
   * - `12 <12-speed-grade.rst>`_
     - ce3c79f
     - release 2.0, the 1.2 GHz grade: first complete layout, whole sign-off of func (fails IR drop)
     - 47,987
     - +21.1
     - 0
     - +2.8
     - 0
     - 0
     - 9,389
   * - `13 <13-grade-clock-balance.rst>`_
     - de84420
     - release 2.0: memory feeds up to 180 um, clock balance by threshold voltage, flow constraints on the resets, whole sign-off of both workloads (only the record missing)
     - 46,864
     - +35.1
     - 0
     - +2.8
     - 0
     - 0
     - 9,337
   * - `14 <14-power-breakdown.rst>`_
     - 6addf4a
     - release 2.0's functional power broken down by class, unit and threshold, with trials on its database; no new layout
     - 46,864
     - +35.1
     - 0
     - +2.8
     - 0
     - 0
     - 9,337
   * - `15 <15-power-recovery.rst>`_
     - 5a86c2c
     - release 2.1: lane stages behind clock gates, thresholds by slack; sign-off of func 29 of 30 checks (the planted faults did not build on a full disk), shift not finished
     - 47,146
     - +12.4
     - 0
     - +3.0
     - 0
     - 0
     - 9,447
   * - `16 <16-power-signoff.rst>`_
     - 3793032
     - release 2.1, the layout of run 15: make signoff from a clean checkout (both workloads of releases 2.1 and 1.3), release runs, power by class before and after
     - 47,146
     - +12.4
     - 0
     - +3.0
     - 0
     - 0
     - 9,447
   * - `17 <17-bump-checkerboard.rst>`_
     - 2153e07
     - release 2.1 on one bump grid with the rails alternating: new layout, the sign-off's grid, power, IR, routing and DRC checks only (setup and hold are the flow's)
     - 47,146
     - +6.8
     - 0
     - +5.2
     - 0
     - 0
     - 9,443
   * - `18 <18-interface-fixes.rst>`_
     - 8b94cc3
     - release 1.4: the interface fixes, laid out from synthesis on the 50 um bump grid; project scripts and sign-off slack on the final layout, whole sign-off not finished
     - 47,255
     - +51.4
     - 0
     - +5.5
     - 0
     - 0
     - 9,286
   * - `18 <18-interface-fixes.rst>`_
     - 8b94cc3
     - release 2.2: the same on release 2.1; whole sign-off of func on the layout of 1cb92fd (29 of 30 checks, frozen on an outline DEF), project scripts and sign-off slack on the final layout
     - 47,121
     - +22.3
     - 0
     - +3.0
     - 0
     - 0
     - 9,444
   * - `19 <19-release-signoff.rst>`_
     - 5de30ac
     - release 1.4, the layout of run 18: make signoff from a clean checkout (both workloads of releases 1.4 and 2.2); release runs not finished
     - 47,361
     - +51.4
     - 0
     - +5.5
     - 0
     - 0
     - 9,286
   * - `19 <19-release-signoff.rst>`_
     - 5de30ac
     - release 2.2, the layout of run 18: the same
     - 47,136
     - +22.3
     - 0
     - +3.0
     - 0
     - 0
     - 9,444
   * - `20 <20-bist-start.rst>`_
     - b21b69a
     - release 1.4 with BIST starting at once, laid out again: make signoff with the release bars from a clean checkout, and the functional release run again alone; both release runs passed
     - 48,203
     - +42.4
     - 0
     - +6.2
     - 0
     - 0
     - 9,253
   * - `20 <20-bist-start.rst>`_
     - b21b69a
     - release 2.2, the same: both release runs ended in their planted faults
     - 47,190
     - +27.9
     - 0
     - +3.9
     - 0
     - 0
     - 9,447
   * - `21 <21-release22-release-runs.rst>`_
     - b21b69a
     - release 2.2's two release runs on run 20's layout, one at a time, and make signoff on both releases' layouts: all passed
     - 47,190
     - +27.9
     - 0
     - +3.9
     - 0
     - 0
     - 9,447

Cells are those of synthesis (gate count before scan and layout buffering).
Hold in runs 01 to 03 is before any hold repair, which comes with the clock tree. Overflow is that of global routing after its own iterations, and DRC counts the router's violations.
