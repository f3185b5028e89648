Run 15: release 2.1, the power recovery of the 1.2 GHz grade
=============================================================

Release 2.1 must take the functional workload of the grade to 81.0 mW or less with the memories counted at 52.30 mW, 4.25 mW below the logic of release 2.0 (run 14), with every other target of release 2.0 met.
This run builds it from synthesis in ``build/v2.1`` with the measures of the specification (section "Power recovery") and records four layouts, each a cause of the next.

Layouts
-------

Enables in the lanes
~~~~~~~~~~~~~~~~~~~~

The first form of the patch gave each cost lane stage an enable from ports of ``cost_lane``.
Synthesis reported no clock gate in the lane module, which it builds once for the six lanes and whose enables came through its ports, and built every enable as a multiplexer: 53,959 cells after synthesis against 46,876 for release 2.0, and 57.3% planned utilization.
With the enables from registers inside the lane, synthesis gated them, but in groups of about six flops (846 gates for the lanes), and that form was not laid out.
The patch moved to explicit ``clock_gate`` wrappers, as the plan has every functional gate below the stagger gates.

A gate per lane stage
~~~~~~~~~~~~~~~~~~~~~

With a gate for each stage of each lane (24 gates, 96 with their copies per scan group), the sign-off's power check read 78.83 mW, but the layout had 54.96% utilization (at most 54.5%).
Against release 2.0 it had 368 more clock buffers under the new gates and 2,059 more hold cells, most of them on scan inputs: the chains follow the placement path, so neighbouring lane flops sat under different gate copies, and the clock difference across such links at FF grew (design review, P1).
The clock gates at LVT were taken back there, since the skew rose from 77.7 to 83.2 ps (P2).

One gate per stage
~~~~~~~~~~~~~~~~~~

With one gate per stage for all six lanes (4 gates, 16 with their copies), hold padded to 5 ps on global routes, and every clock gate at LVT unless one of its sinks then came later than the latest, the layout read 54.53% utilization, 0.03 points over: 1,257 of 1,278 gates stayed at LVT and the skew fell from 73.1 to 69.0 ps before the balance.

Release 2.1
~~~~~~~~~~~

Hold on global routes padded to 0 ps, with the 5 ps padding left to the repair on extracted wires, and spare groups on a 15 um lattice (57 groups) in place of 14 um (63) gave the final layout of this run, from ``build/v2.1/recover/reports/recover.txt`` and ``build/v2.1/eco/reports/eco.txt``::

   clock gates at LVT: 1247 of 1278 SLVT gates (31 back at SLVT for a sink later than the latest), clk skew with the derates 69.3 -> 65.7 ps, latest insertion 281.9 -> 282.3 ps: kept
   threshold by slack: 13611 of 16409 candidate cells changed, setup margin 20 ps (flow constraints, slow corner); 345 gates behind the register port inputs left as they were
   worst setup of the flow constraints at SS 34.9 -> 17.3 ps; hold is left to the repair stage

   after (eco)
   mode     corner    setup  setup tns     hold   hold tns   slew    cap fanout
   func     slow        8.8        0.0     29.6        0.0      0      0      0
   func     fast      203.2        0.0      7.0        0.0      0      0      0
   capture  slow        8.8        0.0     29.6        0.0      0      0      0
   shift    fast      719.7        0.0      5.1        0.0      0      0      0
   func: 11124 clk sinks (12 memory clock pins), insertion 219.1 to 287.3 ps, skew 68.2 ps

``make check-utilization``: 54.43% (51.5% to 54.5%).

``make power-checks`` on that layout passed every script: chain flush (16 chains, 11,183 flops), reset known in RTL and netlist, clock tree in func and shift (insertion 287.3 ps, skew 68.2 ps), SLVT 5.37% of cells, hold cells 1.99% of cell area, utilization 54.43%, memory BIST clean and with its planted fault, spares (57 groups, 1.45% of cell area, farthest logic cell 18.19 um from a full group, dont_touch on 912 of 912 cells and 114 of 114 tie nets) and the floorplan check (0 misses).
The equivalence checker proved the placed netlist equal to the patched RTL (``make power-equivalence``: EQUIVALENT).

Sign-off
--------

The whole sign-off of the functional workload, ``signoff run signoff/lookahead_power.toml -j 8 --record`` from the working checkout, passed 29 checks and failed one::

   PASS  slack        96 of 96 items passed, 846 s
   PASS  power        5 of 5 items passed, 1462 s
   PASS  clocks       50 of 50 items passed, 2214 s
   PASS  ir           2 of 2 items passed, 2308 s
   PASS  drc          3 of 3 items passed, 2543 s
   PASS  gatesim      24 of 24 items passed, 2554 s
   PASS  mutants      2 of 2 items passed, 2656 s
   FAIL  faults       10 of 17 items passed, 358 s
   figures: ... cell_area_um2=9447.3 ... power_mw=76.443 period_ns=0.833 setup_slack_ns=0.012372 hold_slack_ns=0.003026 ...
   SIGNOFF FAIL lookahead-power-func (not signed off): 29 passed; failed: faults; not applicable: antenna, rebuilt, levels, record

The seven planted faults that failed did not build: the simulator's compile stopped on a full disk (``Vbench__pch.h.fast.gch``), which also stopped the shift workload's run that followed, in its coverage, power and IR checks.
The same 17 faults fail the bench on the same sources in their own run (``--only faults``, 17 of 17, ``tb/README.rst``).
Both whole runs were started again after space was freed, and had not finished when this record was written, so release 2.1 is not signed off here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (run 13)
     - Release 2.1 (this run)
   * - Functional power at SS
     - 84.29 mW (memories counted 51.34 mW)
     - 76.44 mW (memories counted 52.30 mW)
   * - Logic with the memories' output wires
     - 32.95 mW
     - 24.14 mW (26.7% less)
   * - Setup and hold, sign-off func at SS and FF
     - +35.1 ps, +2.8 ps (shift FF)
     - +12.4 ps, +3.0 ps
   * - clk insertion and skew (``make power-checks``)
     - 306.2 ps, 67.5 ps
     - 287.3 ps, 68.2 ps
   * - Utilization, SLVT, hold cells
     - 53.80%, 16.78%, 1.39%
     - 54.43%, 5.37%, 1.99%
   * - Cells after synthesis, cell area
     - 46,864, 9,337 um2
     - 47,146, 9,447 um2
   * - Spares
     - 63 groups, 1.62%, 16.51 um
     - 57 groups, 1.45%, 18.19 um

The breakdown of the new layout by class (``make power-breakdown``) reads the sign-off's own tables of both workloads, and those of this run were emptied by the runs that followed, so it was not written.
Not run in this record: the shift workload's sign-off, the IR drop of shift, the hand-off views' IR and power files, and the release runs.
