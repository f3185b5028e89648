Integration
===========

``lookahead`` is the lookahead engine of the encoder as a hard block, a flat ASAP7 layout with 12 SRAM macros, its own power grid up to M9 and a main clock of 1.06 GHz (943 ps).
The chip places two of them, one for each encoder core.
Function, ports, registers and stream formats are given in the specification and the interface specification and are not repeated here.

Figures of the layout are those of release 1.0 (run 07).

Hand-off views
--------------

``make views`` writes the views of a build into ``views/files`` in its build folder, and ``make ir-views`` adds the IR drop of the sign-off runs in ``views/files/ir``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lookahead.lef``
     - abstract with the outline, the pins and the obstructions on M1 to M9
   * - ``lookahead.gds``
     - layout merged with the kit's cells, the memories as empty cells
   * - ``lookahead.v``
     - final netlist
   * - ``lookahead_slow.lib``, ``lookahead_fast.lib``
     - timing model of each corner (SS and FF), written with the functional constraints and without the drivers of the neighbours
   * - ``lookahead_slow.spef``, ``lookahead_fast.spef``
     - parasitics of each corner
   * - ``lookahead_func.sdc``, ``lookahead_bist.sdc``, ``lookahead_capture.sdc``, ``lookahead_shift.sdc``
     - constraints of each mode, with the port budgets referenced to the built clock tree
   * - ``lookahead_scan_chains.tsv``
     - group and chain map (see "Group and chain map")
   * - ``ir/ir_func.txt``, ``ir/ir_shift.txt`` and their ``.png``
     - worst static IR drop of each rail and workload, its place, and a drop map of each rail

The memories are empty cells in the GDS, because the kit has no layout for them.
The timing models cover the functional mode only, and the test modes are covered by their SDC files.

Release 1.1 views
~~~~~~~~~~~~~~~~~

Release 1.1 adds the offset limit register (OFFSET_LIMIT, interface specification) as a change of the release 1.0 layout.
``make eco-views`` writes its views, with the same file names, into ``v1.1/views/files`` in the build folder, beside those of release 1.0, and ``make eco-ir-views`` adds its IR drop there.
The outline, the pins and their layers, the power grid, the memories, the constraints of every mode and the clock ports are those of release 1.0, so a chip that places release 1.0 takes release 1.1 with new views and no floorplan change.

.. list-table::
   :header-rows: 1

   * - File
     - Change from release 1.0
   * - ``lookahead.lef``
     - none in the outline and pins
   * - ``lookahead.gds``, ``lookahead.v``, ``lookahead_slow.spef``, ``lookahead_fast.spef``
     - 518 cells added and 164 removed, all in the core, with no start cell moved
   * - ``lookahead_slow.lib``, ``lookahead_fast.lib``
     - written again from the release 1.1 layout; the port budgets and the clock arrivals of release 1.0 hold (clk insertion delay 290.2 ps, skew 73.7 ps)
   * - ``lookahead_func.sdc`` and the other modes
     - none
   * - ``lookahead_scan_chains.tsv``
     - 80 more scan flops, chains of 689 to 720 flops, traced from the release 1.1 database; the scan ports and groups are those of release 1.0
   * - ``ir/``
     - the drop of both workloads on the release 1.1 layout

Release 1.2 views
~~~~~~~~~~~~~~~~~

Release 1.2 adds 63 groups of spare cells to the release 1.1 layout, so that a later change of a few gates and flops can be made in M2 to M7 and V1 to V6 alone (specification, section "Spare cells").
``make spare-views`` writes its views, with the same file names, into ``v1.2/views/files`` in the build folder, beside those of releases 1.0 and 1.1, and ``make spare-ir-views`` adds its IR drop there.
The function, outline, pins and their layers, power grid, memories, constraints and clock ports are those of release 1.1, so a chip that places release 1.1 takes release 1.2 with new views and no floorplan change.

