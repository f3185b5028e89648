Release notes
=============

The lookahead block is released in two grades of one function.
Releases 1.0 to 1.3 run at 1.06 GHz (943 ps), and each release from 1.1 to 1.3 is a change of the final database of the one before it.
Release 2.0 is a 1.2 GHz grade (833 ps), laid out anew from synthesis in the outline and pins of release 1.3, and release 2.1 is the same grade at lower power in the outline and pins of release 2.0.
Releases 1.4 and 2.2 are releases 1.3 and 2.1 with four interface fixes, each laid out anew from synthesis in the outline and pins of release 1.3, on a bump grid of 50 um pitch with the rails alternating.
The routed block is 248.56 x 194.40 um (48,320 um2).

The following work is closed: the specification, interface, integration notes and review tables, the reference model, the RTL at six lanes (frozen, with each later change as a patch), the self-checking bench with every review case, planted fault and mutant survivor answered or listed, constraints for the four modes, the flow to a routed GDS with a repair stage and 0 router violations, the release 1.1 change, the release 1.2 spares and the release 1.3 metal-only change as stages on the database before them, the 1.2 GHz grade as a layout of its own in the release 1.3 outline and pins, the hand-off views of each release with the IR results of both workloads, and the whole sign-off of each release up to 2.1.

Releases 1.4 and 2.2
--------------------

Releases 1.4 and 2.2 take the places of releases 1.3 and 2.1 in the chip, with the same function, periods, outline, pins and pin order.
Their RTL, bench and case changes are the patch ``eco/interface_fixes.patch`` on top of the patches of releases 1.3 and 2.1, and each fix has a planted fault in ``eco/fixes_faults`` that the bench fails (``tb/README.rst``).

* The previous-frame stream drops a stray beat (``tuser`` at 0 while it waits for the first beat of a frame) and sets the format error, as the current stream does. Before, ``ref_tready`` stayed 0 for such beats until the next frame started, which then took them as its first rows, and a stray beat after the last frame stalled its source.
* A CONTROL write or a STATUS, PERF_BLOCK or PERF_PROPAGATE read that meets a reset of ``clk`` is taken once, before or after it, and answered with what it took. Before, the ``clk`` side took it again in every cycle of the reset and a read returned the status of the logic in reset.
* A reset of ``clk`` drops BIST done and keeps the results, which only a start clears, so a BIST_STATUS capture reads the old results with done at 1 or all zeros. A start runs March C- at once, whatever ``tck`` does after the Update-DR. Before, a capture just after ``rst_n`` could read done at 1 with the results cleared, a passing run.
* The chip asserts ``rst_n`` and ``reg_rst_n`` synchronously to their clocks (``rst_n`` at most 150 ps after the edge), and func and bist time ``rst_n`` into ``cur_tready``, ``ref_tready`` and ``out_tvalid``, which it forces to 0 within the cycle; ``make check-reset-paths`` holds both reset pins to their outputs. Before, no mode timed that path, and the handshakes could fall at any time of the cycle.
* The bumps stand on one 50 um grid with ``VDD`` and ``VSS`` alternating, 10 for each rail, and the M8 and M9 straps are built over them (integration notes, section "Power"; run 17). Before, the bumps of the two rails stood 35.4 um apart.

Release 1.4 is built by the grade's stages at 943 ps in ``build/v1.4``, and release 2.2 by release 2.1's in ``build/v2.2``, with the repair stage mending setup to 25 ps because the sign-off's maximum wire parasitics read the write enable paths to the accumulators up to 21 ps slower than the flow.
Both take M7 straps every 5.4 um, and the clock balance keeps steps that move the earliest sink behind another at equal skew down to 74 ps (run 18).

Release 2.2 places its spares on the 14 um lattice, since release 2.1's 15 um lattice left a logic cell 20.08 um from a full group, and release 1.4 repairs hold to 10 ps, since the sign-off read -0.3 ps on a shift port path that the flow read at +5.2 ps.
Both sign-offs hold the outline and pins to release 2.1's final DEF, which ``make signoff`` builds.

