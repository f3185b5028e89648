05: port buffers, two straps a rail, and the whole sign-off
===========================================================

Run 04's misses were mended in the layout and the sign-off configuration (commits 181c6f5 to 8e7a88a): every port is buffered after scan stitching, each rail has two 2 um straps 3 um apart on M8 and M9, reg_rst_n is held high in capture and shift like rst_n, and the crossings, constant outputs and unread inputs are listed with their reasons.

The whole sign-off (signoff-full3, with --record) then passed 28 checks:

.. code-block:: text

   PASS  slack        96 of 96 items passed      setup_slack_ns=0.007963 hold_slack_ns=0.006881
   PASS  structure    7 of 7 items passed
   PASS  crossings    15 of 15 items passed
   PASS  electrical   25 of 25 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   ERROR ir           drop/VDD: power.sources: ['M9', 14.66, 6.66] lies on no wire of VDD

The grid stage had asked for three straps a rail 2.5 um apart, and the grid generator dropped the middle one, because wide metal needs 1 um of spacing, so the feed points on it lay on no wire.
The grid now asks for the two straps that it builds, and the feed points follow them.
Power and IR drop then ran alone for both workloads:

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - VDD drop
     - VSS drop
     - Run
   * - functional, with the specification's memory power
     - 74.3 mW
     - 1.98% (12.4 mV)
     - 1.99% (12.5 mV)
     - signoff-func5
   * - shift, 2.5 ns
     - 12.3 mW
     - 0.37% (2.3 mV)
     - 0.47% (3.0 mV)
     - signoff-shift5

Against run 04 the port buffers cost the clock tree: skew rose from 77.0 ps to 89.6 ps over 80 ps (earliest sink 235.9 ps, latest 325.5 ps), and setup slack fell from +14.7 ps to +8.0 ps.
The project's scripts on this layout: utilization 50.2%, SLVT 10.4% of cells, hold buffers 2.0% of cell area, chain flush test, reset and BIST on the netlist all pass.
The skew stands in signoff/pending.

With the feed points on the straps, the whole sign-off ran again with --record (signoff-full4):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1253 s
   PASS  faults       5 of 5 items passed, 64 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lookahead-func: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The shift variant has run only its power and IR drop checks, and the clock skew of the project's script stays open.