.. list-table::
   :header-rows: 1

   * - File
     - Change from release 1.1
   * - ``lookahead.lef``
     - none in the outline and pins; some obstruction shapes follow the new cells
   * - ``lookahead.gds``, ``lookahead.v``, ``lookahead_slow.spef``, ``lookahead_fast.spef``
     - 1,008 spare cells added in free sites, with no start cell moved and only their tie nets routed
   * - ``lookahead_slow.lib``, ``lookahead_fast.lib``
     - written again from the release 1.2 layout; the spares drive no output, and the port budgets and clock arrivals of release 1.1 hold (clk insertion delay 290.2 ps, skew 73.7 ps)
   * - ``lookahead_func.sdc`` and the other modes
     - the same budgets; the reference register of the port budgets, the one at the registers' mean clock arrival, is another register, 1.2 ps later at the slow corner
   * - ``lookahead_scan_chains.tsv``
     - none: the spare flops are in no chain
   * - ``lookahead_spares.tsv``
     - new: the spare map
   * - ``ir/``
     - the drop of both workloads on the release 1.2 layout

The spare map has one line for each spare, after two comment lines, with tab-separated fields.

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - instance
     - ``spare_g``\ *NN*\ ``_``\ *function*\ ``_``\ *k*, as in the netlist and the DEF
   * - cell
     - the library cell
   * - function
     - ``inv``, ``nand2``, ``nor2``, ``aoi22``, ``oai22``, ``xor2``, ``buffer``, ``delay``, ``flop``, ``gate``, ``tiehi`` or ``tielo``
   * - group
     - the group number *NN*
   * - x, y
     - the cell's centre, in um from the die corner
   * - scan group
     - for a flop, the scan group of the nearest scan flop, whose clock and chains it takes when used; ``-`` otherwise
   * - nearest chain flop
     - for a flop, the chain, position and name of that scan flop in the chain map; ``-`` otherwise

Every input of a spare is on its group's tie net, ``spare_g``\ *NN*\ ``_high`` or ``spare_g``\ *NN*\ ``_low``, and every output is open.
A metal-only change that uses spares follows the specification, section "Using a spare", and comes with a new netlist, SPEF, timing models and chain map.

Release 1.3 views
~~~~~~~~~~~~~~~~~

Release 1.3 adds the offset-limited flag (STATUS[9], CAPABILITY version 3) to the release 1.2 layout in the signal metal and via layers alone, with 16 of its spare cells (specification, section "Release 1.3 metal change").
``make metal-views`` writes its views, with the same file names, into ``v1.3/views/files`` in the build folder, beside those of the earlier releases, and ``make metal-ir-views`` adds its IR drop there.
The outline, pins and their layers, power grid, memories, constraints and clock ports are those of release 1.2, and no cell was added, removed, resized or moved.

The change is made in the masks of M2, M3, M4, V1, V2 and V3 only.
Every other mask, from the base layers through M1 and M5 to M9 with V4 to V8, is that of release 1.2, which ``make metal-checks`` shows by comparing the two GDS files layer by layer (``make check-masks``).
Each V1 via that the change adds or removes lies on a cell pin with its M1 enclosure inside the pin's M1 (``make check-vias``), so the M1 mask is unchanged although 37 nets gain or lose such a via; the change's sign-off lists those nets as exceptions of its frozen M1 item.

.. list-table::
   :header-rows: 1

   * - File
     - Change from release 1.2
   * - ``lookahead.lef``
     - none in the outline and pins
   * - ``lookahead.gds``
     - M2 to M4 and V1 to V3 in 41 nets; every other layer as in release 1.2
   * - ``lookahead.v``, ``lookahead_slow.spef``, ``lookahead_fast.spef``
     - 16 spares connected into the logic, 16 new nets and 25 nets of release 1.2 routed again
   * - ``lookahead_slow.lib``, ``lookahead_fast.lib``
     - written again from the release 1.3 layout; the new ``out_tready`` load is one inverter input behind the port buffer, and clk insertion delay and skew are those of release 1.2 (290.2 ps, 73.7 ps)
   * - ``lookahead_func.sdc`` and the other modes
     - the same budgets
   * - ``lookahead_scan_chains.tsv``
     - chain 15 has three more flops (707): the two group 9 spare flops after ``u_qp_output.skid_offset[7]``, and the group 4 spare flop before ``u_register_port.clear_request``; each one inverts the chain once more
   * - ``lookahead_spares.tsv``
     - a last field, ``used by``, gives ``release 1.3`` for each used spare and ``-`` for the others
   * - ``ir/``
     - the drop of both workloads on the release 1.3 layout

The used spares are those of groups 4, 6 and 9 whose ``used by`` field is set.
A further change takes only unused spares, and every logic cell lies within 28.74 um of the centre of a group that has none used (within 19.69 um of a group of the plan, used or not).

