10: release 1.3, the offset-limited flag as a metal-only change
===============================================================

Release 1.3 adds STATUS[9] (offset limited) and CAPABILITY version 3 to the release 1.2 layout with its spare cells, in the signal metal and via layers alone (specification, section "Release 1.3 metal change").
The runs below moved pins onto spares of the release 1.2 final database, routed only the changed nets, and ran the release repair stage as a report and the final stage on the result (``make metal-final``, then ``make metal-views``).
The release 1.0, 1.1 and 1.2 databases under it were rebuilt by ``make`` in the same build, with the routed DEFs of runs 07, 08 and 09 (the same MD5 sums).

Targets of the change
---------------------

The targets were set from the change's nets before the first sign-off run that measured them.
The edit stage lists the nets that gain or lose a pin: 16 new nets, 20 nets of release 1.2 and the five tie nets of groups 4, 6 and 9 that lose pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0
     - a metal-only change
   * - ``nets_rerouted``
     - 41
     - the 41 nets of the edit stage, each routed again whole, and no other

Routing only the changed nets
-----------------------------

The router moves wires of nets that it was not asked to route, and it neither keeps FIXED wires nor stops at dont_touch.
The stage therefore writes the edited layout as DEF, turns every unchanged net into a special net with its wires (``flow/metal_hold.py hold``), routes the changed nets there on M2 to M4 alone, and splices their wires back into the edited DEF (``splice``).
A comparison of the nets section with release 1.2 (``compare``) then finds which nets have new wiring.

.. code-block:: text

   nets to route: 41 (16 new)
   spares used: 16
   flop spare_g09_flop_0: chain 15 at 81, scan group 3
   flop spare_g09_flop_1: chain 15 at 82, scan group 3
   flop spare_g04_flop_0: chain 15 at 528, scan group 3
   chains: 689 690 690 702 689 690 690 696 707 690 690 720 689 690 689 707 flops
   cells added, removed, resized or moved: 0
   hold: 62321 nets held as special nets, 41 changed nets to route
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length on LAYER M2 = 115 um.
   Total wire length on LAYER M3 = 210 um.
   Total wire length on LAYER M4 = 326 um.
   router violations: 0
   compare: 41 nets with new wiring, 0 outside the change, layers M2 M3 M4 V1 V2 V3

The first route left one fault that only the mask comparison found: the M1 enclosure of a new V1 via on the output pin of ``spare_g09_nand2_0`` reached 11 nm past the pin, so the M1 mask differed in one polygon of 198 nm2 at (242.86, 2.48) um.
The router was then asked to keep vias inside pins on M1, which changed nothing for that pin, and the change took the group's other NAND2 (``spare_g09_nand2_1``), whose pin the via fits.
The M1 mask has been unchanged since.
The spliced DEF read back also lacked the design's routing layer settings, which the floorplan check reads (signal routing up to M7), so the stage sets them again.

Timing
------

The release repair stage timed every sign-off mode at both corners on extracted wires and found nothing to fix, so its database is the metal stage's own:

.. code-block:: text

   mode     corner    setup  setup tns     hold   hold tns   slew    cap fanout
   flow     slow     -122.1    -2518.2     33.3        0.0      0      0      0
   flow     fast       58.5        0.0      9.3        0.0      0      0      0
   func     slow        8.6        0.0     33.3        0.0      0      0      0
   func     fast      267.1        0.0      9.3        0.0      0      0      0
   capture  slow        8.6        0.0     32.9        0.0      0      0      0
   capture  fast      269.7        0.0      8.2        0.0      0      0      0
   shift    slow      756.2        0.0     26.5        0.0      0      0      0
   shift    fast      857.0        0.0      8.2        0.0      0      0      0
   func: 11059 clk sinks (12 memory clock pins), insertion 216.5 to 290.2 ps, skew 73.7 ps
   shift: 11138 clk sinks (12 memory clock pins), insertion 216.5 to 290.2 ps, skew 73.7 ps

