Runs
====

Each row is one run of the flow on the full design, at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip variation and 28 ps setup uncertainty, in the merged flow mode that times the functional, capture and shift paths together.
Slack and area figures are from the placement stage's reports (build/place/reports), since no run has gone past placement yet.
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

Cells are those of synthesis (gate count before scan and layout buffering).
Hold is before any hold repair, which comes with the clock tree.
