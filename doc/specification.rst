Specification
=============

The lookahead engine estimates, for every 8x8 block of a quarter-resolution frame, a motion vector, an inter cost and an intra cost, and turns them into a QP offset through a macroblock-tree propagation over a window of four frames.
A 1080p frame is 480 x 270 pixels at quarter resolution, or 60 x 34 blocks (2,040).
The chip has two engines, one for each encoder core.
The block is flat, written in SystemVerilog and implemented in ASAP7 at 1.06 GHz (943 ps).
The top module and the sign-off level are both named ``lookahead``.
Ports, stream formats, registers and the TAP are given in the interface document, and this document refers to its register and field names.

Data flows from west to east.
The intake writes the previous frame into the reference band and the current frame into the current row memory.
The search runs one block at a time, in raster order, and writes each block's vector and costs into the newest window frame.
When a frame is searched and the window is full, propagation runs over the window from the newest frame to the oldest, and the output unit streams the oldest frame's QP offsets.

Notation
--------

*cur* (*x*, *y*) is pixel column *x* of row *y* of the current frame and *ref* (*x*, *y*) that of the previous frame, both after padding.
A block (*bx*, *by*) covers columns 8 *bx* to 8 *bx* + 7 and rows 8 *by* to 8 *by* + 7, and its index is *b* = *by* x *WB* + *bx*.
Division is integer division rounded toward minus infinity, ``>>`` is an arithmetic shift, and every quantity is an unsigned integer unless it is called signed.

Padding
-------

Both streams are padded to *Wp* = 8 *WB* columns and *Hp* = 8 *HB* rows.
Columns *W* to *Wp* - 1 of a row repeat column *W* - 1 of that row, and rows *H* to *Hp* - 1 repeat row *H* - 1, already padded.
The intake pads as it writes, so the search and the intra predictors see only padded data.
A 1080p frame (270 rows) gets rows 270 and 271 as copies of row 269.

Search
------

Candidates
~~~~~~~~~~

Each block is searched exhaustively over the vectors (*dx*, *dy*) with -32 <= *dx* <= 32 and -16 <= *dy* <= 16, 2,145 candidates.
A candidate is valid when its reference block lies inside the padded frame:

* 0 <= 8 *bx* + *dx* and 8 *bx* + *dx* + 7 <= *Wp* - 1
* 0 <= 8 *by* + *dy* and 8 *by* + *dy* + 7 <= *Hp* - 1

and, when the refresh clamp applies to the block, 8 *bx* + *dx* + 7 <= 8 (*Cp* + 1) - 1, that is *dx* <= 8 (*Cp* - *bx*).

The refresh clamp applies when the frame's sweep is enabled, *bx* is less than the frame's refresh column *C*, and the previous frame of the same sequence exists and had its sweep enabled with refresh column *Cp*.
The previous frame of a sequence is the frame taken in just before, unless an end-of-sequence request or a reset of ``clk`` came between them.

The cost of a candidate is the sum of absolute differences

    SAD(*dx*, *dy*) = sum over 0 <= *i*, *j* <= 7 of \| *cur* (8 *bx* + *i*, 8 *by* + *j*) - *ref* (8 *bx* + *dx* + *i*, 8 *by* + *dy* + *j*) \|

which fits in 14 bits.
The best candidate is the valid one with the least SAD.
Among equal SADs the first in raster order wins: the least *dy*, then the least *dx*.
The inter cost is the best SAD shifted right by one (13 bits), and the vector is the best candidate.
A block with no valid candidate gets the vector (0, 0) and the inter cost 8,191.

Intra cost
~~~~~~~~~~

The top line *T* (*i*) = *cur* (8 *bx* + *i*, 8 *by* - 1) exists when *by* > 0, and the left column *L* (*j*) = *cur* (8 *bx* - 1, 8 *by* + *j*) when *bx* > 0, for *i*, *j* from 0 to 7.
The DC value is

* (sum *T* + sum *L* + 8) >> 4 with both,
* (sum *T* + 4) >> 3 or (sum *L* + 4) >> 3 with one,
* 128 with neither.

SAD_DC compares the block with the DC value, SAD_V with *T* (*i*) in every row (only when *T* exists), and SAD_H with *L* (*j*) in every column (only when *L* exists).
The intra cost is the least of the available SADs shifted right by one, and at least 1, because it divides in propagation and output.

Frame store word
~~~~~~~~~~~~~~~~

The search writes one 39-bit word a block into the frame's frame store, at address *b*.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 38:32
     - *vx*, signed
   * - 31:26
     - *vy*, signed
   * - 25:13
     - intra cost *I*
   * - 12:0
     - inter cost *E*

Schedule
~~~~~~~~

The window register holds 8 rows of 2 *L* + 7 reference bytes, where *L* is the number of cost lanes.
Lane *k* evaluates candidate (*dx0* + *k*, *dy*) on window columns *k* to *k* + 7, where *dx0* is the first column of the current strip.
The candidates are visited in 17 vertical strips of *L* columns (for *L* = 4), down the first strip and up the next.
Each step loads one new reference row through a bank select and a byte rotate, at the bottom going down and at the top going up, in the cycle of the band read.
At a turn the window shifts left by *L* bytes without a read, because each row read carried the next strip's *L* columns as well.
A block takes 8 fill reads, 17 x 33 = 561 evaluation steps (16 of them turns without a read) and the lane pipeline, about 580 cycles at *L* = 4, against the limit of 2,400 lane-cycles a block (600 cycles at *L* = 4).
Columns of the last strip beyond *dx* = 32 are masked.
Because every block visits every position, every block takes the same time.

The schedule does not change the result: the best candidate is defined by cost and raster order, not by the order of evaluation.

Reference band
~~~~~~~~~~~~~~

The band holds 48 rows of the previous frame in three 256 x 256-bit memories.
Row *r* is 15 words of 32 bytes, and word *w* (columns 32 *w* to 32 *w* + 31) is in bank *w* mod 3 at address (*r* mod 48) x 5 + floor(*w* / 3), so 240 words of each bank are used.
A window row read takes words *w* and *w* + 1 from two different banks, which leaves the third bank free for an intake write in that cycle.
Addresses 240 to 254 of each bank hold the current frame's top line for the intra predictors in three buffers: buffer *t* word *w* is in bank *w* mod 3 at address 240 + 5 *t* + floor(*w* / 3).
Buffer (*by* mod 3) holds row 8 *by* - 1 of the current frame for block row *by*.
Three buffers are needed because, during the last block of a block row, that row's top line, the next row's and the one after it can all be live.

While block row *by* is searched it reads rows 8 *by* - 16 to 8 *by* + 23, and the intake may fill rows up to 8 *by* + 31.
Before the first block row of a frame, rows 0 to 31 may be filled.
A block row starts once rows up to min(8 *by* + 23, *Hp* - 1) of the previous frame and all 8 rows of the block row of the current frame are in place.

Current row memory
~~~~~~~~~~~~~~~~~~

The current row memory holds the 8 rows of one block row, 30 words of 16 pixels a row, at address (row mod 8) x 30 + word.
The rows of block row *by* + 1 are written while the last block of block row *by* is searched, after that block has loaded its pixels and top line into registers.
The rows of the next frame's block row 0 are written in the same way during the last block of a frame.

Propagation
-----------

Window and passes
~~~~~~~~~~~~~~~~~

The window holds up to four frames, each in a slot with one 2048 x 39 frame store and one 256 x 128 accumulator memory.
An accumulator word holds the propagate values of blocks 8 *a* to 8 *a* + 7 at address *a*, block 8 *a* + *k* in bits 16 *k* + 15 to 16 *k*, each a 16-bit saturating count.

When the search of a frame ends and the window then holds four frames, a chain of three passes runs: newest into the one before it, down to the oldest.
A pass from source frame *s* into reference frame *r* (the frame searched just before *s*) handles the blocks of *s* in raster order, one every 8 cycles:

1. *P* is the propagate value of block *b* of *s*, which the pass reads and clears to 0.
2. *I*, *E*, *vx*, *vy* come from the frame store word of block *b*.
3. The amount is 0 if *s* has its sweep enabled and *bx* equals its refresh column, 0 if *E* >= *I*, and otherwise (*I* + *P*) x (*I* - *E*) / *I*, which needs 17 bits.
4. With *x* = 8 *bx* + *vx* and *y* = 8 *by* + *vy* (signed), the target blocks are (*x* >> 3 + *i*, *y* >> 3 + *j*) for *i*, *j* in 0 and 1, with *fx* = *x* & 7 and *fy* = *y* & 7 and the weights (8 - *fx*)(8 - *fy*), *fx* (8 - *fy*), (8 - *fx*) *fy* and *fx* *fy*, which add up to 64.
5. Each target inside the block grid gets (amount x weight) >> 6 added to its propagate value in *r*, saturating at 65,535. Targets outside the grid and zero parts are skipped.