The flow mode's -122 ps (-72.5 ps in release 1.2) is ``reg_addr[3]``, an input on ``clk`` in the merged flow constraints, into ``read_data[8]`` on ``reg_clk``, now through the group 4 AOI22 and inverter; no sign-off mode has this path.
The new paths, timed alone at each corner on the final SPEF without derates:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS, func
     - Hold at FF, func
     - Hold at FF, shift
   * - ``spare_g09_flop_0/D`` (``skid_limited``)
     - +337.1 ps
     - +83.0 ps
     - +155.1 ps
   * - ``spare_g09_flop_1/D`` (``output_limited``)
     - +311.7 ps
     - +28.5 ps
     - +28.5 ps
   * - ``spare_g04_flop_0/D`` (the flag)
     - +560.1 ps
     - +42.7 ps
     - +42.9 ps
   * - ``status_holding[9]/D``
     - +415.5 ps
     - +44.0 ps
     - +73.5 ps
   * - ``read_data[8]/D``
     - +706.6 ps
     - +52.2 ps
     - +35.6 ps
   * - ``spare_g09_flop_1/SI``, ``skid_offset[9]/SI``
     - 
     - 
     - +18.0 ps, +22.0 ps
   * - ``spare_g04_flop_0/SI``, ``clear_request/SI``
     - 
     - 
     - +33.1 ps, +36.9 ps

No miss needed a spare's delay cell, inverters or buffer.

Checks of the layout
--------------------

``make metal-checks`` runs the release 1.2 scripts on the release 1.3 layout with its new chain map, the spare check with the used spares counted, and the mask comparison with release 1.2:

.. code-block:: text

   chain flush: PASS FLUSH PASS 16 chains, 11118 flops, 2180 shifts of four clk edges
   reset netlist: PASS RESET PASS no control output unknown in 818 samples after reset, scan outputs known after 720 shifts
   clock tree func: PASS insertion 290.2 ps (at most 350), skew 73.7 ps (at most 80)
   clock tree shift: PASS insertion 290.2 ps (at most 350), skew 73.7 ps (at most 80)
   memory bist: PASS 2 of 2 runs pass
   checks: PASS
   spares: 63 groups, 63 complete, 60 full, 1008 cells, 151.6 um2 of 9267.2 um2 of cells (1.64%, at most 2%)
   spares: 16 used in 3 groups; reach left for a further change 28.74 um (cell at 115.18, 2.29) to the centre of a full group, against 20 um in the plan
   spares: PASS
   masks: M2         20/0    differs     334 polygons     1.791612 um2 (may change)
   masks: V1         21/0    differs     156 polygons     0.050544 um2 (may change)
   masks: V2         25/0    differs     523 polygons     0.169452 um2 (may change)
   masks: M3         30/0    differs     332 polygons     4.417146 um2 (may change)
   masks: V3         35/0    differs     274 polygons     0.118368 um2 (may change)
   masks: M4         40/0    differs     124 polygons     8.087400 um2 (may change)
   masks: PASS 43 layers, 6 differ, 0 that must not
   floorplan check: 0 misses

The reset check now also requires known read data in its reads of CAPABILITY and STATUS after reset, so that the flag is seen to be known, and ``make checks-bad`` shows it failing on a netlist whose flag flop has an open D pin (``reg_rdata unknown in the read of 0x14``).
With that condition the reset check also passed on the RTL and netlists of releases 1.0, 1.1 and 1.2 in this run's build.
It also shows the spare check failing on the release 1.3 layout with a floating spare flop clock, and the mask comparison failing on a GDS with one added M1 rectangle.

Frozen layers and the sign-off
------------------------------

The sign-off keeps ports, pins, pin order, outline, base layers, the clock tree with the three used flops excepted, and the layers M1, M5 to M9 and V4 to V8.
All but one of these items pass, and ``nets_rerouted`` is 41 against its bound of 41.
The layer M1 item fails on 37 nets, each with new ``VIA12`` vias: the check takes a via between M1 and M2 as a change of both layers.
A metal-only change cannot reach a cell pin but through V1 from M2, and the router keeps each via's M1 enclosure inside the pin, so the M1 mask does not change, which the mask comparison shows flat over the whole GDS.
In this run the item stood in ``signoff/pending`` with a reason that started with 'tool:', so the sign-off of release 1.3 read SIGNOFF OPEN at best, and its release bars, which allow nothing open, could not pass.
That reason did not hold: the check reports what the layout has, a new via enclosure on M1 for each such net, and its ``except`` list states a meant difference.
Run 11 lists those 37 nets as exceptions of the change, with ``make check-vias`` holding each new or removed V1 via inside a pin of its net, and removes the row; ``make check-masks`` shows the M1 mask unchanged.

Bench, faults and mutants
-------------------------

