06: the 53% outline and the clock tree
======================================

The outline was taken from 50.2% to the specification's 53% (die goal 48,400 um2), and the clock tree was reworked for the skew limit of 80 ps that run 05 missed with 89.6 ps.
Commits 780e771 to d05d610.

Outline
-------

The floorplan now sizes the core from the utilization alone, with the routed cells at 1.11 times the scan netlist as in run 05, on the lowest row-grid height whose die aspect stays within 1.3.
That gives a core of 244.24 x 190.08 um and a die of 248.56 x 194.40 um (48,320 um2).
Three floorplans were placed on it, each judged after placement repair at the slow corner in the merged flow mode:

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Commit
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Result
   * - A: search logic fenced in the column and its foot, placer's own repair off
     - 780e771
     - -585.7
     - -34,337
     - dropped
   * - C: as A, placer's own repair on
     - 780e771 with the repair on
     - -557.7
     - -20,871
     - dropped
   * - B: no region, search logic planned in the column
     - eec762d
     - -20.4
     - -44.1
     - kept

The layout tool closes a placement region to every cell that is not its member (GPL-9040), so the fence is a wall.
In A the worst path ran from the output unit's read address to accumulator 0 and crossed the column twice, through logic that the fence had pushed against the column's west edge at x = 72 to 74 um.
B places every part of the floorplan at 63 to 67%, and the search logic is 84% of the column's cells and 75% of its foot:

.. code-block:: text

   column   4710 um2 of cells on   7389 um2 of rows, density  63.7%, search logic  83.6% of its cells
   foot      664 um2 of cells on   1028 um2 of rows, density  64.6%, search logic  75.1% of its cells
   pocket    806 um2 of cells on   1202 um2 of rows, density  67.1%, search logic  32.0% of its cells
   west      948 um2 of cells on   1482 um2 of rows, density  64.0%, search logic  43.1% of its cells
   east     1716 um2 of cells on   2731 um2 of rows, density  62.8%, search logic   6.0% of its cells

B's worst path at placement lies inside a cost lane (a ripple of full adders into ``part_sum_q``), not on a wire between regions.

The utilization check now fails outside 53% +/- 1.5 points.
On run 05's layout it fails, as it should:

.. code-block:: text

   utilization: 57378 cells and taps of 9288.8 um2, 199681 fill and decap left out
   utilization: core 47461.7 um2 less 12 macros of 28949.3 um2 leaves 18512.4 um2
   utilization: FAIL 50.18% (53% within 1.5 points, 51.5% to 54.5%)

Clock tree
----------

In run 05 the earliest and the latest sinks were both behind functional clock gates (ICGx1, RVT), which the tree builder had used two ways.
Paths are listed from the sink back to the stagger gate, arrivals early and late with the derates, at the slow corner on the extracted layout:

.. code-block:: text

   run 05 earliest 235.9 ps  u_propagate.geometry_fy[2]/CLK at (182.7, 17.3)
          BUFx4_SL <- ICGx1_R <- BUFx16f_SL <- BUFx16f_SL <- BUFx16f_SL <- ICGx5_SL (stagger)
   run 05 latest   325.5 ps  u_intake.reference_data[58]/CLK at (65.0, 96.4)
          ICGx1_R <- BUFx4_SL <- BUFx16f_SL <- BUFx16f_SL <- BUFx16f_SL <- ICGx5_SL (stagger)

   run 06 earliest 216.4 ps  u_intake.band_data[255]/CLK at (70.3, 88.8)
          BUFx16f_SL <- ICGx3_SL <- BUFx12_SL <- BUFx16f_SL <- ICGx5_SL (stagger)
   run 06 latest   290.0 ps  u_accumulator_2.u_macro/clk at (229.7, 108.2)
          BUFx16f_SL (pin buffer) <- BUFx16f_SL (feed) <- BUFx8_SL <- BUFx16f_SL <- ICGx5_SL (stagger)