The saturating sum of non-negative parts does not depend on their order.
Because every frame's accumulator is cleared while its frame is searched, and every source is cleared as it is read, each chain starts from zero.

Output
~~~~~~

After the chain, the output unit streams the oldest frame, up to one block a cycle while ``out_tready`` is 1 (a frame store write of the next search takes the port for one cycle).
With *I* the intra cost and *P* the propagate value of the block,

    *d* = Lg(*I* + *P*) - Lg(*I*)

    offset = - ((*S* x *d*) >> 4), saturated at -32,768

where *S* is the frame's strength (STRENGTH[7:0]) and Lg is a fixed-point base-2 logarithm with 8 fraction bits.
For *v* >= 1, with *e* = floor(log2 *v*), *f* = ((*v* << 16) >> *e*) & 0xFFFF, *k* = *f* >> 12 and *u* = (*f* >> 4) & 0xFF,

    Lg(*v*) = 256 *e* + *Tb* [*k*] + (((*Tb* [*k* + 1] - *Tb* [*k*]) x *u*) >> 8)

with *Tb* = 0, 22, 44, 63, 82, 100, 118, 134, 150, 165, 179, 193, 207, 220, 232, 244, 256 (*Tb* [*k*] = round(256 log2(1 + *k* / 16))).

From release 1.1, with *M* the frame's offset limit (OFFSET_LIMIT[7:0]) and *M* > 0, an offset below -16 *M* is streamed as -16 *M*.
*M* = 0 leaves the offset as above.

A frame is streamed with the strength, offset limit, size and refresh column of its own record, never the current registers.

Sequencing
~~~~~~~~~~

The search of a frame starts once its first block row is in place, no chain is running, and its slot is free or is the oldest frame's slot being streamed.
In the second case it writes block *b* only after the output has read every block of the accumulator word of *b*, and it clears that word with the first block of the word, so a stalled ``out_tready`` delays the search and never changes a result.
The accumulator word of *b* is cleared when block 8 floor(*b* / 8) is written, so every word of a frame of any size is cleared during its search.
A frame's record (size, refresh column, sweep enable, strength and, from release 1.1, offset limit) is taken at its first beat and held apart from the slot records until the frame's search starts, because the slot still belongs to the frame being streamed.

While fewer than four frames have been searched, no chain runs and nothing is streamed.
An end-of-sequence request, once every started frame is searched, drains the window: for a window of *n* frames, a chain of *n* - 1 passes runs and the oldest frame is streamed, until the window is empty.
A reset of ``clk`` empties the window.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - intake
     - ``intake``
     - two stream inputs, padding, frame records and the refresh sweep, band and current row writes, top line writes
   * - search window
     - ``search_window``
     - band reads and bank arbitration, bank select and byte rotate, the 8 x (2 *L* + 7) byte window register
   * - current block
     - ``current_block``
     - current row memory, 8 x 8 current block registers, left neighbor column, top line
   * - intra cost
     - ``intra_cost``
     - DC, horizontal and vertical predictor SADs
   * - cost lanes
     - ``cost_lane`` x *L*
     - 8x8 SAD of one candidate a cycle, pipelined adder tree
   * - search control
     - ``search_control``
     - strip and row sequence, masking, best candidate, frame store writes
   * - propagation
     - ``propagate``
     - window slots and records, chains, divider, bilinear split, accumulator read-modify-write with forwarding
   * - output
     - ``qp_output``
     - logarithm, strength scaling, output stream
   * - register port
     - ``register_port``
     - request/acknowledge port, registers, snapshot and status crossings
   * - memory BIST
     - ``memory_bist``
     - March C- on all 12 memories, failing address capture
   * - test access port
     - ``tap_controller``
     - IEEE 1149.1 TAP, BIST control and status registers
   * - clocks and resets
     - ``clock_control``
     - stagger gates, test clock multiplexer, reset synchronizers

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Wrapper
     - Use
   * - ``u_frame_store_0`` to ``_3``
     - fakeram7_2048x39
     - ``sram_2048x39``
     - vectors and costs, one per window slot
   * - ``u_accumulator_0`` to ``_3``
     - fakeram_256x128
     - ``sram_256x128``
     - propagate values, one per window slot
   * - ``u_band_0`` to ``_2``
     - fakeram7_256x256
     - ``sram_256x256``
     - reference band and top line buffers
   * - ``u_current_row``
     - fakeram_256x128
     - ``sram_256x128``
     - current block row

Every memory has one read/write port and no write mask, and gives read data in the cycle after the read.
Each wrapper holds the BIST multiplexer and forces the chip enable low when ``test_mode`` is 1, so scan leaves the memories alone.
The Liberty views are typical only, so every memory arc is derated by 10%.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port ``clk``
     - 943 ps (2.5 ns in shift)
     - all logic except the two below
   * - ``reg_clk``
     - port ``reg_clk``
     - 5.0 ns, asynchronous
     - register port
   * - ``tck``
     - port ``tck``
     - 20 ns, asynchronous
     - TAP and its registers
   * - ``clk_group0`` to ``clk_group3``
     - stagger gate outputs
     - 10 ns, shift only
     - one scan group each

Setup uncertainty is 28 ps and hold uncertainty 8 ps on every clock.
Each domain's reset clears its synchronizer asynchronously and is released by its two flops, and the logic uses the synchronized reset synchronously, because the ASAP7 scan flops have no reset pin.
The synchronized ``rst_n`` and ``reg_rst_n`` also force the handshake outputs of their domains to 0, so the chip asserts both synchronously to their clocks and the path from each pin to those outputs is timed in the functional and BIST modes (``rst_n`` at most 150 ps after the edge).
The synchronizer flops and the TAP (which IEEE 1149.1 resets asynchronously with ``trst_n``) use DFFASRHQNx1 and are not scanned.
In capture and shift the synchronized resets are bypassed by their ports.

Crossings carry a bound of one ``clk`` period (943 ps).
The configuration crosses from ``reg_clk`` to ``clk`` as a snapshot at frame start, under a four-phase request and acknowledge that the ``clk`` domain raises.
CONTROL writes and status reads cross under four-phase handshakes that the ``reg_clk`` domain raises.
Four-phase handshakes recover from a reset of either side alone, so no reset needs to outlast a transfer of the other domain.
The ``clk`` side takes a CONTROL write or status read only out of reset, and its acknowledge is not cleared by the reset, so a transfer that meets a reset of ``clk`` is taken once and answered with the value that it took.
The BIST start crosses from ``tck`` through a two-flop synchronizer that no reset clears, and BIST done crosses back the same way.
The TAP toggles a flop at every ``tck`` edge, which ``clk`` takes through a two-flop synchronizer to count the edges, and the results change only once four ``tck`` edges have passed since done fell, so they are stable while the TAP can capture them with done at 1 (its synchronized done falls by the third edge).
A start or a reset of ``clk`` drops done at once, and a start runs March C- after the results are cleared.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - test_mode
     - scan_en
     - Notes
   * - ``func``
     - 943 ps
     - 0
     - 0
     - normal operation
   * - ``bist``
     - 943 ps
     - 0
     - 0
     - BIST owns every memory, started and read through the TAP
   * - ``capture``
     - 943 ps
     - 1
     - 0
     - all four groups clocked, the ``reg_clk`` flops on their group clock
   * - ``shift``
     - 2.5 ns
     - 1
     - 1
     - each group clocked on every fourth ``clk`` edge

The clock root on the west edge drives four stagger clock gates (``u_clock_control.u_stagger_0`` to ``_3``) placed near the root.
Gate *g* is enabled by ~``scan_en`` | *phase* [*g*], where *phase* is a one-hot ring on the ungated clock that is not scanned and loads group 0 whenever ``scan_en`` is 0, so every shift burst starts in a known phase.
Below the stagger gates there is exactly one level of functional clock gates, inferred by synthesis from register enables, with the test enable on ``scan_en``.
In test mode the ``reg_clk`` flops take their group's clock through a clock multiplexer.

Test
----

Every flop except the TAP, the reset synchronizers and the stagger phase ring is a scan flop (SDFHx1, which has only QN, so chains invert).
After global placement the flops are split into four groups interleaved by location and balanced in count, functional clock gates are cloned per group where their flops fall in several, and each group is stitched by location into four chains.
The 16 chains, four per group and none crossing a group, are within 5% of each other in length.
The chain check is the shift test of the scan design lecture notes (section "Scan Design, Design & test Procedure"), run on the final netlist through the stagger.
Memory BIST (interface document, section "Memory BIST") is simulated on the final netlist.

Floorplan
---------

The outline is a rectangle sized for 53% standard-cell utilization, which is standard-cell area (taps included, fill and decap not) over core area less macro area.
The utilization of a routed layout must lie within 1.5 points of 53%.
The routed cell area of the frozen RTL moves by a few percent from one layout to the next with repair and hold buffering (9,290 um2 with taps in run 05, 9,129 um2 in run 07), which is about one point, and a wider band would let a core pass that is visibly too large or too small for its cells.