Release 2.0 views
~~~~~~~~~~~~~~~~~

Release 2.0 is the 1.2 GHz grade of the release 1.3 function, with ``clk`` at 833 ps in func, bist and capture (specification, section "1.2 GHz grade").
It is a new layout from synthesis, so every cell, net and wire differs from release 1.3, but the outline, the memories' places and orientations, the pins, their layers and their order are those of release 1.3, so either grade takes the same place in the chip.
``make grade-views`` writes its views, with the same file names, into ``v2.0/views/files`` in the build folder, and ``make grade-ir-views`` adds its IR drop there.

.. list-table::
   :header-rows: 1

   * - File
     - Change from release 1.3
   * - ``lookahead.lef``
     - none in the outline, the signal pins and their layers, or the power pins on M9; the obstructions follow the new layout (inside, M7 straps stand every 5.4 um in place of 10.8 um)
   * - ``lookahead.gds``, ``lookahead.v``, ``lookahead_slow.spef``, ``lookahead_fast.spef``
     - a new layout of the patched RTL (``eco/speed_grade.patch``), with its own clock tree and spares
   * - ``lookahead_slow.lib``, ``lookahead_fast.lib``
     - written from the release 2.0 layout at 833 ps; the chip must time the block against these, since the clock arrivals (clk insertion delay up to 306.2 ps, skew 67.5 ps, run 13) and every arc differ from release 1.3
   * - ``lookahead_func.sdc``, ``lookahead_bist.sdc``, ``lookahead_capture.sdc``
     - ``clk`` at 833 ps, crossings and asynchronous inputs bounded by 833 ps; the stream port budgets outside the block stay 380 ps and 425 ps, and the test and scan pins keep 40% of the period, which is 333 ps in capture (377 ps at 1.06 GHz)
   * - ``lookahead_shift.sdc``
     - the same as release 1.3 (``clk`` at 2.5 ns in shift)
   * - ``lookahead_scan_chains.tsv``
     - new chains of 698 to 699 flops, traced from the release 2.0 database; the scan ports, groups and stagger order are those of release 1.3
   * - ``lookahead_spares.tsv``
     - new spare map (63 groups, none used), in the format of release 1.2
   * - ``ir/``
     - the drop of both workloads on the release 2.0 layout, the functional one at the scaled power

The bumps of the block stay on M8 and M9 at a 50 um pitch, so the chip's bump plan is unchanged.
The functional workload draws 84.3 mW at SS in place of 74.7 mW (run 13), since the memories' and the logic's switching power scale with the clock, and the chip's supply budget must take that for each engine of this grade.
The shift workload draws 12.7 mW, against 12.3 mW at 1.06 GHz.


Release 2.1 views
~~~~~~~~~~~~~~~~~

Release 2.1 is release 2.0's function and period at lower power (specification, section "Power recovery"), laid out anew from synthesis in the same outline, memory places, pins, pin layers and pin order, so that it takes release 2.0's place in the chip; its sign-off holds ports, pins, pin order and outline to the release 2.0 final DEF.
``make power-views`` writes its views, with the same file names, into ``v2.1/views/files`` in the build folder, and ``make power-ir-views`` adds its IR drop and the power breakdown of both workloads (``power/breakdown_func.txt``, ``power/breakdown_shift.txt``).

.. list-table::
   :header-rows: 1

   * - File
     - Change from release 2.0
   * - ``lookahead.lef``
     - none in the outline, the signal pins and their layers, or the power pins on M9; the obstructions follow the new layout
   * - ``lookahead.gds``, ``lookahead.v``, ``lookahead_slow.spef``, ``lookahead_fast.spef``
     - a new layout of the patched RTL (``eco/power_recovery.patch``), with its own clock tree and spares
   * - ``lookahead_slow.lib``, ``lookahead_fast.lib``
     - written from the release 2.1 layout at 833 ps; the chip must time the block against these, since the clock arrivals (clk insertion up to 287.3 ps and skew 68.2 ps, runs 15 and 16) and every arc differ from release 2.0, and most cells are now RVT
   * - ``lookahead_func.sdc``, ``lookahead_bist.sdc``, ``lookahead_capture.sdc``, ``lookahead_shift.sdc``
     - the same constraints as release 2.0
   * - ``lookahead_scan_chains.tsv``
     - new chains of 698 to 699 flops (11,183 in 16 chains), traced from the release 2.1 database; the scan ports, groups and stagger order are those of release 2.0
   * - ``lookahead_spares.tsv``
     - new spare map: 57 groups on a 15 um lattice (63 on 14 um in release 2.0), none used, every logic cell within 18.19 um of a full group
   * - ``ir/``, ``power/``
     - the drop of both workloads on the release 2.1 layout, and the power of each by class, unit and threshold voltage