A gate that drives its flops itself is slow under its load, and one with a buffer after it is fast, so the gated sinks spread over 43 ps.
The functional gates are now ICGx3 in SLVT before the tree is built.
The memory clocks then came out up to 25 ps after the registers, and are now aimed 10 ps below the registers' mean on global routes, with feed buffers up to BUFx16f.
Each variant was taken through routing on run B's placement and measured with ``make check-clocks``:

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion (ps)
     - Skew (ps)
     - Memories against the register mean (ps)
   * - X: functional gates as synthesized, memories at the mean
     - 314.9
     - 91.5
     - latest sink accumulator 2
   * - Y: gates ICGx3 SLVT, memories at the mean
     - 294.3
     - 76.7
     - -2 to +25, mean +7
   * - Z: as Y, memories 20 ps below the mean
     - 302.6
     - 83.7
     - band 1 earliest, accumulator 0 latest
   * - W: as Y, memories 10 ps below the mean
     - 293.0
     - 73.8
     -
   * - kept: as W, feeds up to BUFx16f
     - 290.0
     - 73.6
     - -18 to +20, mean -1

.. code-block:: text

   func: 10984 clk sinks (12 memory clock pins), insertion 216.4 to 290.0 ps, skew 73.6 ps
     without derates: 232.6 to 271.7 ps, spread 39.2 ps
     registers without derates: 232.6 to 268.5 ps, mean 251.7 ps
     memories without derates: 233.7 to 271.7 ps, mean 250.8 ps

The shift mode gives the same insertion and skew.

The plan's 20 ps early memory clocks were tried in Z.
At the clock tree stage (placement parasitics, slow corner, functional mode) they moved the worst setup slack into the accumulator inputs from 81.6 to 33.5 ps and out of the band memories from 47.9 to 116.8 ps, while hold on the memory inputs stayed at 79 to 97 ps, since hold repair meets it either way.
The same-word accumulator update is the one path of the two that the architecture fixes to one cycle, and the earlier memories also widened the routed skew, so the memories stay at the registers' mean.
The specification now says so (section "Clock tree").

The clock trunk keeps its rule of twice the width and spacing on M6 and M7, but the router tapers every M6 and M7 segment of those nets to the default width (316 nets, 2,761 of 2,761 segments written as TAPER in the DEF).
The trunk is therefore routed at the default width, and the limits above are met with it.

Sign-off of the new layout
--------------------------

The first whole sign-off of the new layout (signoff-w2, commit d05d610) failed four checks:

.. code-block:: text

   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  slack        fail hold/shift/FF: -0.00326 ns (at least 0), cur_tdata[100] to u_intake.fifo_data[0][100]$_DFFE_PP_/D
   ERROR ir           error drop/VSS: power.sources: ['M9', 37.16, 193.66] lies on no wire of VSS
   FAIL  record       fail die_area_um2: 48320, recorded as 49377 (within 988)

A repair had removed the buffer of ``rst_n``, whose path is long in the test modes, so the port buffers are now kept once sized (e68e6d5).
The IR feed points were those of the old outline, and are regenerated; ``make signoff`` now stops when they differ from the grid that it has built (27f633f).
The shift hold miss on a stream input went away with the port buffers kept, and the ECO stage (09a0707) repairs hold to 5 ps wherever it is left.
On the layout of commit e68e6d5, which the ECO stage leaves unchanged ("nothing to fix"), the whole sign-off of the functional variant (signoff-p) passed every check but the record, whose figures the outline moved, and that of the shift variant (signoff-p-shift) was run beside it.

Worst paths of signoff-p, at SS for setup and FF for hold, with the time taken by the data path and the two clocks:

.. code-block:: text

   func, bist, capture  setup +5.3 ps   g_lane[1].u_cost_lane.part_sum_q[12] to sad[12]: data 838 ps in 22 cells, launch clock 288 ps, capture clock 242 ps
   shift                setup +760.0 ps u_memory_bist.bist_fail[0] to u_tap_controller.status_shift[1]: data 147 ps in 3 cells, crossing bound 943 ps
   func, bist           hold +10.3 ps   u_current_block.block_q[265] to g_lane[1].u_cost_lane.difference_q[377]: data 37 ps, launch clock 147 ps, capture clock 178 ps
   capture, shift       removal +7.2 ps trst_n to u_tap_controller.status_shift[93]: data 49 ps through the port buffer and a delay cell, tck 58 and 68 ps

The setup path is the adder tree of a cost lane and loses 46 ps to the later clock of its launching register; the worst hold is the TAP's reset removal in the test modes.
