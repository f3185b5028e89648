Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working from the requirements and the plan alone.
Each finding below is a failing case that they worked through the plan, with the fix that was taken and the test or run that covers it.
A second reading of the plan raised the cases C1 to C5. Each of them is also planted as a deliberate bug in tests/faults, which the sign-off's fault check requires the bench to catch.
Bench runs are named by their ``+test`` plusarg (see design.json).

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - high
     - The passes after frame *n* take 48,960 cycles, and the search of *n* + 1 would overwrite the slot of *n* - 3 before the output has read it.
     - The search waits for the passes and then writes behind the output, block by block, under an interlock that holds it while ``out_tready`` is low.
     - ``+test=stall``: ``out_tready`` held low across a frame boundary, every offset checked against the model.
   * - O2
     - medium
     - With two top-line buffers, the intake overwrites the line that the last block of a block row still reads.
     - Three top-line buffers in the band's spare words, indexed by block row mod 3.
     - ``+test=tall``: a frame of five block rows with distinct rows, every offset checked.
   * - O3
     - medium
     - 1080p has 270 rows, so the last block row has 6 rows and the intake would wait for rows that never come.
     - The intake repeats the last row and column up to the block grid in both memories, and masking uses the padded size.
     - ``+test=edges``: width and height that are not multiples of 8.
   * - O4
     - medium
     - A flat block beside flat neighbors has an intra cost of 0, which divides in propagation and output.
     - The intra cost is stored as at least 1, and the zero floor is decided before the divide.
     - ``+test=flat``: a black frame and a flat band beside moving edges.
   * - O5
     - medium
     - If four lanes give too many cells, three lanes would miss a 600-cycle block limit.
     - The limit is 2,400 lane-cycles a block, and CAPABILITY gives the lane count.
     - ``+test=workload``: ``FIGURE lanes`` and ``FIGURE block_cycles``, held by the goal ``block_lane_cycles``.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - high
     - Accumulators hold random data at power-up, and a reset in mid-pass leaves half-cleared words, which the first pass would read as propagate values.
     - Each frame's accumulator words are cleared during its search, and a reset of ``clk`` empties the window.
     - ``+test=resets`` (a reset of ``clk`` in mid-pass, then a checked sequence), and the gate-level runs from random starts.
   * - L2
     - high
     - Nothing marks the end of a sequence, so its last three frames are never streamed.
     - An end-of-sequence request drains the window with two passes, one and none.
     - ``+test=sequences``: sequences of 1, 3 and 6 frames, each drained.
   * - L3
     - high
     - A size or refresh column written in mid-sequence changes how older frames are propagated and streamed.
     - Each frame keeps a record of its size, refresh column and strength, and a new size applies only after a drain.
     - ``+test=midwrite``: refresh column, strength and frame size written in mid-sequence.
   * - L4
     - high
     - A ``trst_n`` synchronized on ``tck`` never clears the TAP while ``tck`` is stopped, so the BIST start could stay set.
     - The TAP flops are reset asynchronously by ``trst_n`` and not scanned. The BIST start is cleared by the TAP reset and ignored while ``test_mode`` is 1.
     - ``+test=resets`` (``trst_n`` with ``tck`` stopped), and the four-state run after reset.
   * - L5
     - medium
     - As O4, from a muted camera or a frame store zeroed by BIST.
     - As O4.
     - As O4.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - Root buffer, stagger gate, 325 um of M5, functional gate and leaf buffer add up to 375 ps against the 350 ps insertion cap.
     - One functional gate level, a trunk on M6 and M7, LVT or SLVT clock cells, and a trial tree on the first placed netlist held to 320 ps.
     - The clock tree stage and the project's insertion and skew script, in func and shift (runs 04 to 07; 290.1 ps and 73.9 ps of skew in run 07).
   * - B2
     - high
     - The 1,696 memory inputs need about 55 ps of hold, which would take the whole hold-buffer share if the memory clock arrives late.
     - The memory clock pins hang on the register tree at the registers' mean arrival, and HB delay cells are allowed for hold repair. They are not clocked 20 ps early, because that cost the accumulator inputs 48 ps of setup for no gain in hold (run 06).
     - The project's hold-buffer share script on the routed layout (runs 04 to 07; 1.34% in run 07).
   * - B3
     - medium
     - At aspect 1.3 the column between the memory banks would hold most of the cells at 79% density.
     - Only the search logic is planned in the column, which runs down to the south edge. Propagation, output, BIST and control go in the south strip and the pocket. At 53% the column is planned at 70%, and a fence that held the search logic there cost 560 ps, so the placer is left free.
     - Density by part of the floorplan at the placement stage (run 03, and run 06 at 53%: 63 to 67% in every part).
   * - B4
     - medium
     - The cell limit of 96,000 lets a netlist twice the planned size pass while the outline is sized for 7,700 um2.
     - No change. The outline follows the measured area at RTL freeze, and the README reports the cell count against 48,000.
     - Cell count of every synthesis in the run table.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - high
     - A saturated source (propagate 65,535, intra 4,000, inter 0) gives an amount of 69,535, which needs 17 quotient bits, one more than eight radix-4 steps give.
     - The divider resolves the top quotient bit when it loads, and 17 bits are carried through the bilinear split.
     - ``+test=saturate``: a source saturated in the first pass passes a 17-bit amount in the second, and the planted fault ``divider_top_bit`` fails the bench.
   * - C2
     - medium
     - Strength reaches the output through the frame-start snapshot, so a write between frames can scale part of an older frame.
     - Strength is part of each frame's record, and the incoming record is held apart until the oldest frame has been streamed.
     - ``+test=midwrite``: strength written while frames are in the window, and the planted fault ``strength_from_register``.
   * - C3
     - medium
     - Clearing an accumulator word with a block's search destroys values that a stalled output has not read, and clearing with the eighth block leaves a partial last word uncleared.
     - Each word is cleared with its first block, and that write waits until the output has read every block of the word.
     - ``+test=stall``: long stalls swept over sixteen read positions, with block counts that are not a multiple of 8, and the planted fault ``clear_before_read``.
   * - C4
     - medium
     - At 640x480 the next frame's first reference rows land on band rows that the last block row still reads.
     - The intake takes no reference row of the next frame until the search has done its last band read.
     - ``+test=tall``: a frame of 15 block rows followed by another frame, and the planted fault ``band_overwrite``.
   * - C5
     - medium
     - A BIST start left at 1 is seen again after a reset of ``clk`` alone, and BIST takes the memories under live traffic.
     - The start synchronizer is not reset by ``rst_n``, and after that reset a start is accepted only once the synchronized start has been seen at 0.
     - ``+test=bist``: start left at 1, then ``rst_n`` alone, STATUS[6] stays 0, and the planted fault ``bist_restart``.