The bumps stay on M8 and M9 at a 50 um pitch.
The functional workload draws 76.4 mW at SS in place of 84.3 mW (runs 15 and 16, with the memories counted at 52.30 mW in place of 51.34 mW), and the shift workload 11.95 mW in place of 12.73 mW (run 16), so the chip's supply budget for each engine of this grade falls by that much. The block's own IR drop is at most 1.81% of the supply in func (VDD; VSS 1.35%) and 0.32% in shift (VSS), which leaves the chip 0.74% of the 3% budget at 1.25 x power on VDD in func (``ir/ir_func.txt``).

Releases 1.4 and 2.2 views
~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.4 and 2.2 take the places of releases 1.3 and 2.1 in the chip; both are signed off at commit b21b69a.
Each is its release's function with the interface fixes (``eco/interface_fixes.patch``), laid out anew from synthesis in the outline, memory places, pins, pin layers and pin order of release 1.3, which their sign-off holds them to, on the bump grid of section "Power".
``make release14-views`` and ``make release22-views`` write their views, with the same file names, into ``v1.4/views/files`` and ``v2.2/views/files`` in the build folder, and ``make signoff`` adds their IR drop (``make release14-ir-views``, ``make release22-ir-views``) and release 2.2's power breakdown.

.. list-table::
   :header-rows: 1

   * - File
     - Change from releases 1.3 and 2.1
   * - ``lookahead.lef``
     - none in the outline, the signal pins and their layers; the M9 power pins follow the new bump grid, and the obstructions the new layout
   * - ``lookahead.gds``, ``lookahead.v``, ``lookahead_slow.spef``, ``lookahead_fast.spef``
     - new layouts of the patched RTL, with their own clock trees and spares, and M7 straps every 5.4 um in both grades
   * - ``lookahead_slow.lib``, ``lookahead_fast.lib``
     - written from the new layouts, at 943 ps and 833 ps
   * - ``lookahead_func.sdc``, ``lookahead_bist.sdc``, ``lookahead_capture.sdc``, ``lookahead_shift.sdc``
     - ``rst_n`` is held, from the pin, to one ``clk`` period less its 150 ps input budget and the 425 ps output budget into those three outputs in func and bist
   * - ``lookahead_scan_chains.tsv``
     - new chains, of 695 to 696 flops (11,129) in release 1.4 and 699 to 700 (11,194) in release 2.2; the scan ports, groups and stagger order are unchanged
   * - ``lookahead_spares.tsv``
     - new spare maps, 63 groups on a 14 um lattice in each, none used

The chip must place its bumps at the new places of section "Power", and must assert ``rst_n`` and ``reg_rst_n`` synchronously to their clocks (section "Resets").

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 248.562 x 194.400 um, 48,320 um2
   * - Origin
     - south-west corner of the die, (0, 0)
   * - Core
     - (2.160, 2.160) to (246.402, 192.240), 244.242 x 190.080 um
   * - Memory halo inside the core
     - 2 um across the rows, 1.08 um along them

The core lies 2.16 um inside the die on every side.
The pin wires cross that margin, so the abstract has obstructions up to the die edge on M2 to M7 where they run.
The block's scripts set no keep-out outside its outline, so the top applies its own spacing to the outline.

The LEF of the views is the reference for the outline, the pins and the obstructions.

Pins
----