Releases 1.4 and 2.2 are commit b21b69a, and both are signed off.
Commit b21b69a holds their rows of ``runs/signoff.csv``; from a clean checkout of it with ``build/`` empty, ``make signoff SIGNOFF_FLAGS=--release`` built both layouts and ran the four release runs two at a time, and the project's own scripts (``make release14-checks``, ``make release22-checks``) passed.
lookahead-release14-shift gave SIGNOFF PASS with the release bars; lookahead-release14-func, lookahead-release22-func and lookahead-release22-shift passed every check but the planted faults and the record, and the kernel ended each for want of memory in its planted faults; a second lookahead-release14-func release run, alone, gave SIGNOFF PASS (run 20).
From a clean checkout of b21b69a on the same layouts, lookahead-release22-func and then lookahead-release22-shift, each with no other whole run beside it, gave SIGNOFF PASS with the release bars (31 checks each, planted faults 20 of 20, record 22 of 22; run 21), and then ``make signoff`` without the release bars gave SIGNOFF PASS for all four runs, with ``make release14-checks`` and ``make release22-checks`` passing (run 21).

Targets
~~~~~~~

Figures are from run 20, and release 2.2's planted faults from run 21 (README, section "Targets and results", says which run gave each); memory figures rest on typical-only Liberty views derated by 10%, and memory power on Liberty plus the specification's figures, so both are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.4, 1.06 GHz (run 20)
     - Release 2.2, 1.2 GHz (run 20)
   * - Search throughput (``block_cycles`` x ``lanes``)
     - 2,400 lane-cycles
     - 372 x 6 = 2,232
     - 372 x 6 = 2,232
   * - Propagation throughput (``propagate_cycles``)
     - 8 cycles a block
     - 8
     - 8
   * - Functional power at SS, memories counted at the specification's figures
     - 81.0 mW for the 1.2 GHz grade
     - 74.40 mW
     - 76.64 mW (memories 52.30 mW, logic 24.34 mW)
   * - Cells after synthesis (the sign-off's count)
     - 96,000
     - 48,203
     - 47,190
   * - Setup and hold, four modes, SS and FF with 5% OCV
     - met
     - setup +42.4 ps, hold +6.2 ps (worst of all)
     - setup +27.9 ps, hold +3.9 ps (worst of all)
   * - Die area
     - 48,400 um2
     - 48,320 um2
     - 48,320 um2
   * - Standard-cell utilization
     - 53% within 1.5 points
     - 53.32%
     - 54.43%
   * - clk insertion delay and skew, func and shift
     - 350 ps, 80 ps
     - 292.5 ps, 73.6 ps
     - 314.8 ps, 74.0 ps
   * - SLVT share of cells
     - 28%
     - 12.42%
     - 5.55%
   * - Hold buffers
     - 8% of cell area
     - 0.98%
     - 2.41%
   * - Static IR drop, functional workload, bumps 50 um apart with the rails alternating
     - 2.4% per rail
     - VDD 1.84%, VSS 1.85% at 74.4 mW
     - VDD 2.08%, VSS 2.16% at 76.6 mW
   * - Static IR drop, shift workload
     - 2.4% per rail
     - VDD 0.39%, VSS 0.39% at 12.3 mW
     - VDD 0.36%, VSS 0.43% at 12.1 mW
   * - Chain flush test, 16 chains through the stagger
     - pass, every chain within 5%
     - pass, 11,121 flops
     - pass, 11,186 flops
   * - Control outputs known after reset (four states)
     - none unknown
     - none unknown, RTL and netlist
     - none unknown, RTL and netlist
   * - ``rst_n`` into ``cur_tready``, ``ref_tready`` and ``out_tvalid``
     - timed and met
     - +84.1 ps at worst
     - +34.4 ps at worst
   * - Memory BIST on the final netlist
     - pass, and a planted fault found
     - pass, fault at memory 9 address 77 reported
     - pass, fault at memory 9 address 77 reported
   * - Bench, coverage, mutants on the patched RTL (default seed)
     - pass, 90%, 85% and 70%
     - pass, 99.38% lines and 97.34% branches, 30 of 30 and 19 of 20
     - pass, 99.33% lines and 97.25% branches, 30 of 30 and 19 of 20
   * - Gate-level simulation, planted faults
     - pass
     - 24 of 24, 20 of 20 in each workload
     - 24 of 24, 20 of 20 in each workload (run 21)
   * - Final netlist equal to the synthesised netlist, and that to the patched RTL
     - equal
     - proved, with scan_en at 0; 74 of 35,643 RTL compare points on 20,000 random cycles only
     - proved, with scan_en at 0; 7 of 35,838 RTL compare points on 20,000 random cycles only
   * - Ports, pins, pin order and outline of releases 1.3 and 2.1
     - unchanged
     - unchanged
     - unchanged
   * - Spares: reach to a full group, share of cell area
     - 20 um, 2%
     - 18.51 um, 1.64%
     - 17.02 um, 1.60%

The standard-cell utilization is 53.32% in release 1.4 and 54.43% in release 2.2, and ``runs/layout-1.4.png`` and ``runs/layout-2.2.png`` show the layouts.

Release 1.0
-----------

Release 1.0 is commit f41716d, and it is signed off.
From a clean checkout of 3c2dece with ``build/`` empty, ``make signoff`` gave SIGNOFF PASS for both workloads, lookahead-func and lookahead-shift, the project's own scripts (``make checks``) passed, and ``runs/signoff.csv`` was recorded from that run (run 07).
Commit f41716d adds that record and the documents to it, and a fix of the copy that CI's equivalence proof edits (a6f7f1f), none of which changes the layout.
From a clean checkout of f41716d the flow rebuilt the same layout (the same routed DEF), and ``signoff run --release`` gave SIGNOFF PASS for both workloads.
The RTL is frozen (specification, section "RTL freeze").

The standard-cell utilization is 52.2%, and ``runs/layout.png`` shows the layout.

Targets
~~~~~~~

Figures are from run 07, the release run: ``make signoff`` at commit 3c2dece (the sign-off runs lookahead-func and lookahead-shift and ``make checks``), on the layout that ``signoff run --release`` then passed at f41716d.
Memory figures rest on typical-only Liberty views derated by 10%, and memory power on Liberty plus the specification's figures, so both are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Search throughput (``block_cycles`` x ``lanes``)
     - 2,400 lane-cycles
     - 372 x 6 = 2,232
     - sign-off bench
   * - Propagation throughput (``propagate_cycles``)
     - 8 cycles a block
     - 8
     - sign-off bench
   * - Cells after synthesis
     - 96,000 locked, 48,000 planned
     - 47,488
     - sign-off size
   * - Setup and hold, four modes, SS and FF with 5% OCV
     - met
     - setup +5.3 ps, hold +6.5 ps (worst of all)
     - sign-off slack
   * - Die area
     - 48,400 um2
     - 48,320 um2
     - sign-off goals
   * - Standard-cell utilization
     - 53% within 1.5 points
     - 52.2%
     - ``make check-utilization``
   * - clk insertion delay and skew, func and shift
     - 350 ps, 80 ps
     - 290.1 ps, 73.9 ps
     - ``make check-clocks``
   * - SLVT share of cells
     - 28%
     - 11.9%
     - ``make check-slvt``
   * - Hold buffers
     - 8% of cell area
     - 1.3%
     - ``make check-hold``
   * - Static IR drop, functional workload
     - 2.4% per rail
     - VDD 1.68%, VSS 2.07% at 74.7 mW
     - sign-off ir, lookahead-func
   * - Static IR drop, shift workload
     - 2.4% per rail
     - VDD 0.36%, VSS 0.49% at 12.2 mW
     - sign-off ir, lookahead-shift
   * - Chain flush test, 16 chains through the stagger
     - pass
     - pass, 11,035 flops
     - ``make check-flush``
   * - Control outputs known after reset (four states)
     - none unknown
     - none unknown, RTL and netlist
     - ``make check-reset``
   * - Memory BIST on the final netlist
     - pass, and a planted fault found
     - pass, fault at memory 9 address 77 reported
     - ``make check-bist``

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes these into ``build/views/files``, and ``make signoff`` adds the IR results in ``build/views/files/ir`` (``make ir-views``, from the sign-off's own IR output).
The views of release 1.0 are those of run 07.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Target
   * - GDS, merged with the kit's cells
     - ``lookahead.gds``
     - ``make views``
   * - Abstract
     - ``lookahead.lef``
     - ``make views``
   * - Timing models, SS and FF
     - ``lookahead_slow.lib``, ``lookahead_fast.lib``
     - ``make views``
   * - Netlist
     - ``lookahead.v``
     - ``make views``
   * - Parasitics, SS and FF
     - ``lookahead_slow.spef``, ``lookahead_fast.spef``
     - ``make views``
   * - Constraints of each mode
     - ``lookahead_func.sdc``, ``lookahead_bist.sdc``, ``lookahead_capture.sdc``, ``lookahead_shift.sdc``
     - ``make views``
   * - Group and chain map
     - ``lookahead_scan_chains.tsv``
     - ``make views``
   * - IR drop of both workloads: worst drop of each rail, its place, the power, and a drop map
     - ``ir/ir_func.txt``, ``ir/ir_func.png``, ``ir/ir_shift.txt``, ``ir/ir_shift.png``
     - ``make signoff`` (``make ir-views``)

The formats, and what each view rests on, are given in the integration notes (Integration, section "Hand-off views").

Release 1.1
-----------

Release 1.1 adds the offset limit register (OFFSET_LIMIT at 0x20, CAPABILITY version 2) as a change of the release 1.0 layout, and is commit ef8d5ea.
Its RTL, bench, model and case changes are the patch ``eco/offset_limit.patch``, which make applies to a copy under ``build/v1.1/src``, and the change is a flow stage on the release 1.0 final database (specification, section "Release 1.1 engineering change").
From a clean checkout of ef8d5ea with ``build/`` empty, ``make signoff`` gave SIGNOFF PASS for lookahead-func, lookahead-shift, lookahead-eco-func and lookahead-eco-shift, ``make checks`` passed on both layouts, and ``runs/signoff.csv`` was recorded from that run (run 08).
With that record, ``signoff run --release`` gave SIGNOFF PASS for lookahead-eco-func and lookahead-eco-shift, run one after the other (31 checks each, the lock included, run 08, section "Release runs"), so release 1.1 is signed off for both workloads.
Release 1.0 keeps its status, and ``make`` still rebuilds its layout unchanged.

The standard-cell utilization is 52.5%, and ``runs/layout-1.1.png`` shows the layout.

Targets
~~~~~~~

Figures are from run 08 (``make signoff`` at ef8d5ea), on the change's own sign-off (lookahead-eco-func and lookahead-eco-shift) and ``make eco-checks``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Cells added by the change
     - 734
     - 518
     - sign-off goals
   * - Start cells moved
     - 0
     - 0
     - sign-off goals
   * - Nets rerouted
     - 1,360
     - 1,075
     - sign-off goals
   * - Ports, pins, pin order, outline, placement and clock tree of release 1.0
     - unchanged but for the listed new sinks and replaced logic
     - unchanged
     - sign-off frozen
   * - Setup and hold, four modes, SS and FF with 5% OCV
     - met
     - setup +5.2 ps, hold +5.0 ps
     - sign-off slack
   * - clk insertion delay and skew, func and shift
     - 350 ps, 80 ps
     - 290.2 ps, 73.7 ps
     - ``make eco-checks``
   * - Standard-cell utilization
     - 53% within 1.5 points
     - 52.5%
     - ``make eco-checks``
   * - Scan chains
     - within 5%
     - 689 to 720 flops
     - floorplan and scan check in ``make eco-checks``
   * - Static IR drop, functional and shift workloads
     - 2.4% per rail
     - 1.68% and 2.07% at 74.7 mW, 0.36% and 0.50% at 12.3 mW
     - sign-off ir
   * - Bench, coverage, mutants on the patched RTL
     - pass, 90%, 26 of 30 and 14 of 20
     - pass, 99.4% lines and 97.2% branches, 30 of 30 and 19 of 20 (seed 2: 30 and 16)
     - sign-off function group

``make eco-views`` writes the release 1.1 views into ``build/v1.1/views/files``, with the same names as those of release 1.0, and ``make signoff`` adds their IR results.

Release 1.2
-----------

Release 1.2 adds 1,008 spare cells in 63 groups to the release 1.1 layout, as a change of its final database, so that a later change of a few gates and up to four flops can be made in the metal and via layers alone (specification, section "Spare cells").
Its stage places the spares into free sites of the release 1.1 final database and routes only their tie nets, and the release repair and final stages follow (specification, sections "Stage" and "Result" under "Spare cells").
From a clean checkout of 87a95ff with ``build/`` empty, ``make signoff`` rebuilt all three releases and gave SIGNOFF PASS for lookahead-spares-func and lookahead-spares-shift, ``make spare-checks`` passed, and ``runs/signoff.csv`` was recorded from that run (run 09).
Release 1.2 is commit 29551a1, which adds that record and the documents, none of which changes the layout.
At 29551a1, beside the lock and on the same layout (the same routed DEF), ``signoff run --release`` gave SIGNOFF PASS for lookahead-spares-func and lookahead-spares-shift, run one after the other (31 checks each, run 09, section "Release runs"), so release 1.2 is signed off for both workloads.

The standard-cell utilization is 53.4%, and ``runs/layout-1.2.png`` shows the layout.

Targets
~~~~~~~

Figures are from run 09 (``make signoff`` at 87a95ff, from a clean checkout with ``build/`` empty), on the release's own sign-off (lookahead-spares-func and lookahead-spares-shift) and ``make spare-checks``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Cells added
     - 1,058
     - 1,008
     - sign-off goals
   * - Start cells moved
     - 0
     - 0
     - sign-off goals
   * - Nets rerouted
     - 2,142
     - 576
     - sign-off goals
   * - Ports, pins, pin order, outline, placement, clock tree and logic of release 1.1
     - unchanged but for the spares
     - unchanged
     - sign-off frozen
   * - Every logic cell within 20 um of the centre of a full spare group
     - 20 um
     - 19.69 um
     - ``make check-spares``
   * - Spare share of the cell area
     - 2%
     - 1.64%
     - ``make check-spares``
   * - Spares untied or connected
     - none
     - none
     - ``make check-spares``
   * - Setup and hold, four modes, SS and FF with 5% OCV
     - met
     - setup +5.2 ps, hold +5.0 ps
     - sign-off slack
   * - clk insertion delay and skew, func and shift
     - 350 ps, 80 ps
     - 290.2 ps, 73.7 ps
     - ``make spare-checks``
   * - Standard-cell utilization
     - 53% within 1.5 points
     - 53.4%
     - ``make spare-checks``
   * - Static IR drop, functional and shift workloads
     - 2.4% per rail
     - 1.68% and 2.07% at 74.7 mW, 0.36% and 0.50% at 12.3 mW
     - sign-off ir

``make spare-views`` writes the release 1.2 views into ``build/v1.2/views/files``, with the same names as those of release 1.0 and the spare map ``lookahead_spares.tsv`` beside them, and ``make signoff`` adds their IR results.

Release 1.3
-----------

Release 1.3 adds the offset-limited flag (STATUS[9], CAPABILITY version 3) to the release 1.2 layout as a metal-only change with 16 of its spares, in the masks of M2 to M4 and V1 to V3 alone (specification, section "Release 1.3 metal change").
Its RTL, bench, model and case changes are the patch ``eco/offset_limited.patch`` on top of release 1.1's, and its stage moves pins onto spares of the release 1.2 final database and routes only the changed nets (``eco/offset_limited_spares.tsv``, ``flow/metal.tcl``).
Each V1 via that the change adds or removes lies inside a cell pin of its net, so the M1 mask is unchanged (``make check-masks``, ``make check-vias``).
The 37 nets that gain or lose such a via are listed, with the three used spare flops, as the frozen exceptions of the release's sign-off (``signoff/metal_frozen.toml``, generated from the change).
From a clean checkout of 7b9d2d6 with ``build/`` empty, ``make signoff`` rebuilt all four releases (the same routed DEFs as runs 07 to 10) and gave SIGNOFF PASS for lookahead-metal-func and lookahead-metal-shift, with 30 checks passed each, ``make metal-checks`` passed, and ``runs/signoff.csv`` was recorded from that run, with the figures of run 10 (run 11).
Release 1.3 is commit 02becec, which adds that record and the documents, none of which changes the layout.
At 02becec, beside the lock and on the same layout (the same routed DEFs), ``signoff run --release`` gave SIGNOFF PASS for lookahead-metal-func and lookahead-metal-shift, run one after the other (31 checks each, the lock and the record included, run 11, section "Release runs"), so release 1.3 is signed off for both workloads.

The standard-cell utilization is 53.4%.
The picture shows release 1.3, with the spares that it used and the nets that it routed marked (``runs/layout-1.3.png``).

.. image:: ../runs/layout-1.3.png
   :width: 640

Targets
~~~~~~~

Figures are from run 11 (``make signoff`` at 7b9d2d6, from a clean checkout with ``build/`` empty, which gave the same figures as run 10), on the release's own sign-off (lookahead-metal-func and lookahead-metal-shift) and ``make metal-checks``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Cells added, removed, resized and moved
     - 0
     - 0, 0, 0, 0
     - sign-off goals
   * - Nets rerouted
     - 41
     - 41
     - sign-off goals
   * - Ports, pins, pin order, outline, base layers (every cell and the fill in place) and clock tree of release 1.2
     - unchanged but for the three used flops as clock sinks
     - unchanged
     - sign-off frozen
   * - Masks of M1, M5 to M9 and V4 to V8
     - unchanged
     - unchanged in the GDS; each new or removed V1 via inside a pin of its net, 37 nets listed as exceptions of the change
     - ``make check-masks``, ``make check-vias``; sign-off frozen
   * - Final netlist equal to the patched RTL's netlist
     - equal
     - equal
     - sign-off equiv
   * - Setup and hold, four modes, SS and FF with 5% OCV
     - met
     - setup +5.2 ps, hold +5.2 ps
     - sign-off slack
   * - clk insertion delay and skew, func and shift
     - 350 ps, 80 ps
     - 290.2 ps, 73.7 ps
     - ``make metal-checks``
   * - Chain flush on the new chain map, every chain within 5%
     - pass
     - pass, chains of 689 to 720 flops
     - ``make metal-checks``
   * - Spares used, and the reach left for a further change
     - reported
     - 16 in groups 4, 6 and 9; 28.74 um to the centre of a full group (19.69 um to a group of the plan)
     - ``make check-spares``
   * - Static IR drop, functional and shift workloads
     - 2.4% per rail
     - 1.68% and 2.07% at 74.7 mW, 0.36% and 0.50% at 12.3 mW
     - sign-off ir

``make metal-views`` writes the release 1.3 views into ``build/v1.3/views/files``, with the new chain map and the spare map with a field for the used spares, and ``make signoff`` adds their IR results.

Release 2.1
-----------

Release 2.1 is the release 2.0 function and period at lower power, laid out anew from synthesis in the same outline, pins and pin order (specification, section "Power recovery", sign-off ``signoff/lookahead_power.toml``).
Its RTL adds ``eco/power_recovery.patch`` to the three patches of release 2.0, which clocks each cost lane stage through a gate that opens only when some lane keeps the candidate that the stage loads; the locked bench, model and cases pass on it, with coverage and both mutant draws at least as good as release 2.0's (``tb/README.rst``).
Its layout is built by the grade's stages in ``build/v2.1``, with a threshold stage between the spares and the repair stage, hold padded on extracted wires only, and spare groups on a 15 um lattice (run 15).
The breakdown of release 2.0's power that chose the measures is run 14.

From a clean checkout of 3793032 with ``build/`` empty, the layouts of every release were built (the same routed DEFs for 1.0 to 1.3, final DEF a4c63aef for 2.0 and d99159e7 for 2.1, as in run 15), and ``make signoff SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for lookahead-power-func, lookahead-power-shift, lookahead-metal-func and lookahead-metal-shift (30 checks each), with ``make power-checks`` and ``make metal-checks`` passing and the IR views and power breakdown of release 2.1 written, and ``runs/signoff.csv`` was recorded from that run (run 16).
Release 2.1 is commit eebf135, which adds that run's lookahead-power-shift rows to 3793032 and changes no file that the layout reads, so the layout is the same.
Beside the lock and on that layout, ``signoff run --release`` gave SIGNOFF PASS for lookahead-power-func (31 checks, at 3793032, which holds its rows) and lookahead-power-shift (31 checks, at eebf135), run one after the other (run 16, section "Release runs"), so release 2.1 is signed off for both workloads.

Release 2.0's power file counted the memories at 4.454, 5.585 and 3.354 mW each (51.34 mW), because its additions were derived from a Liberty figure of 3.43 mW read in run 12 while its final layout reads 3.354 mW; that is 0.76 mW below the specification's figures scaled to 1.2 GHz, so its 84.29 mW and 1.99% IR drop rest on that much less memory power (design review, P5). Release 2.1 counts each memory at or above the figures (52.30 mW).

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.1 (run 16)
   * - Functional power at SS
     - 81.0 mW, memories at 4.53, 5.66 and 3.43 mW each
     - 76.44 mW (memories 52.30 mW, logic 24.14 mW)
   * - Shift workload power at SS
     - none
     - 11.95 mW (memories 4.92 mW)
   * - Search and propagation throughput
     - 2,400 lane-cycles, 8 cycles a block
     - 372 x 6 = 2,232, 8
   * - Cells after synthesis, cell area
     - 96,000 cells
     - 47,146, 9,447 um2
   * - Setup and hold, four modes, SS and FF with 5% OCV
     - met
     - setup +12.4 ps, hold +3.0 ps, worst of every mode, in both workloads' sign-off
   * - clk insertion delay and skew, func and shift
     - 350 ps, 80 ps
     - 287.3 ps, 68.2 ps
   * - SLVT share of cells
     - 28%
     - 5.37%
   * - Hold buffers
     - 8% of cell area
     - 1.99%
   * - Standard-cell utilization
     - 53% within 1.5 points
     - 54.43%
   * - Static IR drop, functional workload
     - 2.4% per rail
     - VDD 1.81%, VSS 1.35% at 76.4 mW
   * - Static IR drop, shift workload
     - 2.4% per rail
     - VDD 0.27%, VSS 0.32% at 11.9 mW
   * - Chain flush test, reset known, memory BIST
     - pass
     - pass (16 chains of 698 to 699 flops)
   * - Spares: reach to a full group, share of cell area
     - 20 um, 2%
     - 18.19 um, 1.45%
   * - Ports, pins, pin order and outline of release 2.0
     - unchanged
     - unchanged (frozen check passed)
   * - Final netlist equal to the patched RTL's netlist
     - equal
     - equal: the sign-off's equivalence check with 15 of 35,829 compare points on 20,000 random cycles only (run 16), and ``make power-equivalence`` on the placed netlist (run 15)
   * - Bench, coverage, mutants
     - pass, 90%, 85% and 70%
     - pass, 99.32% lines and 97.13% branches, 30 of 30 and 19 of 20 (seed 2: 30 of 30 and 17 of 20)

The standard-cell utilization is 54.43%, and ``runs/layout-2.1.png`` shows the layout.

Release 2.0
-----------

Release 2.0 is a 1.2 GHz grade (833 ps) of the release 1.3 function, laid out anew from synthesis in the same outline, pins and pin order (specification, section "1.2 GHz grade", sign-off ``signoff/lookahead_1200.toml``).
Its RTL adds ``eco/speed_grade.patch`` to the two patches of release 1.3, and the locked bench, model and cases pass on it.
Its layout is built by the release 1.0 stages in ``build/v2.0`` with synthesis at high effort, M7 straps every 5.4 um, memory clock feeds up to 180 um, spares by the release 1.2 stage and a clock balance by threshold voltage around the repair stage (runs 12 and 13).
From a clean checkout of de84420 with ``build/`` empty, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt every release (the same routed DEFs for 1.0 to 1.3, and final DEF a4c63aef for 2.0) and gave SIGNOFF PASS for lookahead-metal-func, lookahead-metal-shift, lookahead-1200-func and lookahead-1200-shift (30 checks each), with ``make metal-checks`` and ``make grade-checks`` passing, in 2 hours 21 minutes, and ``runs/signoff.csv`` was recorded from that run (run 13).
Release 2.0 is commit 9279908, which adds the documents and that record to de84420 and changes no file that the layout reads, so the layout is the same.
Beside the lock and on that layout, ``signoff run --release`` gave SIGNOFF PASS for lookahead-1200-func (31 checks, at d06f206, which holds its row) and lookahead-1200-shift (31 checks, at 9279908), run one after the other (run 13, section "Clean checkout and release runs"), so release 2.0 is signed off for both workloads.

The standard-cell utilization is 53.8%, and ``runs/layout-2.0.png`` shows the layout.

Targets
~~~~~~~

Figures are from run 13: ``make signoff`` at de84420 from a clean checkout (the grade's own sign-off, lookahead-1200-func and lookahead-1200-shift, and ``make grade-checks``), which gave the same figures as the working build's runs on the same layout.
The limits are those of ``signoff/lookahead_1200.limits.toml``, with ``clk`` at 833 ps in func, bist and capture.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Source
   * - Search throughput (``block_cycles`` x ``lanes``)
     - 2,400 lane-cycles
     - 372 x 6 = 2,232
     - sign-off bench
   * - Propagation throughput (``propagate_cycles``)
     - 8 cycles a block
     - 8
     - sign-off bench
   * - Cells after synthesis
     - 96,000
     - 46,864
     - sign-off size
   * - Ports, pins, pin order and outline of release 1.3
     - unchanged
     - unchanged
     - sign-off frozen
   * - Setup and hold, four modes, SS and FF with 5% OCV, clk at 833 ps
     - met
     - setup +35.1 ps, hold +2.8 ps (worst of all)
     - sign-off slack
   * - Die area
     - 48,400 um2
     - 48,320 um2
     - sign-off goals
   * - Standard-cell utilization
     - 53% within 1.5 points
     - 53.80%
     - ``make grade-checks``
   * - clk insertion delay and skew, func and shift
     - 350 ps, 80 ps
     - 306.2 ps, 67.5 ps
     - ``make grade-checks``
   * - SLVT share of cells
     - 28%
     - 16.78%
     - ``make grade-checks``
   * - Hold buffers
     - 8% of cell area
     - 1.39%
     - ``make grade-checks``
   * - Spares: reach to a full group, share of cell area
     - 20 um, 2%
     - 16.51 um, 1.62%
     - ``make check-spares`` in ``make grade-checks``
   * - Chain flush test, 16 chains through the stagger
     - pass, within 5%
     - pass, 11,179 flops in chains of 698 to 699
     - ``make grade-checks``
   * - Control outputs known after reset (four states)
     - none unknown
     - none unknown, RTL and netlist
     - ``make grade-checks``
   * - Memory BIST on the final netlist
     - pass, and a planted fault found
     - pass, fault at memory 9 address 77 reported
     - ``make grade-checks``
   * - Static IR drop, functional workload (memories scaled to 1.2 GHz)
     - 2.4% per rail
     - VDD 1.64%, VSS 1.99% at 84.3 mW
     - sign-off ir, lookahead-1200-func
   * - Static IR drop, shift workload
     - 2.4% per rail
     - VDD 0.31%, VSS 0.35% at 12.7 mW
     - sign-off ir, lookahead-1200-shift
   * - Bench, coverage, mutants on the patched RTL
     - pass, 90%, 85% and 70%
     - pass, 99.32% lines and 97.13% branches, 30 of 30 and 19 of 20
     - sign-off function group

``make grade-views`` writes the release 2.0 views into ``build/v2.0/views/files``, with the same names as those of release 1.0, and ``make signoff`` adds their IR results (``make grade-ir-views``).

Known weaknesses
----------------

These weaknesses stay, each recorded where it belongs:

* five mutants that no legal input reaches (testbench notes, section "Survivors")
* the clock trunk routed at default width rather than its double-width rule (specification, section "Clock tree")
* the reach of 19.69 um at the full top of the pocket, 0.31 um inside the spare plan's 20 um (run 09)
* the reach of 28.74 um to a full group beside the register port that release 1.3 leaves for a further change (run 10)
* for the grade, the band read budget, which the layout meets with 66.8 ps where the 1.06 GHz plan had foreseen 245 ps, and the shift hold of +2.8 ps at FF (run 13)