Synthesis gives 7,537 um2 of cells, and the scan flops take that to 8,342 um2.
The routed cells and taps of the layout that froze the RTL came to 1.11 times the scan netlist (9,290 um2, run 05), so the core is 28,949 + 1.11 x 8,342 / 0.53 = 46,419 um2.
Its height is the lowest multiple of the 2.16 um row and track grid that keeps the die aspect at 1.3 or less, because a lower core gives the column between the banks more width.
That gives a core of 244.24 x 190.08 um (aspect 1.28) and, with 2.16 um on every side, a die of 248.56 x 194.40 um (48,320 um2).

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
     - Placed density (run 06)
   * - west bank
     - two memory columns, 70.5 um wide
     - band 0 over band 1, band 2 over the current row memory, mirrored so that their pins face east
     -
   * - column
     - 43.0 um between the banks, down to the south edge
     - search window, cost lanes, search control
     - 63.7% above the strip, 64.6% in it
   * - pocket
     - 16.5 x 84.0 um beside the current row memory, under band 2
     - intake, part of the cost lanes
     - 67.1%
   * - east bank
     - six memory columns, 126.8 um wide
     - frame stores 0 to 3 and two accumulator stacks (0 over 1, 2 over 3), in back-to-back pairs that share a pin channel
     -
   * - strip
     - 20.8 um along the south edge, west and east of the column
     - west: current block and intra cost, intake, part of the cost lanes; east: propagation, output, BIST, TAP
     - 64.0% west, 62.8% east

The search logic is planned in the column, next to the band pins, and the rest in the pocket and the strip beside its own pins.
The current block and intra cost, which read the current row memory, settle in the strip under it rather than in the pocket, which the intake takes.
The placer is given no region: the layout tool closes a placement region to every cell that is not its member, and a region that held the search logic to the column cost 560 to 590 ps of setup at placement (run 06), because the logic that joins the search to the rest was pushed to the column's edge.
Without it the search logic takes 84% of the column's cells and 75% of its foot, and every part of the floorplan is placed at 63 to 67%.
Pin channels are 4 um wide with no rows, and the pins climb to M5 to M7 over the memories.
The stream inputs and ``clk`` are on the west edge (M6), the output stream on the east edge (M6), and the register port, TAP and scan pins on the south edge (M5).

Signals use M1 to M7.
The grid has M1 and M2 rails, M5 and M7 straps over the whole core that also reach the memories' M4 supply pins, M6 ties, and an M8/M9 mesh over the bumps.
The bumps stand on one 50 um grid centred on the core, at (22.12 + 50 *i*, 20.04 + 50 *j*) um from the core corner for *i* = 0 to 4 and *j* = 0 to 3, and VDD and VSS alternate in both directions (VDD where *i* + *j* is even), so each rail has 10 bumps.
Static IR drop must stay within 3% per rail at 1.25 times the power of each workload, which is 2.4% at the measured power.
The memories count 4 mW (2048x39), 5 mW (256x256) and 3 mW (256x128) in the functional workload and 0.2 mW each in shift, at the slow corner, less what their Liberty views already give.

Clock tree
----------

The ``clk`` pin is at the middle of the west edge, and the four stagger gates (ICGx5, SLVT) are fixed at the west edge of the column level with it.
The tree below each stagger gate is built of SLVT buffers from BUFx4 to BUFx16f and held to 30 ps of its own skew.
The functional clock gates, which synthesis gives as ICGx1, are sized to ICGx3 in SLVT before the tree is built, because the delay of ICGx1 grows fast with its load and the tree builder hangs whole groups of flops on some gates and a buffer on others.
In run 05 that put the earliest sinks behind a gate with a buffer after it and the latest behind a gate that drove its flops itself, 43 ps apart.

The memory clock pins are taken off the tree and hung on the first group's tree, each through a feed buffer beside a tree net and a BUFx16f at the nearest row, wired to the pin on M6 and M7.
They are aimed at the registers' mean arrival, not 20 ps before it.
Clocking the memories 20 ps early cut the setup slack into the accumulator inputs, the same-word update, from 82 to 34 ps at the clock tree stage, while the hold slack on the memory inputs stayed at 79 to 81 ps because hold repair meets it either way (run 06).
The aim is set 10 ps below the registers' mean on global routes, because the long memory clock wires came out 3 to 30 ps later against the registers once routed and extracted.

Clock nets that reach no register or memory clock pin form the trunk and are routed on M6 and M7.
The trunk is given a rule of twice the width and spacing, but the router tapers every M6 and M7 segment of those nets to the default width (2,761 of 2,761 in run 06), so the trunk is routed at the default width.
That is enough for the limits: insertion is 290.1 ps against 350 ps and skew 73.9 ps against 80 ps over every ``clk`` sink with the derates, in func and shift, and the sign-off's clock slew at the register pins is 27 ps against 60 ps (run 07).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Band read to window register
     - 240 ps memory clock to output (derated), about 40 ps of wire, a 3:1 bank select, five 2:1 rotate levels and the window load multiplexer, about 560 ps with setup, against 915 ps
   * - Accumulator update
     - read register, 16-bit saturating add, forward multiplexer, 55 ps memory setup
   * - Stream inputs
     - 380 ps outside, registered next to the pins
   * - Stream outputs
     - 425 ps outside, registered and driven across the east bank
   * - Register port
     - 2.0 ns on ``reg_clk``
   * - TAP and scan pins
     - 40% of their clock
   * - Crossings and asynchronous inputs
     - one ``clk`` period (943 ps)
   * - ``rst_n`` into ``cur_tready``, ``ref_tready`` and ``out_tvalid``
     - 943 ps less 150 ps outside before the pin and the 425 ps output budget, 368 ps (258 ps at 833 ps)
   * - Search throughput
     - 2,400 lane-cycles a block (372 cycles at six lanes)
   * - Propagation throughput
     - 8 cycles a block a frame

Scan groups and chains
----------------------

The flow orders the scan flops along a path that winds across the strip and up and down the column, and deals them into the four groups in runs of about 100, so that every group spans the die and the groups interleave.
The register port flops stay in group 0, because in test mode their clock comes from group 0 through the test clock multiplexer.
A functional clock gate whose flops fall in several groups is copied once for each group, with the copy's clock on that group's stagger gate.
Each group is cut into four chains, and no chain begins or ends on the first stage of a synchronizer.
The first full layout (run 04) has 11,035 scan flops in groups of 2,758 to 2,759 and chains of 689 to 690 flops.
The group and chain map is a hand-off file of every build (``scan_chains.tsv`` in the views).

RTL freeze
----------

The RTL is frozen as of the first full layout.
A later change of the RTL needs a reason from a sign-off report, a review or a failing test, and is recorded in runs/.

At the frozen RTL the routed cells and taps take 9,290 um2 (run 05), so 53% standard-cell utilization gives a core of 28,949 + 9,290 / 0.53 = 46,480 um2.
The outline in section "Floorplan" is sized from the same figures.

Release 1.1 engineering change
------------------------------

Release 1.1 adds the offset limit (OFFSET_LIMIT in the interface document) as a functional change of the signed-off release 1.0 layout.
The RTL, testbench, memory models, scripts and constraints of release 1.0 stay as they are, so that ``make`` still rebuilds the 1.0 database and its sign-off still passes.
The RTL, model, testbench and test-case changes are one patch in ``eco/``, which make applies to a copy of the sources under ``build/``.

Logic
~~~~~

The limit travels with the strength, register for register, so it takes the same snapshot, record and slot order and the same clock gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - New registers
     - Loaded when
   * - register port, ``reg_clk``
     - ``offset_limit`` (8), reset 0
     - an acknowledged write to 0x20 outside a snapshot
   * - register port, ``clk``
     - ``snap_offset_limit`` (8)
     - the snapshot, with ``snap_strength``
   * - intake
     - ``snapshot_offset_limit`` (8), ``record_offset_limit`` (8)
     - with ``snapshot_strength`` and ``record_strength``
   * - propagation
     - ``pending_offset_limit`` (8), ``slot_offset_limit`` (4 x 8)
     - with ``pending_strength`` and ``slot_strength``
   * - output
     - ``offset_limit`` (8)
     - at the stream start, with ``strength``

The output unit compares the scaled value *S* x *d* >> 4 (17 bits, before negation) with 16 *M* and streams -16 *M* where *M* > 0 and the scaled value is larger.
The comparison sits beside the negation, between the ``scaled`` register and the output and skid registers, so the pipeline keeps its nine stages and the stream its timing.
Registers whose next state changes are the 80 new ones, the output and skid offsets (32), the read data (address 0x20 and the version) and the acknowledge (a write to 0x20 is a configuration write).

Layout
~~~~~~