Pins on the west and east edges are on M6 and pins on the south edge on M5.
The north edge has none.
The clock pin is fixed at the middle of the west edge, and the pin placer places the others within their edge, so their positions can move with a new layout.
Positions are pin centres.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Position (um)
   * - west, x = 0
     - M6
     - ``clk``
     - y = 97.23
   * - west
     - M6
     - ``rst_n``, ``cur_tvalid``, ``cur_tready``, ``cur_tuser``, ``cur_tlast``, ``ref_tvalid``, ``ref_tready``, ``ref_tuser``, ``ref_tlast``
     - y = 4.24 to 11.15
   * - west
     - M6
     - ``cur_tdata[127:0]``
     - y = 19.73 to 110.35
   * - west
     - M6
     - ``ref_tdata[127:0]``
     - y = 70.93 to 164.75
   * - east, x = 248.562
     - M6
     - ``out_tdata[31:0]``, ``out_tvalid``, ``out_tready``, ``out_tlast``
     - y = 4.24 to 109.58
   * - south, y = 0
     - M5
     - ``reg_wdata[31:0]``
     - x = 0.78 to 117.04
   * - south
     - M5
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr[7:0]``, ``reg_rdata[31:0]``
     - x = 106.19 to 139.50
   * - south
     - M5
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - x = 135.56 to 151.31
   * - south
     - M5
     - ``scan_en``
     - x = 8.08
   * - south
     - M5
     - ``test_mode``, ``scan_out[15:0]``
     - x = 104.46 to 142.48
   * - south
     - M5
     - ``scan_in[15:0]``
     - x = 2.12 to 247.69
   * - over the core
     - M9
     - ``VDD``, ``VSS``
     - straps of the bump mesh (see "Power")

Every port has a buffer of its own next to its pin, so a neighbour sees one cell at every pin.

Layers over the block
---------------------

Signals are routed on M2 to M7, with M1 inside the cells.
The grid has M1 and M2 rails along the rows, M5 and M7 straps running north and south over the whole core, and M6 ties between them.
M8 and M9 carry only the bump mesh, with horizontal straps on M8 and vertical straps on M9.
Every column of bumps has two 2 um ``VDD`` straps on its west side and two ``VSS`` straps on its east side on M9, centred 2.5 and 7.5 um from the bump centres, and every row has the same on M8 with ``VDD`` to the south.
Each rail thus has 4 um of strap every 50 um on both layers, and every bump stands over two straps of its own rail on each layer.

The top must not route over the block on M1 to M7.
On M8 and M9 the four straps under each column or row of bumps take 17 um of every 50 um and leave one lane of 33 um, and the abstract obstructs exactly the straps.
The block's parasitics were extracted with no wire above M7 but its own straps, so top-level wires in those lanes are not in the block's SPEF or timing models.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow corner (SS, 100 C).
Its supply pins are the M9 straps of the bump mesh, and it takes its supply from bumps that stand over them.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um, from the die origin)
     - Bumps
   * - ``VDD``
     - (24.28 + 50 *i*, 22.20 + 50 *j*), *i* = 0 to 4, *j* = 0 to 3, *i* + *j* even
     - 10
   * - ``VSS``
     - (24.28 + 50 *i*, 22.20 + 50 *j*), *i* = 0 to 4, *j* = 0 to 3, *i* + *j* odd
     - 10

The bumps stand on one 50 um grid centred on the core, 22.12 um from its west and east edges and 20.04 um from its south and north edges, with ``VDD`` and ``VSS`` alternating in both directions as the specification sets (section "Floorplan").
Each stands over the two M9 straps of its rail.
The IR analysis takes each bump as an ideal supply on those two straps, so the chip's bumps must stand exactly at these places.

Static IR drop must stay within 3% per rail at 1.25 times the power of each workload.
Static drop is proportional to power, so that is 2.4% at the measured power, and the drop at 1.25 times the power is 1.25 times the measured drop.
The drops of the levels of a hierarchy add, so the top (package, bumps and the chip's grid down to the block's M9 straps) may drop no more than 3% less the block's share.
``make release14-ir-views`` and ``make release22-ir-views`` compute every column of the table below from a sign-off run's output, on the bumps of this section.

.. list-table::
   :header-rows: 1

   * - Workload
     - Run
     - Power (mW)
     - Rail
     - Drop (mV)
     - Drop (%)
     - Drop at 1.25 x power (%)
     - Left for the top (%)
   * - functional
     - lookahead-release14-func
     - 74.4
     - ``VDD``
     - 11.60
     - 1.84
     - 2.30
     - 0.70
   * - functional
     - lookahead-release14-func
     - 74.4
     - ``VSS``
     - 11.65
     - 1.85
     - 2.31
     - 0.69
   * - shift, 2.5 ns
     - lookahead-release14-shift
     - 12.3
     - ``VDD``
     - 2.47
     - 0.39
     - 0.49
     - 2.51
   * - shift, 2.5 ns
     - lookahead-release14-shift
     - 12.3
     - ``VSS``
     - 2.47
     - 0.39
     - 0.49
     - 2.51
   * - functional
     - lookahead-release22-func
     - 76.6
     - ``VDD``
     - 13.12
     - 2.08
     - 2.60
     - 0.40
   * - functional
     - lookahead-release22-func
     - 76.6
     - ``VSS``
     - 13.59
     - 2.16
     - 2.70
     - 0.30
   * - shift, 2.5 ns
     - lookahead-release22-shift
     - 12.1
     - ``VDD``
     - 2.28
     - 0.36
     - 0.45
     - 2.55
   * - shift, 2.5 ns
     - lookahead-release22-shift
     - 12.1
     - ``VSS``
     - 2.69
     - 0.43
     - 0.53
     - 2.47

