Run 14: where the functional power of release 2.0 goes
======================================================

Release 2.1 must take the logic's share of the functional workload 10% below release 2.0 at the same period, outline and pins.
This run breaks down the 84.29 mW that the sign-off of release 2.0 measured (run 13) and tries the candidate measures on its final database before any layout is changed.

Breakdown
---------

``make grade-power-breakdown`` (``flow/power_breakdown.tcl`` and ``flow/power_breakdown.py``) takes the power of each cell from the sign-off's own power table of the functional run, adds the memory additions of its power file, and sorts the cells into classes and units.
A gate without a unit in its name takes the most common unit of its loads, from the registers back through the logic.
A flop's clock pin share is its internal power computed again with the run's parasitics and activity, with all its other pins held still.
The total equals the sign-off's figure::

   total 84.29 mW: cells 73.20 mW and memory additions 11.09 mW; the sign-off's power figure 84.29 mW (+0.00 mW)
   memories counted 51.34 mW; the logic, with the memory output wires, 32.95 mW

.. list-table::
   :header-rows: 1

   * - Class
     - mW
     - Share of the logic
   * - Clock buffers with their wires and sink pins
     - 7.74
     - 23%
   * - Functional clock gates (1,309 ICGx3 SLVT)
     - 2.43
     - 7%
   * - Stagger gates and clock control
     - 0.03
     - 0%
   * - Register clock pins (11,476 flops)
     - 7.25
     - 22%
   * - Register data
     - 5.32
     - 16%
   * - Logic of the cost lanes
     - 6.57
     - 20%
   * - Logic of the search window
     - 1.63
     - 5%
   * - Logic of every other unit
     - 1.13
     - 3%
   * - Memory output wires
     - 0.86
     - 3%

The clock network (clock buffers, gates and register clock pins) takes 17.45 mW, more than half of the logic.
Leakage of the logic is 1.13 mW, of which the 9,114 SLVT cells take 0.995 mW.
The memories count 4.454, 5.585 and 3.354 mW each (2048x39, 256x256 and 256x128): the power file of release 2.0 added 1.10 and 2.23 mW to a Liberty figure of 3.43 mW from run 12, and the final layout's Liberty figure is 3.354 mW for every memory.

Register clock cycles that the clock gates stop in the workload::

   unit                         flops  stopped
   cost lanes                     5022     0.0%
   search window                  1308     6.1%
   search control                  656    27.7%
   current block                   602    96.4%
   intra cost                      407    96.4%
   propagate                      1050    78.7%
   intake                         1146    86.7%
   output                          629    38.9%
   BIST                            216     0.0%
   every register                11476    32.3%

The workload searches 94.7% of its cycles (``search_active``), runs the propagation passes in about 4.7% and is idle in the rest.
During the search the lanes, the search window and the search control work every cycle, the current block and intra cost load once a block, and the propagation, output, intake and register port wait.
During the passes propagation and the output work and the search units wait, and the BIST and TAP wait throughout.

The cost lanes' 5,022 registers have no enable: each of the four stages loads every cycle.
A lane's result is kept only when its candidate lies in the frame and the search range, and in the workload that is 42% of lane cycles (duty of ``pipe_valid_q``): the rest are masked candidates at the frame's edges and the fill, turn and idle cycles.
The lanes thus take about two thirds of the register clock pins, of the leaf clock buffers and of the register data, and all of their logic, for results of which 58% are thrown away.

Trials on the release 2.0 database
----------------------------------

Each trial swaps masters in the database of release 2.0 and computes the logic's power again with the sign-off's activity (``sta``), and the clock figures with the release's own scripts.

.. list-table::
   :header-rows: 1

   * - Trial
     - Logic (mW)
     - Timing
   * - Release 2.0 as built
     - 32.30
     - func +29.9 ps, skew 67.5 ps, insertion 306.2 ps
   * - Every SLVT data cell at LVT (7,177)
     - 31.39
     - func about 94 ps worse
   * - Every SLVT data cell at RVT
     - 31.20
     - func about 290 ps worse
   * - Threshold by slack, kept above 10 ps of flow setup slack (14,229 cells)
     - 31.03
     - flow setup 9.5 ps
   * - Every clock gate at LVT (1,309)
     - 31.33
     - skew 76.8 ps, insertion 317.2 ps
   * - Every clock gate at RVT
     - 31.01
     - not timed
   * - Every leaf buffer (BUFx8) at LVT (354)
     - 31.67
     - not timed alone
   * - Every clock buffer at LVT (604)
     - about 31.0
     - skew 98.8 ps, insertion 353.6 ps: over both limits
   * - Clock gates ICGx3 to ICGx2
     - 32.11
     - not timed

The logic figure of these trials is 32.30 mW, not 32.95 mW, because the trial netlist carries no activity on the memories' output pins.

Measures taken
--------------

- Clock gating of the cost lane stages by the candidate that they carry (``eco/power_recovery.patch``): each stage loads only a kept candidate and holds otherwise, so the clock gates stop 58% of the lanes' register cycles and the lane logic behind a stage sees no new data then.
- Clock gates at LVT, where the skew rises by no more than 3 ps before the clock balance.
- Data cells at the slowest threshold that keeps 20 ps of flow setup slack through them.

Not taken: clock buffers at LVT, which breaks the insertion and skew limits, and clock gate sizes, which save 0.19 mW for a move of every gate.