1. The patched RTL is synthesized with the release 1.0 script and settings.
2. The release 1.0 final database takes the new netlist's logic for the changed registers: every register whose cone differs is given the new cone, register names match, and cells that no longer drive anything are removed.
3. Every start cell keeps its place and orientation. New cells are placed at the centre of the cells they connect to and legalized into free sites with every start cell locked.
4. Each new flop is a scan flop on the scan enable net of its siblings, and is clocked by the gate, group copy of the gate or leaf net of the release registers that share its gate in the new netlist, the one nearest to it. The register port's limit register is not gated, as STRENGTH is not, and stays in scan group 0 like every register port flop. A new gate, where a change needs one, takes the size, clock and test enable of a peer gate on its clock.
5. A new flop joins the chain of its group, between the two neighbours that add the least wire, among the chains that stay at least three flops under 1.05 times the shortest. No new flop goes at a chain's end.
6. Only the nets whose pins changed are routed again, incrementally. Fill, extraction and the release 1.0 repair stage follow, and then the release 1.0 final stage and views on the ECO database.

Risks
~~~~~

The new sinks sit behind functional gates, so their loads add insertion delay on branches that the tree did not balance for them.
Release 1.0 has 6 ps of skew margin, and its latest sink is a gate that drives its flops without a buffer.
The repair stage and ``make check-clocks`` give the insertion delay, the skew and the earliest and latest sinks of the patched layout in func and shift. A gate whose branch became the latest would get a copy of itself for the new flops, since a resized or buffered release gate changes the frozen clock tree.
The search logic's column and the strip under the current row memory are the fullest parts of the die (63 to 67% at placement), while the output and propagation logic lie in the east half of the strip.

Result
~~~~~~

The figures are from the release 1.1 flow run of run 08, on the release 1.0 database that the same commit rebuilds.

Synthesis of the patched RTL gives 47,923 cells and 11,286 registers, against 47,500 and 11,206 for release 1.0.
Resynthesis gives other gates in the cones of 6,215 of the 13,476 endpoints, although only the 138 endpoints of the change differ in function, so only those take new logic: the 80 new registers, the output and skid offsets, the read data and the acknowledge (eco/changed_registers).
Their cones hold 287 cells.
The equivalence check of sign-off proves the final netlist equal to the new netlist, which shows that no other endpoint changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells (fill, taps and memories aside)
     - 53,069
     - 53,423
   * - Cell area
     - 9,064 um2
     - 9,116 um2
   * - Standard-cell utilization (``make check-utilization``)
     - 52.24%
     - 52.53%
   * - Scan flops, chain lengths
     - 11,035, 689 to 690
     - 11,115, 689 to 720
   * - clk insertion delay and skew, func and shift
     - 290.1 ps, 73.9 ps
     - 290.2 ps, 73.7 ps
   * - Worst setup and hold of the flow's timing, four modes, SS and FF
     - +8.7 ps, +7.9 ps
     - +8.6 ps, +8.2 ps
   * - Worst setup and hold into the changed registers, func, SS and FF
     -
     - +136.6 ps, +19.0 ps

The change adds 518 cells and removes 164: the 80 scan flops, 287 cells of the new cones, 151 buffers and resized copies that repair gave the new cones on global routes, with every start cell untouchable, and the release logic of the replaced cones, which drives nothing once the new cones are in.
No start cell moves, and 1,075 nets have new wiring.
The new registers start beside their strength counterparts, the new logic at the centre of its placed neighbours, and the legalizer takes both to free sites with every start cell locked.
505 of the 518 new cells lie in the strip below the frame stores, beside the output, propagation, intake and register port logic, and 13 repair buffers lie in the column.
Each new register is clocked by the gate, group copy or ``reg_clk`` leaf net of a release register that shares its gate in the new netlist, the nearest one, so no gate is added and no gate is resized.
The new scan flops join the chain of their group that adds the least scan wire, with every chain kept at least three flops under 1.05 times the shortest, and the group and chain map is traced again from the scan inputs.
The release 1.0 repair stage found nothing to fix on the patched layout.
The clock tree is unchanged but for its 80 new sinks, and the latest and earliest sinks are those of release 1.0.

Sign-off
~~~~~~~~

The ECO has its own configuration, ``lookahead-eco-func`` and ``lookahead-eco-shift``, with the locked limits unchanged, the resynthesized netlist as the equivalence reference, and a frozen table that starts from the release 1.0 database and keeps ports, pins, pin order, outline, placement and the clock tree (new sinks and gates listed with their reason).
Its targets bound the cells added, the start cells moved (none) and the nets rerouted, from the size of the patch's cones (287 cells and 80 registers on 478 nets): at most 734 cells added, twice the cells of the cones and the new registers, so that each may take a buffer or a resized copy, no start cell moved, and at most 1,360 nets rerouted, twice the cones' nets with the scan and clock nets of the new registers (about 680), for the neighbours that the router takes up and lays again.
What stays frozen from release 1.0 is its RTL, bench and memory models (compared with the lock), the scripts and constraints that build its database, the ports, pins, pin order, outline and placement of every start cell, and its clock tree but for the new sinks.

Spare cells
-----------

Release 1.2 adds spare cells to the release 1.1 layout, so that a later change of a few gates and up to four flops anywhere in the logic can be made in the metal and via layers alone.
Which change that will be is not known, so the spares are spread evenly over every logic region and hold the functions that a metal fix commonly needs.
The spares are added as a change of the release 1.1 final database, and its netlist function, placement and clock tree stay as they are.

Groups
~~~~~~

A spare group holds 16 cells.
The counts follow from a change of up to four flops, each with two or three gates of next-state logic, a new clock enable, one long net and one short path that needs hold delay: the two nearest groups together give four flops, 18 logic gates, two clock gates, two buffers and two delay cells.

.. list-table::
   :header-rows: 1

   * - Function
     - Cell
     - Count
     - Inputs tied
   * - inverter
     - INVx2 (LVT)
     - 2
     - low
   * - two-input NAND
     - NAND2x1 (LVT)
     - 2
     - low
   * - two-input NOR
     - NOR2x1 (LVT)
     - 2
     - high
   * - AND-OR invert
     - AOI22x1 (LVT)
     - 1
     - low
   * - OR-AND invert
     - OAI22x1 (LVT)
     - 1
     - high
   * - exclusive OR
     - XOR2x1 (LVT)
     - 1
     - low
   * - buffer
     - BUFx12f (LVT)
     - 1
     - low
   * - hold delay
     - HB4xp67 (RVT)
     - 1
     - low
   * - scan flop
     - SDFHx1 (RVT)
     - 2
     - low (``CLK``, ``D``, ``SI``, ``SE``)
   * - clock gate
     - ICGx3 (SLVT)
     - 1
     - low (``CLK``, ``ENA``, ``SE``)
   * - tie-high, tie-low
     - TIEHIx1, TIELOx1 (RVT)
     - 1 each
     -

``flow/spare_group.tsv`` holds this table, and both the spare stage and the spare check read it.
The flop and the clock gate are the types that the design uses: SDFHx1 in RVT for every scan flop, and ICGx3 in SLVT for every functional clock gate after the clock tree stage.
The logic gates are x1, the smallest sizes that repair may use (the fractional sizes are kept out for congestion), and drive a local net of 20 to 30 um at the slow corner.
AOI22 and OAI22 also give AOI21, OAI21, NAND2 and NOR2, and two inverters give a pair for polarity or delay.
The buffer drives a net across the column (170 um) in 55 ps on M6 or M7 at the slow corner, and in about 95 ps with the flow's average wire, so a long net through a spare buffer is routed on M6 or M7.
The logic gates and the buffer are LVT, because a metal change cannot change a cell's threshold (the implants are base layers) and a fix on the design's paths at 1.06 GHz needs their speed, while SLVT would add leakage to cells that sit idle for the life of the chip.
The delay cell is there because LVT gates give little hold delay: two inverters and the buffer give about 23 ps at FF, while the stream input flops carry 23 to 62 ps of hold buffers, and HB4xp67 adds about 40 ps.

A group takes 8.91 um of row, or 2.41 um2.

Pattern
~~~~~~~

The group centres lie on a square lattice of pitch *a* = 14 um, turned by 45 degrees: the points at (2.16 + 14 *i*, 2.16 + 14 *j*) um from the die corner with *i* + *j* even, taken one pitch beyond the core on every side.
Every point of the plane lies within *a* of such a point, measured as Manhattan distance.
A lattice point that falls on a memory, a halo, a pin channel or off the core is moved to the nearest point of a standard-cell row when that is less than *a* away, and dropped otherwise.
Two points that end up within *a*/2 of each other are merged, and the one nearer its lattice place is kept.
The column, its foot, the pocket and the west and east strip all get points this way.

A group's cells go into the free sites nearest to its point, the largest first, and the fill there is removed.
Where the rows around a point are full, the group moves to the nearest place where a window of 4 um by 15 rows has one and a half times the group's row length free, in gaps that hold at least a two-input gate, so that the group stays together.
The soft blockages at the pin channel mouths count as taken, as the halos do, since the rows stop at the halos.