Percentages are of the 0.63 V supply on both rails.
The runs are the sign-off's IR checks of releases 1.4 and 2.2 on the layouts of run 20, from the runs that recorded their figures; the whole sign-off runs of run 20 gave the same drops where they wrote their reports, and so did release 2.2's release runs of run 21.
The functional workload leaves the top 0.69% on each rail with release 1.4, and 0.30% (1.9 mV) on ``VSS`` and 0.40% on ``VDD`` with release 2.2.
The worst functional drop lies beside the clock buffer of band 1's memory (58.9, 106.7 um) on both rails in release 2.2, and in release 1.4 beside that of the current row memory (59.2, 106.7 um) on ``VDD`` and the clock feed buffer of accumulator 2 (80.9, 100.4 um) on ``VSS``; the views hold each workload's drop map (``ir/ir_func.png``, ``ir/ir_shift.png``).
Power is that of one block at the slow corner, with the activity of the bench's workload runs (``test=workload``, and ``test=shift`` at 2.5 ns).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Relation
   * - ``clk``
     - port ``clk``
     - 943 ps, 2.5 ns in shift
     - main clock
   * - ``reg_clk``
     - port ``reg_clk``
     - 5.0 ns
     - asynchronous to ``clk`` and ``tck``
   * - ``tck``
     - port ``tck``
     - 20 ns
     - asynchronous to ``clk`` and ``reg_clk``
   * - ``clk_group0`` to ``clk_group3``
     - stagger gates on ``clk``
     - 10 ns, shift only
     - generated from ``clk``, group *g* on rising edge *g* of every four

Every clock has 28 ps of setup and 8 ps of hold uncertainty.
The three port clocks need no phase relation at the top.
Every crossing between them is inside the block, through a two-flop synchronizer or qualified by one, and is held to one ``clk`` period (943 ps) whatever the tree latencies, with no hold check.

The clock tree from the ``clk`` pin to the registers is held to an insertion delay of 350 ps and a skew of 80 ps over every ``clk`` sink, in the functional and shift modes, with the derates.
The DMA and rate-control blocks on the stream interfaces balance their clocks against these two figures.
The layout of release 1.0 has an insertion delay of 216.2 to 290.1 ps and a skew of 73.9 ps in both modes (``make check-clocks``, run 07).

The mean arrival of each clock at its registers, from which the port budgets count, is as follows in the functional mode (run 07).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - 257.7
     - 194.3
     - 161.5
   * - ``reg_clk``
     - 83.6
     - 61.9
     - 50.4
   * - ``tck``
     - 103.3
     - 76.1
     - 62.1

Port budgets
------------

Every port budget counts from the mean arrival of its clock at the block's registers.
Each input and output delay names as its reference pin the register clock pin that stays nearest that mean over all corners.
With a neighbour's clock balanced to that arrival, an input budget is the time that the neighbour's clock to output and the wire to the pin may take, and an output budget is the time that the wire from the pin and the neighbour's setup may take.
Every minimum delay is 0 ps.

The budgets were timed with every input driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 8 fF, and the mode SDC files of the views carry the same driver and load.