Release 1.1 change
------------------

The plan of the offset limit change (specification, section "Release 1.1 engineering change") and the interface text of OFFSET_LIMIT were read before the RTL change by a reviewer who had no part in either, working from the requirements, the interface document and the plan.
The findings E1 to E15 follow, with the fix that was taken and the test, run or planted fault that covers each.
The cases named in the last column run inside the bench runs given in tb/README.rst, after the release 1.0 cases of the same run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - high
     - A write that meets a snapshot was ordered by "the snapshot starts", which no port shows. Two writes in a row (STRENGTH, then OFFSET_LIMIT) can be split by a snapshot, and a waiting write had no bound.
     - The interface states the order on port events: a write whose acknowledge ends before the first beat is presented is in the record, one acknowledged after the beat is taken is not, the record holds a prefix of the writes in acknowledge order, and a waiting write is acknowledged within 9 ``reg_clk`` cycles.
     - ``limit_snapshot``: writes acknowledged before the first beat and writes raised 14 ns after it, each frame's offsets checked and the waiting latency printed; the planted fault ``limit_not_frozen``.
   * - E2
     - high
     - ``reg_rst_n`` during a snapshot: the record keeps the values from before the reset once the ``clk`` side has taken them, against "completes with the reset values".
     - The Resets table says that the snapshot takes either every old value or every reset value, never a mix.
     - ``limit_resets``: ``reg_rst_n`` alone with a limit set, frames already started stream at their limit and later frames are unlimited. The sweep of the reset over each cycle of the snapshot was not added (listed in tb/README.rst).
   * - E3
     - high
     - STRENGTH is written in the default branch of the address decode, so 0x20 added as a configuration write without its own branch writes STRENGTH, and 0x20 left out of the configuration writes is taken during a snapshot.
     - STRENGTH and OFFSET_LIMIT have their own branches and the default writes nothing. 0x20 is a configuration write, in the read multiplexer, and CAPABILITY gives version 2.
     - ``limit_registers``: read-back, field mask, neighbours and CAPABILITY; the planted faults ``limit_writes_strength`` and ``limit_not_frozen``.
   * - E4
     - medium
     - A frame whose snapshot is taken before an end-of-sequence request is taken, but whose first beat is accepted after it, starts the next sequence with the old limit and size.
     - The interface says so, and tells the host to write a new sequence's configuration before its first beat is presented. The RTL of release 1.0 stays as it is.
     - ``limit_drain``: four frames drained with their own limits and the next sequence at its own. The race itself has no case.
   * - E5
     - high
     - A slot is refilled one cycle after ``stream_start``, so the output must take the limit at the stream start and nowhere else.
     - The output unit registers the limit at ``stream_start`` beside the strength, and compares with that register.
     - ``limit_drain`` and ``limit_midwrite``: each frame with its own limit while the next is searched into its slot; the planted faults ``limit_from_slot`` and ``limit_from_register``.
   * - E6
     - medium
     - The register map gave the limit "in QP with four fraction bits", which reads as 16 times smaller than the output rule, and CAPABILITY's reset value was written as 0x0000_02LL.
     - The map gives *M* in units of 1/16 QP with an example, the output rule -16 *M* in 1/256 QP, and CAPABILITY as 0x0000_020\ *L*.
     - ``limit_edges``: limits of 1, 0x80 and 255 against the model.
   * - E7
     - medium
     - The clamp boundary (an offset of exactly -16 *M*), the *M* = 0 guard, an unsigned *M*, a saturated offset and *M* = 0 being release 1.0 cycle for cycle.
     - The comparison is made on the scaled value before negation, unsigned, only for *M* > 0, beside the negation, so the nine pipeline stages stay. A greater-or-equal mutant of the comparison changes no output, which the mutant check proves and replaces.
     - ``limit_edges``: offsets at the limit and one above and below, saturated offsets with limits of 0, 1 and 255; every release 1.0 case at *M* = 0 in all twelve runs.
   * - E8
     - medium
     - Each reset alone with a limit set. ``rst_n`` during a snapshot can still advance REFRESH *P* on the ``reg_clk`` side.
     - The Resets table says what each reset does to OFFSET_LIMIT and the records, and that *P* can advance.
     - ``limit_resets``: ``rst_n``, ``reg_rst_n`` and ``trst_n`` each alone with a limit set.
   * - E9
     - high
     - The change does not run the clock tree stage again, so a new clock gate would stay ICGx1, and the new flops' scan enable would load the ``scan_en`` port net instead of its tree.
     - No new gate is needed: every new register joins the gate, group copy or ``reg_clk`` leaf net of its strength counterpart. A new gate would take the size of a peer gate on its clock. The new flops take the scan enable net of their siblings.
     - Patch report (runs/08): 80 registers on release clock nets, 0 gates added; the floorplan and scan check finds 0 scan flops or clock gates off the scan enable tree; chain flush on the final netlist.
   * - E10
     - high
     - 48 of the 80 new flops lie together in the east strip, and a "nearest chain" rule could put them on one chain, past 5%.
     - A new flop goes into the chain of its group whose neighbours add the least scan wire among the chains that are still 3 flops or more under 1.05 times the shortest. The register port flops go next to the STRENGTH flops, and no flop goes at a chain's end.
     - Floorplan and scan check on the release 1.1 database: chains of 689 to 720 flops, 0 flops on a chain of another group; chain flush through every chain.
   * - E11
     - medium
     - The group and chain map is written at placement, and each new flop changes the lengths and the inversion parity after it.
     - The change traces the chains from each scan input in its database and writes the map again, which the views hand off and the chain flush and reset checks read.
     - ``make eco-checks``: chain flush and netlist reset with the new map; the floorplan and scan check compares the map with the traced chains (0 differ).
   * - E12
     - high
     - The latest sink of release 1.0 is 6 ps inside the skew limit behind a gate without a buffer, and the new flops load gates like it by 24 to 40%.
     - Each new flop takes the copy of its counterpart's gate nearest to it. Had a gate become the latest sink, a copy of it for the new flops was the fix, since a resized release gate breaks the frozen clock tree.
     - ``make eco-checks`` clocks: insertion 290.2 ps and skew 73.7 ps in func and shift, the same latest and earliest sinks as release 1.0.
   * - E13
     - medium
     - The centre of connected cells is undefined for chains of new cells, and it can land them in the fullest regions.
     - New registers start beside their strength counterparts, the other new cells at the centre of their placed neighbours, and every start cell is locked while they are legalized.
     - Patch report: 0 start cells moved, 505 of 518 new cells in the strip; the floorplan check's utilization and halos.
   * - E14
     - medium
     - The crossings list lacks the new register, there is no fault for the limit, and a structural compare of the two netlists would replace far more cones than the change needs.
     - The ECO configuration lists ``offset_limit`` with the qualified configuration, adds four planted faults, and its rtl check compares with the patched RTL. The changed registers are the new ones and those in eco/changed_registers, and the equivalence check of the final netlist with the new netlist shows that the list is complete.
     - ECO sign-off: crossings, equiv, rtl and faults.
   * - E15
     - medium
     - What the bench must check for each rule that release 1.1 touches.
     - The bench adds the cases in the last column of this table.
     - tb/README.rst, section "Offset limit".