The distance of a logic cell to a group is taken between its centre and the group's centre, the mean of its spares' centres, and it must be at most 20 um to a group that holds every function.
The lattice alone gives at most 14 um, which leaves 6 um for groups that move off full rows.
The fullest place of the layout is the top of the pocket beside the current row memory, where the rows are full over about 12 by 12 um, and there the nearest group stands at the edge of the full rows.
The largest distance on the layout, the spare count by function and the spare share of the cell area are measured by ``make check-spares`` (section "Result" below).

Ties and names
~~~~~~~~~~~~~~

Every spare input is tied through the tie-high or tie-low cell of its group, and no input is floating or on a rail.
NAND, AOI, XOR, inverter, buffer and delay inputs are tied low and NOR and OAI inputs high, so that each gate's off transistors are in series.
The flop's clock, data, scan input and scan enable and the clock gate's clock, enable and test enable are tied low, so no spare is a clock sink, neither flop is in a chain, and the clock tree and chain map stay as they are.
Outputs are left open.
``make check-clocks`` counts a spare flop whose clock is on its group's tie-low net as no sink, and fails on any other register clock pin that no clock reaches.

Spare cells are named ``spare_g``\ *NN*\ ``_``\ *function*\ ``_``\ *k*, with the group number *NN* counted from the south-west corner, row of points by row of points, and the tie nets ``spare_g``\ *NN*\ ``_high`` and ``spare_g``\ *NN*\ ``_low``.
Every script finds them by the ``spare_g`` prefix.
Spare cells and tie nets are dont_touch, so that no later repair sizes, moves, buffers or uses them.

The spare map (``lookahead_spares.tsv`` in the release 1.2 views) lists each spare with its cell, function, group and place, and, for a flop, its scan group and the chain flop nearest to it in the chain map.
The scan group of a spare flop is that of the nearest scan flop, which is its placement group, since the flow deals the scan flops into groups by location.

Using a spare
~~~~~~~~~~~~~

A change made with spares may change the masks of M2 to M7 and V1 to V6, which carry every signal of the block.
Fins, gates, diffusion, implants, the local interconnect, V0, M1 and the power layers M8 and M9 (with V7 and V8) stay as they are, so each cell keeps its place, threshold and pins.
No signal of the block has wire on M1, so every spare pin is reached through V1 from M2.

A tie input of a used spare is freed by cutting its branch of the tie net, the M2 wire and V1 over that pin, and the new net is routed to the pin.
Where the tie net passes from that pin on to the group's other spares, the change routes those pins again in the same layers, so every unused spare stays tied.
An unused input of a used gate is tied to the level that its function needs, which can mean moving it to the group's other tie net: AOI21 from AOI22 takes ``B2`` to the tie-high net, and OAI21 from OAI22 takes ``B2`` to the tie-low net.

A used spare flop takes its clock from its scan group: from the leaf net of a functional gate of that group with the enable that the change needs, or from a used spare clock gate whose clock is taken from a net of that group's tree at the level of the functional gates, so that its insertion delay matches the flops around it.
A used spare clock gate takes its test enable from the scan enable net of the flops around it, as every functional gate does, or its flops would miss shift edges whenever the enable is low.
A flop that joins a gate of one of the latest sinks goes through a spare clock gate instead, because the load it adds to that gate delays the latest sink, and skew has about 6 ps of margin.
The flop's scan enable comes from the scan enable net of the flops around it.
It joins a chain of its scan group between two neighbouring flops: the scan input of the next flop is cut and taken from the spare's ``QN``, and the spare's ``SI`` from the net that fed that scan input, after any hold buffers on the link, so the link keeps its hold delay.
Links without hold buffers are preferred.
The chain chosen is the one of its group that passes nearest and stays within 5% of the shortest chain (every group has a chain of 689 or 690 flops against 723 at most), the group and chain map of the change is written again, and the chain flush test is run on it.
Every chain inverts once more for each flop, so the flush test takes the polarity from the new map.

The change is timed at SS and FF in every mode on extracted wires like the releases before it, and ``make check-clocks`` gives its insertion delay and skew in func and shift.
A short path through a spare at FF takes the group's delay cell, inverters or buffer for hold.

Stage
~~~~~

The spares go into the release 1.1 final database in a flow stage of their own (``make spares``, ``flow/spares.tcl``):

1. Every start cell is locked. The groups are placed on their pattern into free sites, and the fill under them is removed.
2. The tie nets are connected, and only those nets are routed, incrementally.
3. Fill, extraction and the release 1.0 repair stage follow, then the final stage and the hand-off views of release 1.2 (``make spare-views``).

The 1.0 and 1.1 scripts, constraints and databases stay as they are, and so do the locked RTL and testbench.
The release 1.1 synthesized netlist is the reference for equivalence, since the spares change no function.

Result
~~~~~~

The figures are from the release 1.2 flow run of run 09, on the release 1.0 and 1.1 databases that the same commit rebuilds.

The pattern gives 63 groups: 30 in the column, 3 in its foot, 8 in the pocket, 8 in the west strip and 14 in the east strip.
34 groups moved off full rows to the nearest place with room, by 0.5 to 8.5 um, and every spare lies within 3.96 um of its group's centre.
Every logic cell lies within 19.69 um of the centre of a full group, the largest at the full top of the pocket, and within 28.74 um of a second group.
The 126 spare flops take scan groups 0 to 3 from their nearest scan flops 26, 25, 30 and 45 times.

.. list-table::
   :header-rows: 1

   * - Cost
     - Release 1.1
     - Release 1.2
   * - Cells (fill, taps and memories aside)
     - 53,423
     - 54,431 (1,008 spares)
   * - Cell area
     - 9,116 um2
     - 9,267 um2 (spares 151.6 um2, 1.64%)
   * - Standard-cell utilization
     - 52.53%
     - 53.40%
   * - Leakage at the slow corner, whole block
     - 2.405 mW
     - 2.426 mW (spares 21 uW)
   * - Worst setup and hold of the sign-off modes, SS and FF
     - +8.6 ps, +8.2 ps
     - +8.6 ps, +8.2 ps
   * - clk insertion delay and skew, func and shift
     - 290.2 ps, 73.7 ps
     - 290.2 ps, 73.7 ps

No start cell moved, and only the 126 tie nets and the neighbours that the router took up were routed again.
The spares drive nothing, so no path, clock arrival or scan chain changed, and the release repair stage found nothing to fix.

Release 1.3 metal change
------------------------

Release 1.3 adds the offset-limited flag (STATUS[9] and CAPABILITY version 3 in the interface document) to the release 1.2 layout with its spares, in the signal metal and via layers alone.
No cell is added, removed, resized or moved, fill included.

Logic
~~~~~

The patched RTL has three new registers in ``u_qp_output``.
``skid_limited`` and ``output_limited`` carry the limit's compare result beside the offset in the skid and output registers, on the same enables, so that the flag can follow the beat that is taken.
``status_offset_limited`` is the flag, with a synchronous reset and a set that wins over the clear.

.. list-table::
   :header-rows: 1

   * - Register
     - Next state
   * - ``skid_limited``
     - ``limited``, when the skid register loads
   * - ``output_limited``
     - ``skid_valid ? skid_limited : limited``, when the output register loads
   * - ``status_offset_limited``
     - ``rst & (set | flag & !clear_request)``, with ``set = output_valid & out_tready & output_limited``

The register port takes the flag into STATUS bit 9 when the ``clk`` side takes a STATUS read (``cross_command[3:2]`` = 01), and sets read data bit 8 for CAPABILITY.
The change reuses nets of the release 1.2 netlist found from the cones of the changed registers in the patched netlist.
``net14542`` is the compare result ``limited`` of the output pipeline, and the output multiplexers already have ``skid_valid`` in both polarities (``eco_net_208``, ``net14505``).
STATUS bit 9 of release 1.2 is 0 for a STATUS read, and read data bit 8 is 0 for a CAPABILITY read, so in both cases the new term can be added by an exclusive OR or an OR without a priority.

Spares
~~~~~~

