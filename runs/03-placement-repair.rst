03: setup repair at placement
=============================

Setup repair now follows global placement and repair_design, so placed timing includes the buffering of the long wires to the memory banks.
The BIST reductions are registered beside each memory, and the reset constraints follow run 02.

.. code-block:: text

   worst slack max 4.8
   tns max 0.0
   worst slack min -32.9
   tns min -65.8
   core 246.94 x 192.24 um, aspect 1.28
   planned final cells 9610 um2, utilization 51.9%
   column: 5546 um2 of cells on 9016 um2 of rows, density 61.5%
   strip: 3198 um2 of cells on 5831 um2 of rows, density 54.8%
   clk insertion 292 to 378 ps, skew 86 ps, against 320 ps for the trial: missed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Setup WNS
     - -871 ps
     - +4.8 ps
   * - Setup TNS
     - -21,776 ps
     - 0
   * - Planned final utilization
     - 49.8%
     - 51.9%
   * - Column and strip density at placement
     - 58.6%, 52.1%
     - 61.5%, 54.8%

Placed timing is within 5% of 943 ps, and both regions stay under 70% (finding B3).
The trial clock tree, built with the stock tree builder on SLVT buffers and M6/M7 wire estimates, reaches 378 ps at the farthest sink with 86 ps of skew, so finding B1 is not yet closed: the planned M6/M7 trunk with a double-width rule and the memory clock pins hung on the register tree belong to the clock tree stage, which has not run.
Hold (-32.9 ps) is before hold repair. The setup figure is from the merged flow mode; sign-off times each mode alone and has not run.