Release 1.2 spare cells
-----------------------

The spare plan (specification, section "Spare cells") was read before the spare stage was committed by a reviewer who had no part in it, working from the requirements and the specification with the plan.
The reviewer worked a new flop and clock gate in the column, a long net through the buffer, a tie net split between a used and an unused spare, a spare joining a chain and the flush test, hold through a spare at FF, the column's density, DRC beside the halos, and leakage and IR drop, on the release 1.1 layout and the kit's views.
The findings S1 to S11 follow. The remaining cases passed: four flops fit every group's shortest chain (689 or 690 against 723), the column rises from 65.1% to 66.0%, no signal has wire on M1 so V1 and M2 free a pin, spares go only into row sites, and leakage of about 34 uW at SS moves IR drop by under 0.01 point.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A spare flop with its clock tied low is a register clock pin that no clock reaches, which the project's clock check fails in func and shift (126 such pins).
     - The clock check counts a spare flop whose clock is on its own group's tie-low net as no sink, and still fails on any other unclocked register.
     - ``make check-clocks`` on the 1.2 layout; ``make checks-bad`` (a design flop's clock taken off).
   * - S2
     - medium
     - A used spare clock gate with its test enable left tied low passes no shift edge while its enable is low, so its flops fail the chain flush test.
     - A used spare gate takes its test enable from the scan enable net of the flops around it.
     - Specification, section "Using a spare"; the flush test of the change.
   * - S3
     - medium
     - The lattice stopped at the core edges, so cells along the top of the column and the east end of the strip lay up to 21.8 um from a full group.
     - Lattice points are taken one pitch beyond the core and moved into the rows.
     - ``make check-spares`` (run 09).
   * - S4
     - medium
     - Near the top of the pocket no site is free over about 12 by 12 um, and near the foot of the column the longest free run is 5 sites, so a group could not stand within 6 um of its point, and cells there lay 21 um from a full group.
     - A group moves to the nearest window with room for it and stays together, the reach is measured from the group's centre on the layout, and the spare check judges it.
     - ``make check-spares`` (run 09).
   * - S5
     - medium
     - A spare stitched into a chain from the previous flop's ``QN`` drops the hold buffers of that link (560 of 11,099 links have them, 57 with two HB1xp67, about 31 ps at FF).
     - The spare's ``SI`` is taken from the net that fed the next flop's scan input, after the hold buffers, and links without hold buffers are preferred.
     - Specification, section "Using a spare"; timing of the change at FF.
   * - S6
     - medium
     - A group gave at most about 23 ps of hold delay at FF, while the stream input flops carry 23 to 62 ps of hold buffers.
     - Each group holds an HB4xp67 (about 40 ps), 0.10 um2 a group.
     - ``flow/spare_group.tsv``; ``make check-spares`` counts it.
   * - S7
     - medium
     - Four new flops on the gate of the latest sink add about 5.4 fF and delay that sink by about 8.6 ps, against 6.3 ps of skew margin.
     - A flop that joins the gate of one of the latest sinks goes through a spare clock gate, and every change runs ``make check-clocks``.
     - Specification, section "Using a spare".
   * - S8
     - low
     - AOI22 with ``B2`` tied low is a NAND2, not an AOI21, and OAI22 with ``B2`` tied high is a NOR2.
     - The unused input goes to the group's other tie net (tie-high for AOI21, tie-low for OAI21), in M2 and above.
     - Specification, section "Using a spare"; the change's equivalence check.
   * - S9
     - low
     - The group count and cell count of the plan did not match its table (15 cells, not 16) or the stage's own run.
     - The counts follow the table, and the group count is taken from the stage's run.
     - Run 09.
   * - S10
     - low
     - The buffer's 60 ps across 170 um holds on M6 and M7 only (55 ps), and is about 95 ps with the flow's average wire.
     - The plan states the layer, and a long net through a spare buffer is routed on M6 or M7.
     - Specification, section "Groups".
   * - S11
     - low
     - A point moved off a frame store put 12 spares in the soft blockage at a pin channel mouth, which placement keeps clear for the channel wires.
     - The mouth blockages count as taken when a group is placed.
     - ``flow/spares.tcl``; run 09.

Release 1.3 metal change
------------------------

The change plan (specification, section "Release 1.3 metal change", with the pin map ``eco/offset_limited_spares.tsv``) was given, with the requirements, the specification and the release 1.2 netlist, layout, spare map and chain map, to a reviewer who had no part in it, before the stage scripts were committed.
The reviewer proved the function of every release 1.2 net that the map names against the RTL by SAT on its cone (``net14542`` is ``limited`` with a strict compare, and the same proof with >= fails), and estimated timing with the map applied to the release 1.2 layout at SS and FF on placement wire estimates, without parasitics or derates.
These cases held: a set and a clear in one cycle (the set wins, as for the format error); a STATUS read that crosses while the flag sets (``status_holding[9]`` takes the flag at ``cross_take``, at least two ``clk`` edges after ``reg_req`` rises and before ``reg_ack``); hold at FF on the new short paths (+33.5 ps from ``skid_limited`` to ``output_limited``, +45.0 ps on the flag's own loop, +22.5 ps on the tightest new scan link); the set path from ``out_tready`` (+487 ps of setup at SS); a tie net split between used and unused spares (every tie net keeps a load); DRC where a tie via is cut (the tie nets are routed again whole); and gate simulation from random starts (the flag is reset, and an unknown ``output_limited`` or ``skid_limited`` is masked until its register loads).
The findings M1 to M8 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - medium
     - The plan gives no map from the spare flops (``spare_g09_flop_0`` and the others) to the registers of the reference netlist (``u_qp_output.skid_limited`` and the others), so equivalence could fail on names.
     - None needed in the layout: the sign-off's equivalence matches renamed registers by their function, and each spare flop keeps its register's polarity. The instances keep their spare names, which the spare map and base layers follow.
     - ``signoff run --only equiv`` and the whole sign-off (run 10).
   * - M2
     - medium
     - M2 to M4 for the long nets breaks the plan's rule that a long net through a spare buffer runs on M6 or M7, and the plan has no fallback if the router finds no way in M2 to M4.
     - The specification states the exception with its cost (about 36 ps on M4 against 19 ps on M6 for the 131 um net, at about +490 ps of slack). The layers are a setting of the stage (``METAL_LAYERS``), so a wider range can be taken, with the kept layers of the sign-off following it.
     - Run 10 (0 router violations on M2 to M4); sign-off slack and ``frozen``.
   * - M3
     - medium
     - ``make check-spares`` checks every spare against the group table, so it fails on a used spare and on the AOI22 input moved to the tie-high net, and ``make check-clocks`` gains three sinks.
     - The spare check takes the spare map with its column of use (``--used``), checks a used spare only for open inputs and a driven output, judges the plan over the complete groups and reports the reach left to the groups that are still full. The clock check counts the used flops as sinks.
     - ``make metal-checks``; ``make checks-bad`` (a used-layout DEF with a floating spare flop clock).
   * - M4
     - medium
     - The chain map of release 1.2 no longer holds: positions after each stitch move, and chain 15 gains three inverting flops, so a flush test that takes the old map fails on it.
     - The stage traces every chain from ``scan_in`` to ``scan_out`` after the edits, checks that the used flops are on chains of their clock's scan group and that the lengths stay within 5%, and writes the map again. The flush test takes each chain's polarity from the map.
     - ``make metal-checks`` (flush test on the new map, floorplan and scan check).
   * - M5
     - low
     - The spare map gives the flag's flop scan group 1 (its nearest chain flop), but the plan clocks it from a group 3 leaf and stitches it into chain 15.
     - The flop takes the scan group of the link that it joins (chain 15 beside ``clear_request``, scan group 3), and its clock and chain agree. The specification says so.
     - ``flow/metal.tcl`` (clock group against chain group); the floorplan and scan check (no flop on a chain of another group).
   * - M6
     - low
     - The plan calls ``_08280_`` the format error's own term, but it feeds the clears of the performance figures.
     - The specification describes it as ``rst & !clear_request``, which the reviewer proved.
     - Specification, section "Release 1.3 metal change".
   * - M7
     - low
     - The group 9 flops' chain neighbours take their scan enable from ``net10852``, not ``net10854`` as the plan says.
     - ``net10852`` has wire on M5, and routing it again would change the M5 mask, so the flops take ``net10854``, the scan enable of the output valid and skid valid flops 8 um above them. Both were proven equal to ``scan_en``, and the specification names the net and the reason.
     - The floorplan and scan check (every scan flop on ``scan_en``); the flush test.
   * - M8
     - low
     - The plan does not show that the gates whose leaves take the new flops are not the latest sinks' (about 1.7 ps more on the output register gate's sinks).
     - ``make check-clocks`` on the release 1.3 layout.
     - Run 10: earliest and latest sink as in release 1.2 (216.5 and 290.2 ps), skew 73.7 ps in func and shift.

1.2 GHz grade
-------------

The grade's plan (specification, section "1.2 GHz grade") was given, with the requirements, the run records, the layout scripts and constraints and a first routed layout of the grade, to a reviewer who had no part in it.
The reviewer timed that layout again from its database and parasitics at SS and FF (the worst slacks matched the flow's own tables) and parsed its DEF, and worked the budgets, the clock tree with the new balance step, IR drop at the scaled power, hold at FF with more SLVT cells, the spares and the modes at 833 ps.
These cases held: insertion and skew within their limits in func and shift; every balance swap kept through the repair; paths launched from the slowed capture branches at +53 ps or more at SS, and hold into them at +10.7 ps or more at FF; the shift hold misses before repair on stream inputs, not on the slowed branches; spares (63 full groups, 16.95 um reach, 1.62% of cell area, none in a chain); SLVT at 19.3%; the accumulator update at +43.8 ps; the memory power and IR scaling; the modes and crossing bounds; flush, reset and BIST on the final netlist.
The reviewer did not check IR drop of that layout, DRC, LVS, equivalence, the RTL patch, the crossings beyond the constraints, or whether the spare gates could make a fix at 833 ps.
The findings G1 to G8 follow; the layout of run 13 that they led to is a later one than the layout reviewed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - medium
     - The balance brought the skew to 69.9 ps against its bound of 70 ps, and the shift hold repair after it rewired 44 clock nets: a leaf net grew from 97.2 to 103.4 um and made another sink the latest, and the final skew was 74.1 ps, 5.9 ps from the limit.
     - The balance runs once more on the repaired layout, the modes that miss after it are repaired once more, and the bound is 66 ps.
     - ``build/v2.0/eco/reports/eco.txt`` (both balances and the final skew); ``make grade-checks``; run 13: 67.5 ps.
   * - G2
     - medium
     - The section quoted run 13, which had no record, no whole sign-off and no shift power or IR run; its IR figures were those of run 12's last layout.
     - Run 13 is recorded with its whole sign-off of both workloads, and the IR figures are those of run 13.
     - Run 13; ``make signoff``.
   * - G3
     - medium
     - The band read budget (about 560 ps with setup, 245 ps to spare) does not hold on the layout: the worst band path took 694 ps with setup, and the band memory was clocked 35 ps after the window register, for +75.1 ps.
     - The budget table gives the path from the layout with the clock term (run 13: 708 ps with setup, memory clocked 38 ps later, +66.8 ps).
     - Specification, "Budgets at 833 ps"; the sign-off's slack check. No script reports the slack of each budget class, and the class figures in the table were read once from run 13.
   * - G4
     - medium
     - The flow timed ``rst_n`` and ``trst_n`` from the registers' mean clock arrival (``at_mean_arrival``), about 290 ps later than func and bist, so the flow read +5.8 ps where func read +297.5 ps on the same path, and repair spent SLVT cells on the reset gating.
     - The grade's flow constraints count both resets' zero delay from the clock edge (``resets_at_clock_edge`` in ``constraints/grade_flow.sdc``); the 1.06 GHz flow keeps its constraints.
     - Run 13: the flow row of ``eco.txt`` reads the func worst (+29.9 ps).
   * - G5
     - low
     - The memory feed figures were global-route readings, ``u_accumulator_1`` also took a feed beyond 130 um (147.5 um), and run 12 gave the aim as 271.7 ps for 281.7 ps.
     - The specification gives the extracted memory arrivals and both long feeds, and run 12 is corrected.
     - Specification, "Clock tree"; run 13.
   * - G6
     - low
     - The scheduled-skew step looked only at register-to-register paths, so a swap could cost a port path (``out_tvalid`` from the reset synchronizer at +43.8 ps, ``cur_tvalid`` through six gates at +54.9 ps), and the budget table called the stream ports registered next to the pins.
     - A scheduled-skew swap is kept only where the worst slack of every func path does not fall, and the stream rows of the budget table give these paths.
     - ``flow/clock_balance.tcl``; specification, "Budgets at 833 ps".
   * - G7
     - low
     - The test and scan pin budget is 40% of the period, so in capture it falls from 377 to 333 ps, which the section called unchanged.
     - The budget table and the integration notes give 333 ps in capture.
     - The sign-off's port budgets (40% of the mode's clock).
   * - G8
     - low
     - The trunk counts (351 nets, 2,841 of 2,841 segments tapered), the hold share and the SLVT baseline could not be reproduced: the reviewer counted 342 trunk nets and 2,740 of 2,756 tapered segments, 1.49 to 1.56% of hold cells, and 15.1% SLVT is the grade's own first layout.
     - The specification says what it counts (nets with the rule, wire segments with two points) and gives the hold share of ``make check-hold`` with the spares' delay cells, and the SLVT share of release 1.3 beside the grade's.
     - Specification, "Clock tree" and "Floorplan, hold, spares and modes"; run 13.

Power recovery
--------------

Release 2.1's section of the specification ("Power recovery") was given to a reviewer who had no part in it, with the requirements, the RTL patch, the flow scripts and the first complete layout of the plan (one lane gate per lane stage).
The reviewer worked the cases through the RTL and that layout, and read its sign-off power run.
The findings P1 to P6 follow, with the fix that was taken and what covers it; the layout of run 15 is a later one than the layout reviewed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - high
     - The layout had 54.96% utilization against at most 54.5%: cell area grew by 202 um2 (112 lane gate instances with their copies per scan group, 368 more clock buffers under them, 2,059 more hold cells), where the plan estimated about 0.2%. Chains follow the placement path, so neighbouring lane flops sat under different gate copies; links from one lane flop to the next with more than 8 ps of clock difference at FF went from 0 to 122, and their scan inputs took hold padding (lane scan inputs behind a hold cell from 225 to 1,315).
     - One gate per lane stage for all six lanes in place of one per lane stage; hold padded to 0 ps on global routes and to 5 ps on extracted wires for release 2.1 (``ROUTE_HOLD_MARGIN``); spare groups on a 15 um lattice in place of 14 um, within the release 1.2 reach rule. The cost in the specification is stated from the layout.
     - ``make power-checks`` (utilization, hold share, spares) on run 15's layout.
   * - P2
     - medium
     - The clock gates at LVT took all 1,358 gates back on that layout, because the skew rose by 5.5 ps against 3 ps allowed, so the measure saved nothing; on release 2.0 the same rule would also have taken them back (+9.3 ps).
     - Every gate is given LVT, and a gate goes back to SLVT where one of its sinks then arrives later than the latest did; the whole step is kept only where the skew does not rise.
     - ``build/v2.1/recover/reports/recover.txt`` (gates kept, skew before and after); the gate class of ``make power-breakdown``.
   * - P3
     - medium
     - Three estimates did not hold on the layout: the clock buffers as a class rose by 0.02 mW (estimate 1.3 mW less), the logic's leakage fell by 0.15 mW (estimate about 1.0 mW for the thresholds), and the gates rose by 0.33 mW (estimate 0.2 mW). The limit was met by the lane registers and logic alone (26.52 mW of logic, 78.83 mW).
     - The specification and run 15 state each measure's saving from the breakdown of the layout, and name the lane gating as the measure that carries the limit.
     - ``make power-breakdown`` on run 15's layout.
   * - P4
     - low
     - With the additions of 1.18, 2.31 and 0.08 mW the memories count 52.30 mW, not 52.25 mW, so the logic's bound is 28.70 mW, 4.25 mW (12.9%) below release 2.0, and each 1 mW more of memory Liberty power takes 12 mW off it.
     - The figures are corrected in the specification.
     - The memories line of ``make power-breakdown``.
   * - P5
     - low
     - Release 2.0 counted the memories 0.76 mW below the specification's figures scaled to 1.2 GHz (51.34 against 52.10 mW), so its 84.29 mW and 1.99% IR drop rest on less memory power than stated, and its logic was 32.95 mW, not the 32.04 mW that the derivation of the 81.0 mW limit takes.
     - The specification and the release notes state it; release 2.0 is left as signed off, and release 2.1 counts the memories at or above the figures.
     - Specification, "Power recovery"; release notes, release 2.0.
   * - P6
     - low
     - The threshold step checked setup alone: it slowed 13 hold cells to RVT, which made 11 slew violations that the repair stage then mended by taking the same cells to SLVT, and it ended at 18.2 ps of flow setup slack against its 20 ps margin, because a later swap can take slack from a path through a cell changed before.
     - Hold cells keep their threshold. The step's result is timed by the repair stage in every mode at both corners, which repairs what misses; the margin is a target of the step, not a bound on its result.
     - The "before" table of ``build/v2.1/eco/reports/eco.txt`` (slew, capacitance and setup in every mode).