Three groups take the change: group 9 beside the output registers, group 4 beside the register port, and group 6 beside the compare, whose buffer drives the compare result to group 9.
The pin-level map is ``eco/offset_limited_spares.tsv``.

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
   * - ``spare_g06_buffer_0``
     - ``limited`` to the output registers (72 um)
     - ``net14542``
   * - ``spare_g09_flop_0``
     - ``skid_limited``
     - D ``limited``, clock ``u_qp_output._0376_`` (a skid register gate)
   * - ``spare_g09_inv_0``
     - ``!limited``
     - ``limited``
   * - ``spare_g09_aoi22_0``
     - ``output_limited`` next state
     - ``skid_valid``, ``!skid_limited``, ``!skid_valid``, ``!limited``
   * - ``spare_g09_flop_1``
     - ``output_limited``
     - clock ``u_qp_output._0379_`` (an output register gate)
   * - ``spare_g09_nor2_0``
     - ``out_tready & output_limited``
     - ``!out_tready`` (``u_qp_output._0440_``), ``!output_limited``
   * - ``spare_g09_nand2_1``
     - ``!set``
     - ``output_valid`` (``u_qp_output._0439_``)
   * - ``spare_g09_buffer_0``
     - ``!set`` to the register port (131 um)
     -
   * - ``spare_g04_inv_1``
     - ``!(rst & !clear_request)``
     - ``_08280_`` (``rst & !clear_request``, which clears the performance figures)
   * - ``spare_g04_oai22_0``
     - flag next state, ``(rst & set) | (flag & rst & !clear_request)``
     - ``!rst`` (``net10874``), ``!set``, ``!flag``
   * - ``spare_g04_flop_0``
     - ``status_offset_limited``
     - clock ``clknet_leaf_126_u_clock_control__07_``, a leaf of scan group 3 that clocks ``clear_request``
   * - ``spare_g04_nand2_0``, ``spare_g04_nor2_0``
     - ``flag & (cross_command[3:2] == 01)``
     - ``cross_command[2]`` (``u_register_port._270_``), ``!cross_command[3]`` (``u_register_port._036_``)
   * - ``spare_g04_xor2_0``
     - STATUS bit 9 into ``status_holding[9]``
     - its release 1.2 next state ``u_register_port._305_``
   * - ``spare_g04_aoi22_0`` (as AOI21, B2 to the tie-high net), ``spare_g04_inv_0``
     - read data bit 8 into ``read_data[8]``
     - its release 1.2 next state ``eco_net_649``, read data bit 9's ``eco_net_654`` and ``!cross_request`` (``u_register_port._043_``)

Every flop keeps the polarity of its register, since the flops have only ``QN`` and equivalence compares registers as they are.
The spare flops keep their names, and equivalence matches them to the new registers by function.
Each used flop joins chain 15, the scan group 3 chain of its clock: the two group 9 flops between ``skid_offset[7]`` and ``skid_offset[9]``, and the flag between ``u_clk_sync.data_out[0]`` and ``clear_request``, links without hold buffers.
The flag's flop takes the scan group of that link, group 3, although the release 1.2 spare map gives it group 1 after its nearest chain flop, so its clock and chain agree.
The flag takes the scan enable of its chain neighbours (``net9176``).
The group 9 flops take ``net10854``, the scan enable of the output valid and skid valid flops 8 um above them, because the net of their chain neighbours (``net10852``) has wire on M5.
Chain 15 grows from 704 to 707 flops, against 723 at most.
The stage traces every chain again after the edits and writes the chain map, and the flush test takes each chain's polarity from it.

Layers
~~~~~~

Every net that the change touches is routed again whole: the 16 new nets, the 20 nets of the release 1.2 layout that gain or lose a pin, and the five tie nets of the three groups that lose pins.
None of the nets of the release 1.2 layout among them has wire above M4, and M4 has the resistance of M5 (about 20 ohm/um), so the changed nets may use M2 to M4.
The two long nets run on M4 behind a group buffer, for about 36 ps of wire on the longer one against about 19 ps on M6, with about 490 ps of setup slack on its path.
The plan's rule for a long net through a spare buffer (section "Groups", M6 or M7) is set aside for them, because keeping M5 to M7 saves three metal and three via masks.
Each new via to a cell pin is kept inside the pin, so that the M1 mask does not change.
The masks of M2, M3, M4, V1, V2 and V3 change, and M1, M5 to M9 and V4 to V8 stay as they are.