.. list-table::
   :header-rows: 1

   * - Ports
     - func
     - bist
     - capture
     - shift
   * - stream inputs (``cur_*``, ``ref_*`` inputs, ``out_tready``)
     - 380 ps on ``clk``
     - 380 ps on ``clk``
     - 380 ps on ``clk``
     - 1,000 ps on ``clk``
   * - stream outputs (``cur_tready``, ``ref_tready``, ``out_tdata``, ``out_tvalid``, ``out_tlast``)
     - 425 ps on ``clk``
     - 425 ps on ``clk``
     - 425 ps on ``clk``
     - 1,000 ps on ``clk``
   * - register port (``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``)
     - 2,000 ps on ``reg_clk``
     - 2,000 ps on ``reg_clk``
     - 377.2 ps on ``clk``
     - 1,000 ps on ``clk``
   * - ``tms``, ``tdi``, ``tdo``
     - 8,000 ps on ``tck``
     - 8,000 ps on ``tck``
     - 8,000 ps on ``tck``
     - 8,000 ps on ``tck``
   * - ``scan_in``, ``scan_out``
     - 377.2 ps on ``clk``
     - 377.2 ps on ``clk``
     - 377.2 ps on ``clk``
     - 1,000 ps on ``clk``
   * - ``scan_en``
     - 0
     - 0
     - 0
     - 1,000 ps on ``clk``
   * - ``test_mode``
     - 0
     - 0
     - 1
     - 1
   * - ``reg_rst_n``
     - 2,000 ps on ``reg_clk``
     - 2,000 ps on ``reg_clk``
     - 1
     - 1
   * - ``rst_n``
     - 943 ps to every register
     - 943 ps to every register
     - 1
     - 1
   * - ``trst_n``
     - 943 ps to every register
     - 943 ps to every register
     - 8,000 ps on ``tck``
     - 8,000 ps on ``tck``

A 0 or 1 is a constant of the mode, which the tester holds.
The budgets of 377.2, 1,000 and 8,000 ps are 40% of the clock period of the mode.
In capture and shift the register port flops run on ``clk_group0``, so the register port is timed on ``clk``.
In the functional and BIST modes ``rst_n`` and ``trst_n`` reach the flops' asynchronous resets, so they are held to one ``clk`` period to every register, with no hold check.
``rst_n`` is also held, from the pin, to one ``clk`` period less its 150 ps input budget and the 425 ps output budget into ``cur_tready``, ``ref_tready`` and ``out_tvalid``, which it forces to 0.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - In capture and shift
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles, with ``clk`` running
     - held at 1, its synchronizer bypassed
   * - ``reg_rst_n``
     - ``reg_clk``
     - 4 ``reg_clk`` cycles, with ``reg_clk`` running
     - held at 1, its synchronizer bypassed
   * - ``trst_n``
     - ``tck``
     - 10 ns, ``tck`` may be stopped
     - timed on ``tck``

The chip asserts ``rst_n`` synchronously to ``clk``, at most 150 ps after a rising edge at the registers' mean clock arrival, and ``reg_rst_n`` synchronously to ``reg_clk`` within the register port's 2.0 ns input budget, because each reaches the handshake outputs of its domain through logic alone (``cur_tready``, ``ref_tready`` and ``out_tvalid``, and ``reg_ack`` and ``reg_rdata``), which then fall within the output budget of the same cycle.
``trst_n`` is asserted asynchronously.
Each reset is released through a two-flop synchronizer in its own domain.
The logic takes the synchronized resets synchronously, because the scan flops have no reset pin, so ``clk`` and ``reg_clk`` must run while their resets are asserted, and every domain is reset after power-up.
No order between the three resets is needed, because every crossing recovers from a reset of either side alone.
The effect of each reset is given in the interface specification, section "Resets".

Modes and test
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``clk``
     - SDC of the views
   * - func
     - 0
     - 0
     - 943 ps
     - ``lookahead_func.sdc``
   * - bist
     - 0
     - 0
     - 943 ps
     - ``lookahead_bist.sdc``
   * - capture
     - 1
     - 0
     - 943 ps
     - ``lookahead_capture.sdc``
   * - shift
     - 1
     - 1
     - 2.5 ns
     - ``lookahead_shift.sdc``

Scan
~~~~

Every flop except the TAP, the reset synchronizers and the stagger phase ring is a scan flop, in 16 chains, four in each of four groups.
Chain *c* runs from ``scan_in[c]`` to ``scan_out[c]`` and belongs to group *c* / 4 (chains 0 to 3 to group 0, and so on).
The layout of release 1.0 has 11,035 scan flops in chains of 689 and 690 flops.