The bench of release 1.3 was written from the interface by another author than the RTL change, as a patch on the release 1.1 bench (``tb/README.rst`` in the patched sources, section "Offset-limited flag").
It checks bit 9 of every STATUS read against the interface's bounds in all twelve runs, and adds five cases to four of them.
On the working tree of this run, with the patched RTL (``signoff run signoff/lookahead_metal.toml`` with ``--only``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, bench
     - pass, 12 runs in 6.3 to 6.8 s of simulation
   * - gatesim, on the patched netlist and the final netlist from random starts and from all ones
     - pass, 24 of 24
   * - faults
     - the 9 of release 1.1 and 8 of the flag all fail the bench (17 of 17)
   * - mutants, seed 1 and seed 2
     - 30 of 30 and 19 of 20; 30 of 30 and 16 of 20
   * - coverage
     - 99.4% of lines, 97.2% of branches, every line and branch of the flag reached

The survivors are the five of release 1.1 (mutant 90, and 93 to 97 with seed 2), which the patched ``tb/README.rst`` argues no port-level test reaches.
The first run of the faults check lost two of them to memory: the 17 faults built the bench at once on 15 cores, and the kernel stopped two compilers.
With the cores of a whole sign-off bounded to 8 (``SIGNOFF_JOBS``) all 17 failed the bench as they must.

Not checked
-----------

* The flag in scan and test modes, which the interface does not specify.
* Whether a stray beat (``tuser`` 0) is accepted while an end-of-sequence request is open, which the interface does not say; the set-and-clear race runs with a full window and no drain.
* The timing figures of the new paths above are single-corner reports without derates; the sign-off slack check, with 5% OCV, judges them.

Sign-off from a clean checkout
------------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of 04dc81b beside the lock, with ``build/`` empty, in 80 minutes.
It rebuilt releases 1.0 to 1.3 with the same routed DEFs as before (MD5 1e49bf93, d599dd28, a3441971 for 1.0 to 1.2, and 6cf004ec for 1.3, equal to the working build of this run), and the sign-off of both workloads gave:

.. code-block:: text

   OPEN  frozen       17 of 18 items passed
           fail layer/M1: 37 changes: _08280_ (VIA12 new at 111.375 8.415), ... [open: tool: ...]
           note: clock_tree: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed
   PASS  slack        96 of 96 items passed
   PASS  faults       17 of 17 items passed
   PASS  goals        8 of 8 items passed
   figures: ... setup_slack_ns=0.005208 hold_slack_ns=0.005211 ... power_mw=74.719 ...
   SIGNOFF OPEN lookahead-metal-func (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record
   SIGNOFF OPEN lookahead-metal-shift (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, record
   checks: PASS
   spares: PASS
   masks: PASS 43 layers, 6 differ, 0 that must not
   floorplan check: 0 misses

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 09)
     - Release 1.3
   * - Cells added, removed, resized, moved; nets rerouted
     - 1,008, 0, 0, 0; 576 (against release 1.1)
     - 0, 0, 0, 0; 41
   * - Sign-off setup and hold, four modes, SS and FF
     - +5.2 ps, +5.0 ps
     - +5.2 ps, +5.2 ps
   * - clk insertion delay and skew, func and shift
     - 290.2 ps, 73.7 ps
     - 290.2 ps, 73.7 ps
   * - IR drop, functional workload (VDD, VSS) at its power
     - 1.68%, 2.07% at 74.7 mW
     - 1.68%, 2.07% at 74.7 mW
   * - IR drop, shift workload
     - 0.36%, 0.50% at 12.3 mW
     - 0.36%, 0.50% at 12.3 mW
   * - Wire length (sign-off)
     - 627,062 um
     - 627,456 um
   * - Chains
     - 689 to 720 flops, chain 15 704
     - 689 to 720 flops, chain 15 707

``runs/signoff.csv`` held both rows from that run until run 11 renewed them.
Release 1.3 was not signed off in this run: the frozen M1 item was open, and the release bars allow nothing open (run 11 takes it up).

Release run
-----------

At 310b3b0, beside the lock and on the same layout (the same routed DEF), ``signoff run signoff/lookahead_metal.toml --release -j 8`` took 35 minutes:

.. code-block:: text

   FAIL  frozen       17 of 18 items passed, 101 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL lookahead-metal-func (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, levels

Every other check passed, the lock and the record included, and the pending row is not taken at a release, as the release bars state.
The release run of lookahead-metal-shift was not made, since its frozen check is the same.