A V1 via has an enclosure on M1, so each V1 via that the change adds or removes is a change of the layout's M1 geometry, although it lies inside a cell pin's own M1.
Of the 41 changed nets, 37 gain or lose such a via: 83 vias are new and 73 removed, each on a pin of its net (a spare's pin, a pin of the release 1.2 netlist that the change rewires, or a pin of a net routed again whole, whose via moved within the pin).
The other four keep their vias where they were: three take over the via of a tie net on the spare pin that they now reach, and one reaches a flop's scan input on the pin's own M2.
``make check-vias`` (``signoff/scripts/metal_vias.py``) compares every V1 via of the two layouts by place, holds each new or removed one to a pin of its net with its M1 enclosure inside the pin's M1, finds no M1 wire changed, and accounts for every pin of the pin map.
It writes the 37 nets and the three used flops as the frozen exceptions of the change's sign-off (``signoff/metal_frozen.toml``, ``make metal-frozen``), so that the sign-off's frozen check of M1 passes with those nets listed and no other.
``make check-masks`` shows the M1 mask, and every mask but those of M2 to M4 and V1 to V3, unchanged by comparing the GDS of both releases layer by layer.
Every other net keeps its wiring: the changed nets are routed in a copy of the layout in which all other nets are special nets, which the router only avoids, and their routes are put back into the layout.

Timing
~~~~~~

The set path starts at the ``out_tready`` port, with 40% of the period for its input delay, and crosses 131 um to the flag.
The flag's other paths, the output registers' and the register port's are register to register in ``clk`` or ``reg_clk``.
A short path at FF is fixed by a group's delay cell, inverters or buffer, or by the layer or path of a changed net, never by a new cell.

Result
~~~~~~

The figures are from the release 1.3 flow run of run 10, on the release 1.0, 1.1 and 1.2 databases that the same commit rebuilds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Cells (fill, taps and memories aside), cell area, utilization
     - 54,431, 9,267 um2, 53.40%
     - the same: no cell added, removed, resized or moved
   * - Spares used
     - none of 1,008
     - 16 in groups 4, 6 and 9
   * - Nets with new wiring, and their wire
     - 
     - 41 (16 new), 115 um on M2, 210 um on M3 and 326 um on M4
   * - Masks that change
     - 
     - M2, M3, M4, V1, V2, V3
   * - Worst setup and hold of the sign-off modes, SS and FF
     - +8.6 ps, +8.2 ps
     - +8.6 ps, +8.2 ps (the new paths +311.7 ps and +18.0 ps at least)
   * - clk insertion delay and skew, func and shift
     - 290.2 ps, 73.7 ps
     - 290.2 ps, 73.7 ps
   * - Reach of a logic cell to the centre of a full group
     - 19.69 um
     - 28.74 um, at (115.18, 2.29) um beside group 4
   * - Chain 15
     - 704 flops
     - 707 flops (chains 689 to 720)

The release repair stage found nothing to fix, so no miss needed a spare's delay cell, inverters or buffer.
A further change in the strip beside the register port takes its spares from groups 5, 13 or 14, up to 28.74 um away, or from the unused cells of group 4.

1.2 GHz grade
-------------

Release 2.0 is the release 1.3 function (OFFSET_LIMIT, the offset-limited flag, CAPABILITY version 3) with ``clk`` at 1.2 GHz (833 ps), laid out from synthesis in the outline of release 1.3 with the same pins and pin order, so that either grade takes the same place in the chip.
The 1.06 GHz releases stay as they are.
Figures of the grade's layout are from run 13 unless another run is named.

What differs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - 1.06 GHz (releases 1.0 to 1.3)
     - 1.2 GHz grade (release 2.0)
   * - ``clk`` in func, bist and capture
     - 943 ps
     - 833 ps
   * - Crossings and asynchronous inputs
     - 943 ps
     - 833 ps
   * - ``clk`` in shift, ``reg_clk``, ``tck``, uncertainty, stream port budgets outside the block
     - 2.5 ns, 5 ns, 20 ns; 28 ps setup and 8 ps hold; stream inputs 380 ps and output 425 ps
     - the same
   * - Test and scan pins in capture (40% of the period)
     - 377 ps
     - 333 ps
   * - RTL
     - release 1.3 (two patches)
     - release 1.3 and ``eco/speed_grade.patch`` (below); no port, register or latency change
   * - Synthesis
     - medium effort
     - high effort, which builds the cost lane sums as faster adders (run 12)
   * - Outline, pins, macros
     - 248.56 x 194.40 um, pins of release 1.3
     - the same, copied from the release 1.3 final DEF (``flow/release13_outline.def``)
   * - M7 straps
     - every 10.8 um
     - every 5.4 um
   * - Memory clock feeds
     - within 130 um of the memory's buffer
     - within 130 um, or 180 um where no nearer net brings the memory within 10 ps of its aim
   * - Clock balance on the routed layout
     - none
     - drivers of the earliest sinks and of the worst path's capture branch slowed by threshold voltage, before and after the repair stage
   * - Power in the functional workload
     - 74.7 mW
     - 84.3 mW (memories 4.53, 5.66 and 3.40 mW, scaled with the clock; run 13)

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

Every ``clk`` path has 833 ps less 28 ps of setup uncertainty, 805 ps, against 915 ps at 1.06 GHz: 110 ps less.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at 833 ps
     - What holds it
   * - Band read to window register
     - 240 ps memory clock to output (derated), the bank select, five rotate levels and the window load multiplexer: the plan of 1.06 GHz put this at about 560 ps with setup, but the worst path of run 13 takes 708 ps with setup (240 ps from the memory, 443 ps in eight gates, 26 ps setup), and the band memory is clocked 38 ps after the window register with the derates
     - unchanged RTL; +66.8 ps at SS in func (run 13)
   * - Accumulator update
     - read register, 16-bit saturating add, 55 ps memory setup; at 1.06 GHz a forward multiplexer came after the add, and the chip enable and write enable came from propagation's phase decode over 174 um
     - the patch registers the controls, address and addends a cycle early and loads the forwarded sum into the read register, so the update starts from one register and no decode reaches the memory pins (class at placement: -87.5 ps before; +88.0 ps into the accumulators in run 13)
   * - Cost lane adder tree
     - eight-pixel differences, four-operand sums and the SAD in one cycle each; the worst path of every 1.06 GHz release (+5.2 ps at 943 ps), which would miss by about 105 ps at 833 ps as built there
     - synthesis at high effort (run 12: cost lane class -77.2 ps at medium effort, -30.1 ps worst at high effort at placement) and scheduled skew on the routed layout (run 13: +23.6 to +30.1 ps)
   * - Intra cost sums
     - the neighbour and row sums of eight pixels feed the DC predictor and the cost in the next cycle
     - the patch registers each sum in halves (class at placement: -69.8 and -45.0 ps before; +37.7 ps into the intra cost in run 13)
   * - Stream inputs
     - 380 ps outside, so 453 ps inside less 28 ps of uncertainty, counted from the registers' mean clock arrival
     - unchanged RTL; the valid and user inputs pass a few gates into the intake's ready and error flags (``ref_tuser`` to ``status_format_error``, +69.1 ps in run 13)
   * - Stream outputs
     - 425 ps outside, so 408 ps inside less 28 ps of uncertainty
     - unchanged RTL; the data leave output registers, and ``out_tvalid`` is gated by the synchronized reset (``u_rst_sync.stage[1]`` to ``out_tvalid``, +65.7 ps in run 13)
   * - Output queue room
     - the read request into the accumulator chip enables took the queue's count, a two-bit add and a compare
     - the patch decodes the room by queue state
   * - Register port
     - 2.0 ns on ``reg_clk``
     - unchanged
   * - TAP and scan pins
     - 40% of their clock: 8 ns on ``tck``, 1 ns in shift, and 333 ps in capture (377 ps at 1.06 GHz), which also binds the register port in capture
     - unchanged
   * - Crossings and asynchronous inputs
     - one ``clk`` period, 833 ps
     - two-flop synchronizers and four-phase handshakes as at 1.06 GHz; the handshakes count cycles, not time
   * - Search and propagation throughput
     - 2,400 lane-cycles and 8 cycles a block
     - unchanged in cycles: the bench measures 372 cycles at six lanes and 8 propagation cycles on the patched RTL

RTL changes
~~~~~~~~~~~

``eco/speed_grade.patch`` is applied after the two patches of releases 1.1 and 1.3, to a copy of the sources.
Each change answers a path class of the release 1.3 RTL placed at 833 ps (run 12: -87.5 ps worst, -5,608 ps total at SS).

.. list-table::
   :header-rows: 1

   * - Module
     - Change
     - Path that calls for it
   * - ``propagate``
     - update valid, words, lanes and parts registered from the next phase's values, a cycle early; chip enable, write enable and address of the accumulators from those registers
     - accumulator ``ce_in``, ``we_in`` from ``source_slot``: 430 ps of decode and 400 ps of wire to the east bank, -87.5 and -43.1 ps
   * - ``propagate``
     - the forwarded sum is loaded into the read word, so the saturating adders start from one register; lane adders split with a carry-selected upper half
     - accumulator ``wd_in`` from ``update_lane_bottom`` (92 loads, add, forward multiplexer), -57.0 ps
   * - ``propagate``
     - last-block test registered a cycle early
     - part of the source read decode into the accumulator controls
   * - ``intra_cost``
     - neighbour sums and row sums registered in halves, added by the predictor and the cost
     - ``left_sum_q`` from ``block_q`` (618 ps of logic), -69.8 ps; ``row_sum_q`` (674 ps), -45.0 ps
   * - ``qp_output``
     - queue room decoded by queue state
     - ``stream_read`` into the accumulator chip enables
   * - cost lanes
     - none; synthesis at high effort
     - ``quad_sum_q``, ``part_sum_q``, ``sad`` as ripple chains at medium effort, -33.2 to -77.2 ps

The locked bench, model and cases pass on the patched RTL in every test (``tb/README.rst``, section "Release 2.0, the 1.2 GHz grade").

Clock tree
~~~~~~~~~~

The tree is built as at 1.06 GHz: the four stagger gates, SLVT buffers from BUFx4 to BUFx16f held to 30 ps of their own skew, functional gates sized to ICGx3, and the memories hung on the first group's tree through a feed buffer and a BUFx16f at the nearest row.
The limits are the same absolute figures (insertion at most 350 ps, skew at most 80 ps over every ``clk`` sink with the derates), and the derates alone part a sink's early and late arrival by 35 to 42 ps, so the routed sinks must lie within about 40 ps of each other without derates.
Two steps differ:

- A memory whose best feed net within 130 um leaves it more than 10 ps from its aim may take a net up to 180 um away. In run 12 ``u_accumulator_3`` read 297.8 ps against an aim of 281.7 ps on global routes from the best net within 130 um, and came out the latest sink of the routed layout. With the longer reach it reads 277.0 ps on global routes (run 13), and ``u_accumulator_1`` also takes a longer feed. Once routed and extracted the memories arrive at 258.0 to 277.7 ps against a register mean of 271.4 ps, so the global-route reading was off by up to about 30 ps either way, and the balance below takes up the early ones.
- ``flow/clock_balance.tcl`` reads the routed layout at SS in func and gives the driver of the earliest sink's clock net, or a driver further up its branch, the next slower threshold voltage, while the skew with the derates falls, down to 66 ps. It then does the same on the capture branch of the worst register-to-register setup path, while that slack rises, the worst slack of every func path (ports and resets too) does not fall, and the skew stays within 66 ps or what the first step left. A threshold swap keeps the footprint and pins, so no cell moves and no wire changes. It runs before the repair stage and once more after it, since the repair's routing moves clock wires too (in an earlier draw of run 13 a rerouted leaf net made another sink the latest, 4.2 ps later), and hold is judged after each at both corners, with the modes that miss repaired.

In run 13 the balance took the skew from 81.5 to 67.6 ps with eight swaps on five drivers (a leaf buffer that drove one register 30 ps early, a group root buffer and three memory clock buffers), and the worst register path from +23.6 to +30.0 ps with two swaps on cost lane capture branches, where the worst path had launched 10.4 ps after its capture clock.
The second balance found nothing more to do, and the final layout reads 67.5 ps of skew (29.0 ps without derates) and 306.2 ps of insertion in func and shift.

The trunk keeps the rule of twice the width and spacing on M6 and M7, which the router tapers to the default width, as at 1.06 GHz.
The nets that take the rule are the trunk and the memories' feed and pin nets: 351 nets with 12,965 um of wire in run 13, and every M6 and M7 wire segment of them in the final DEF (1,664 of 1,664) is tapered.
The longest register-tree trunk nets have 17.6 to 18.5 ps of wire delay and the accumulator memories' pin wires 36 to 38 ps, which the feed choice and the balance count.
The limits are met with the trunk at the default width (run 13), so no rule that holds was sought.

IR drop
~~~~~~~

The memories' figures scale with the clock to 4.53, 5.66 and 3.40 mW in the functional workload, and the logic's switching power with it, so the functional workload rises from 74.7 mW to about 84.4 mW.
The drop scales with the power: 2.07% at 74.7 mW becomes about 2.35% at 84.9 mW, and the first layout of run 12 read 2.48% of VSS drop at the south edge on the 1.06 GHz grid, over the 2.4% limit.
M7 straps every 5.4 um in place of 10.8 um halve the resistance of the layer that carries the current from the M8 mesh to the M5 straps.
The sign-off of run 13 measured 84.3 mW, with 1.64% worst drop on VDD and 1.99% on VSS, and 12.7 mW in shift with 0.31% and 0.35%.
The bumps on M8 and M9 stay at a 50 um pitch.

Floorplan, hold, spares and modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline, macro places and orientations, pin places and pin order are those of release 1.3; the grade's sign-off holds ports, pins, pin order and outline to the release 1.3 final DEF.
The patched RTL at high effort gives more cells: utilization is 53.80% in run 13 (53% within 1.5 points), against 53.40% in release 1.2.
SLVT takes 16.78% of cells (at most 28%), against 11.9% in release 1.0 (run 07), since the repair meets the shorter period with faster cells; the first draw of run 13, whose flow constraints still timed the resets too tightly, had 19.3%.
Hold cells take 1.39% of cell area by ``make check-hold``, which counts the spares' delay cells (at most 8%), and hold at FF is met by the repair stage in every mode (worst +5.1 ps in shift at FF, run 13).
Spares are added by the release 1.2 stage and group table between routing and repair: 63 full groups, 1.62% of cell area, every logic cell within 16.51 um of a full group's centre.
The modes are those of the 1.06 GHz releases with ``clk`` at 833 ps in func, bist and capture; shift stays at 2.5 ns with the four stagger groups.
The flow's own constraints (``constraints/grade_flow.sdc``) time the register port on ``reg_clk`` as func and bist do and on ``clk`` as capture and shift do, count the zero delay of ``rst_n`` and ``trst_n`` from the clock edge as func and bist do, and cut the combinations that no sign-off mode has, so the flow's worst path is the func worst (+29.9 ps in run 13).

Power recovery
--------------

Release 2.1 is release 2.0 with the logic's share of the functional power brought down by at least 10% at the same period, outline, pins and pin order, so that it takes release 2.0's place in the chip.
Its limit is 81.0 mW in the functional workload at SS, with the memories counted at 4.53 mW (2048x39), 5.66 mW (256x256) and 3.43 mW (256x128) each, 52.25 mW together, and 0.2 mW each or more in shift.
Every other target of release 2.0 holds and is measured as there.
The breakdown that the measures answer is that of run 14 (``make grade-power-breakdown`` on the release 2.0 layout); ``make power-breakdown`` gives the same tables for release 2.1.

Memory figures
~~~~~~~~~~~~~~

The sign-off's power check takes each memory's Liberty power in the workload and adds the figure of the power file.
Release 2.0 added 1.10 mW to each 2048x39 and 2.23 mW to each 256x256 over a Liberty figure of 3.43 mW read in run 12, and nothing to the 256x128, but its final layout reads 3.354 mW for every memory, so the memories counted 4.454, 5.585 and 3.354 mW each, 51.34 mW together, and the logic with the memories' output wires 32.95 mW (run 14).
Release 2.1 adds 1.18, 2.31 and 0.08 mW (``signoff/power_recovery_func.toml``), so that each memory counts 4.534, 5.664 and 3.434 mW, 52.30 mW together, and the 81.0 mW limit leaves the logic with the memories' output wires at most 28.70 mW, 4.25 mW (12.9%) below release 2.0.
The limit was set from a logic share of 32.04 mW at the memories' nominal figures; with release 2.0's memories counted as its power file counted them (51.34 mW), its logic took 32.95 mW, and 10% of that is 3.3 mW, so the limit asks a little more than 10% of the logic as release 2.0 measured it.
In shift every memory's Liberty figure (0.41 mW) is above 0.2 mW, and nothing is added.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Part (release 2.0, functional workload)
     - mW
   * - Clock buffers with their wires and sink pins
     - 7.74
   * - Functional clock gates (1,309 ICGx3 at SLVT)
     - 2.43
   * - Register clock pins, of which the cost lanes' 5,022 flops 4.67
     - 7.25
   * - Register data, of which the cost lanes 3.81
     - 5.32
   * - Logic of the cost lanes
     - 6.57
   * - Logic of the search window, and of every other unit
     - 1.63 and 1.13
   * - Memory output wires
     - 0.86
   * - Leakage of the logic, in the figures above (SLVT cells 0.995)
     - 1.13

The search runs 94.7% of the workload's cycles, the propagation passes about 4.7%, and the rest is idle.
During the search the window, the lanes and the search control work every cycle, the current block and intra cost once a block; during the passes propagation and the output work; the intake takes rows in both, and the BIST and TAP wait throughout.
The clock gates stop 32.3% of all register cycles, but none of the cost lanes', whose four stages load every cycle.
A lane's result is kept only when its candidate lies in the frame and the search range: 42% of lane cycles in the workload, the rest being masked candidates at the frame's edges and the fill, turn and idle cycles.

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Measure
     - Part that calls for it
     - Estimated saving
     - Cost
   * - Each of the four cost lane stages of all six lanes clocked through a gate of its own, opened when some lane keeps the candidate that the stage loads (``eco/power_recovery.patch``)
     - lane clock pins 4.67 mW, the 181 leaf buffers that drive only lane flops 2.20 mW, lane register data 3.81 mW and lane logic 6.57 mW, 58% of whose cycles serve no result
     - about 2.7 mW of clock pins, 1.3 mW of leaf buffers and 2 to 4 mW of data and logic behind the first stage, less what a stage loads for a masked lane beside a kept one and the gates themselves
     - four gates and four keep flops; each gate's enable is a flop; the lanes' flops sit one gate deeper in the tree, as every other gated flop does, and the tree below the gates needs buffers of its own; no change of latency, ports or registers
   * - Functional clock gates at LVT, kept where no sink then arrives later than the latest did and the skew does not rise
     - clock gates 2.43 mW, 1.74 mW of it internal power of SLVT cells
     - 0.97 mW on the release 2.0 database
     - about 5 ps more insertion and up to 10 ps more skew before the clock balance on the release 2.0 database; no area change
   * - Data cells at the slowest threshold that keeps 20 ps of flow setup slack through them, ports' cones aside
     - leakage of the SLVT cells 0.995 mW and their internal power
     - about 1.0 mW (1.27 mW at 10 ps on the release 2.0 database)
     - setup slack of the changed paths down to 20 ps before the repair stage; hold only improves; no area change
   * - Not taken: clock buffers at LVT
     - clock buffers 7.74 mW
     - about 1.1 mW
     - insertion 353.6 ps and skew 98.8 ps on the release 2.0 database, over both limits
   * - Not taken: clock gates at a smaller size
     - clock gates 2.43 mW
     - 0.19 mW
     - a move of every gate, for little

The lane gates are ``clock_gate`` wrappers in ``search_control``, one per stage, one level below the stagger gates as every functional gate, with their test enable on ``scan_en`` from the placement stage on, so that every lane flop shifts in its group in shift.
In capture a lane stage is clocked only when its keep bit was loaded as 1, which the capture mode times as it times every functional gate.
Keep bit k is the OR of the lanes' ``pipe_valid_q`` bits, registered one stage ahead of the stage that it opens, so that the first stage loads exactly the windows of the command whose candidate some lane keeps and each later stage the result of the one before.
A lane that is masked beside a kept one loads a result that the compare tree masks by its own valid bit as before, and a stage that holds keeps its last result, which reaches the compare tree only behind a valid bit of 0.
One gate per stage serves the six lanes, in place of one per lane stage, to keep the gates and the tree below them small: a first layout with 24 lane gates (96 with their copies per scan group) had 368 more clock buffers and 2,026 more hold buffers, most on scan inputs, than release 2.0, and 54.96% utilization against at most 54.5% (run 15). The cost is the few strips at a frame's edge where some lanes of a strip are masked and others kept.

The threshold steps are a stage of their own (``flow/recover.tcl``, with ``flow/recover_clock.tcl`` for the clock gates) between the spares and the repair stage, on the routed layout; a threshold swap keeps the footprint and pins, so no cell moves and no wire changes, and the repair stage then times every mode at both corners, repairs what misses and balances the clock as in release 2.0.
The gates behind the input ports keep their thresholds, because the repair pads the register port inputs for hold in shift at FF out of the same paths' setup in capture at 333 ps.
IR drop falls with the functional power and is unchanged in shift, whose lanes shift every group cycle as before.

Result
~~~~~~

Run 15 gives the layout of release 2.1: 76.44 mW in the functional workload at SS by the sign-off's power check, with the memories counted at 52.30 mW, so the logic with the memories' output wires takes 24.14 mW, 8.81 mW (26.7%) below release 2.0.
The lane gating carries the limit: on an earlier layout with a gate per lane stage and the data thresholds changed, but every clock gate left at SLVT, the sign-off read 78.83 mW.
1,247 of 1,278 clock gates stayed at LVT with the skew falling from 69.3 to 65.7 ps before the balance, and 13,611 data cells took a slower threshold, which leaves 5.37% of cells at SLVT (16.78% in release 2.0).
The cost is in area: utilization is 54.43% against 53.80%, from more hold cells on the scan inputs of the gated lanes and the tree below the lane gates, within the limit of 54.5% only with hold padded on extracted wires and the spare groups 15 um apart.
Setup at SS is +12.4 ps and hold +3.0 ps by the sign-off, worst of every mode (runs 15 and 16), against +35.1 and +2.8 ps in release 2.0, because the threshold step spends the setup slack that release 2.0 left.
Run 16 signs that layout off in both workloads from a clean checkout and breaks it down by class against release 2.0: in func the clock network takes 12.66 mW (17.45 mW in release 2.0), the register data 3.87 mW (5.32), the cost lanes' logic 4.40 mW (6.57) and the logic's leakage 0.47 mW (1.13), and the clock gates stop 54.9% of the lanes' register cycles (none in release 2.0).
The shift workload draws 11.95 mW (12.73 mW in release 2.0), and the IR drop is at most 1.81% of the supply in func and 0.32% in shift.

