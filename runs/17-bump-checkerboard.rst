Run 17: release 2.1 on one bump grid with the rails alternating
==================================================================

The specification asks for bumps at a 50 um pitch with ``VDD`` and ``VSS`` alternating.
The grid of the earlier releases gave each rail a 50 um grid of its own, with the ``VSS`` grid moved 25 um in both directions, so that the array stood at a pitch of 35.4 um with 20 bumps on each rail.
``flow/pdn.tcl`` now places 20 bumps on one 50 um grid centred on the core (specification, section "Floorplan"), 10 on each rail, with every bump's four nearest neighbours on the other rail.
Since a column or row of bumps now holds both rails, each rail's straps on M9 and M8 stand on one side of it (``VDD`` west and south, ``VSS`` east and north), two 2 um straps of each rail 2.5 and 7.5 um from the bump centres.
Each rail keeps 4 um of strap in every 50 um on both layers, as before, and M1 to M7 are unchanged.
pdngen left out, without a message, every strap that came within 2 um of one already placed (a gap of 2.04 um was kept), so the straps stand 3 um apart.
``signoff/bumps.toml`` was generated again from the new ``bumps.txt``, and it is the same for the release 1.0 stages and for release 2.1.

Layouts
-------

Release 2.1 was built from synthesis with ``make power-final THREADS=4`` twice, in two build folders: once from a copy of 398b78d (the earlier grid) and once with the new grid of 2153e07, whose ``pdn.odb`` is the same file as that of the measured build.
Each took 8 to 10 minutes.
The build of 398b78d reproduced run 16's layout (clk insertion 219.1 to 287.3 ps, 76.443 mW).
With the new grid the placement, clock tree and repair came out differently:

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - Earlier grid
     - New grid
   * - Worst setup, func at SS
     - +8.8 ps
     - +10.5 ps
   * - Worst setup, all modes
     - +8.8 ps (func)
     - +6.8 ps (capture)
   * - Worst hold, all modes
     - +5.1 ps (shift at FF)
     - +5.2 ps (shift at FF)
   * - clk insertion and skew
     - 219.1 to 287.3 ps, 68.2 ps
     - 241.0 to 309.0 ps, 68.0 ps
   * - Cells and area (no fill, taps or memories)
     - 55,682, 9,447 um2
     - 56,468, 9,443 um2
   * - Router violations
     - 0
     - 0

``make pdn`` of the release 1.0 stages built the new grid with 10 straps of each rail on M9 and 8 on M8, and both nets connected (PSM-0040).
Both grids give the same 110 PDN-0110 warnings, of M4 to M5 vias left out on ``VSS`` at x = 72.6 um between y = 108.2 and 192.0 um.

IR drop
-------

``signoff run signoff/lookahead_power.toml --only grid,power,ir -j 4``, with ``final`` set to each layout, ran for each workload, the earlier grid from the copy of 398b78d with its own ``signoff/bumps.toml``.
The grid, power and IR checks passed in all four runs.
``flow/ir_results.py`` gave the drop at 1.25 times the power::

   earlier grid, func: VDD 11.40 mV 1.81%, VSS  8.53 mV 1.35% at 76.4 mW (2.26% and 1.69% at 1.25 x power)
   new grid, func:     VDD 13.34 mV 2.12%, VSS 12.69 mV 2.01% at 76.6 mW (2.65% and 2.52% at 1.25 x power)
   earlier grid, shift: VDD 1.67 mV 0.27%, VSS 1.99 mV 0.32% at 11.9 mW (0.33% and 0.40% at 1.25 x power)
   new grid, shift:     VDD 2.12 mV 0.34%, VSS 2.50 mV 0.40% at 11.9 mW (0.42% and 0.50% at 1.25 x power)

.. list-table::
   :header-rows: 1

   * - Workload and rail
     - Earlier grid (%)
     - New grid (%)
     - New grid, worst terminal
   * - func, ``VDD``
     - 1.81
     - 2.12
     - ``u_current_row.u_macro_clock_buffer`` (59.2, 106.7)
   * - func, ``VSS``
     - 1.35
     - 2.01
     - ``u_band_0.u_macro_clock_buffer`` (75.4, 192.2)
   * - shift, ``VDD``
     - 0.27
     - 0.34
     - ``input10031`` (58.4, 106.7)
   * - shift, ``VSS``
     - 0.32
     - 0.40
     - ``clkbuf_leaf_0_clk`` (75.4, 106.4)

Every rail stays within the limit of 2.4%, so the grid was not strengthened.
Each rail has half the bumps it had, and the worst places are those farthest from a bump of their own rail.
The ``VDD`` peak lies west of the column, 22 um from the ``VSS`` bump at (74.3, 122.2) and 38 um from the nearest ``VDD`` bumps.
The ``VSS`` peak lies at the north edge of the column, 20 um above the ``VDD`` bump at (74.3, 172.2) with the ``VSS`` bumps of that row 50 um to either side, where the earlier grid had a row of ``VSS`` bumps 2.6 um from the edge.
The functional ``VDD`` drop leaves 0.35% of the 3% budget to the top at 1.25 times the power, where the earlier grid left 0.74%.

Unchecked
---------

The routing check and the DRC deck (100 of 500 windows) passed on the new layout, and no other sign-off check ran on it.
The deck's markers that it does not judge fell in the same 16 rules on both layouts (94,033 on the earlier grid and 95,688 on the new one), none of them a rule of M8, V8 or M9.
Its timing above is the flow's own, and runs/signoff.csv still holds run 16's figures.
Every sign-off configuration includes ``signoff/bumps.toml``, so the layouts of releases 1.0 to 2.0 match it only when they are built again with this grid, and none of them was.