In capture every group takes every ``clk`` edge.
In shift ``clk`` runs at 2.5 ns and each group takes one rising edge in four, through its stagger gate, group *g* on edge *g* of every four.
The phase ring that selects the group is loaded with group 0 on every ``clk`` edge while ``scan_en`` is 0, so the first rising edge after ``scan_en`` rises clocks group 0, as long as ``clk`` had an edge with ``scan_en`` at 0 before it.
Every chain therefore shifts one bit in four ``clk`` cycles (10 ns), and loading a chain of 690 flops takes 2,760 cycles.
Release 1.1 has 11,115 scan flops in chains of 689 to 720 flops, and its longest chain takes 2,880 cycles.
``scan_out[c]`` changes only after the edge of its chain's group.
The chain flush test changes every ``scan_in`` together once in four edges, after the edge of group 3.

Each flop passes its scan input on inverted, because SDFHx1 has only QN.
A bit at ``scan_in`` therefore reaches position *p* inverted *p* times, and a chain of odd length inverts between ``scan_in`` and ``scan_out``.

The chain check is the chain flush test (``make check-flush``), which shifts a sequence of 0011 through all 16 chains at once on the final netlist, through the stagger, and checks it at every ``scan_out``, which must also not change on another group's edge.
It passes on the layout of release 1.0 (run 07).

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- on all 12 memories in parallel, started and read through the TAP, with ``test_mode`` and ``scan_en`` at 0 and ``clk`` at 943 ps.
BIST overwrites the memories, so the host ends the sequence and lets the window empty before it starts BIST.
The instruction register has 4 bits and shifts least significant bit first.

1. Load BIST_CONTROL (0b0010) into the instruction register.
2. Shift a 1 into its 1-bit data register. The rising start bit at Update-DR starts BIST. A start bit left at 1 by an earlier run is first written to 0.
3. Wait about 20,500 ``clk`` cycles. Both input streams are stalled while BIST runs, and STATUS[6] of the register port is 1.
4. Load BIST_STATUS (0b0011), and shift out its 145 bits after Capture-DR, bit 0 first.

.. list-table::
   :header-rows: 1

   * - Bits of BIST_STATUS
     - Field
   * - 0
     - done
   * - 12:1
     - fail of memory *m* in bit 1 + *m*
   * - 144:13
     - first failing address of memory *m* in bits 23 + 11 *m* to 13 + 11 *m*

Memory *m* is frame store 0 to 3 for *m* = 0 to 3, accumulator 0 to 3 for *m* = 4 to 7, band 0 to 2 for *m* = 8 to 10 and the current row memory for *m* = 11.
BIST passes when done is 1 and every fail bit is 0.
Until BIST has finished every bit reads 0, so a tester polls done.
The TAP and the BIST registers are given in the interface specification, section "Test access port".

Group and chain map
-------------------

``lookahead_scan_chains.tsv`` in the views is the map that the placement step writes when it stitches the chains.
It has one line for each scan flop, with six fields separated by tabs.

.. list-table::
   :header-rows: 1

   * - Field
     - Contents
   * - chain
     - chain number *c*, 0 to 15, from ``scan_in[c]`` to ``scan_out[c]``
   * - group
     - group 0 to 3, clocked by stagger gate ``u_clock_control.u_stagger_<group>``
   * - position
     - 0 for the flop that ``scan_in[c]`` drives, counting toward ``scan_out[c]``
   * - instance
     - instance name as in the netlist, without escapes
   * - cell
     - cell name, an SDFHx1 of any threshold voltage
   * - clock net
     - net at the flop's clock pin at placement, before the clock tree (the stagger gate's output or a functional clock gate below it)

The last flop of chain *c* drives ``scan_out[c]`` through buffers only.
Lines that begin with ``#`` are comments and come before the flops: a title, one line for each chain, and the field names.
A chain's line has the form ``# chain N: group G, scan_in[N] to scan_out[N], L flops``, where *L* is the number of flops of chain *N*.

Estimates
---------

The memories' Liberty views are typical only, so every memory arc is derated by 10% on either side in place of the 5% of the cells, and memory setup checks take 10% more.
Every timing figure with a memory arc, and the timing models of the views, rest on this estimate.

Memory power for the IR analysis follows the specification (section "Floorplan"), 4 mW for each 2048x39, 5 mW for each 256x256 and 3 mW for each 256x128 memory in the functional workload and 0.2 mW each in shift.
The sign-off adds to the Liberty power of each memory only the difference, because Liberty already gives 2.98 mW for each memory in the functional workload (run signoff-full2) and more than 0.2 mW in shift.
The activity comes from simulation without cell delays, so glitch power is left out.
The power and the IR drop are therefore estimates.
