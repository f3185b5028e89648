Interface
=========

The lookahead engine has three functional clock domains (``clk``, ``reg_clk`` and ``tck``) and one reset for each.
Every port listed here is a scalar or a packed vector at the top module ``lookahead``.
Data ports are sampled and driven on the rising edge of their clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     -
     - west
     - main clock, 943 ps (2.5 ns in shift)
   * - ``rst_n``
     - in
     - async
     - west
     - reset of the ``clk`` domain, active low
   * - ``cur_tdata[127:0]``
     - in
     - clk
     - west
     - current frame pixels, 16 a beat, pixel *k* in bits 8k+7:8k
   * - ``cur_tvalid``, ``cur_tready``
     - in, out
     - clk
     - west
     - AXI4-Stream handshake of the current frame stream
   * - ``cur_tuser``
     - in
     - clk
     - west
     - first beat of a frame
   * - ``cur_tlast``
     - in
     - clk
     - west
     - last beat of a row
   * - ``ref_tdata[127:0]``, ``ref_tvalid``, ``ref_tready``, ``ref_tuser``, ``ref_tlast``
     - in, in, out, in, in
     - clk
     - west
     - previous frame stream, same format
   * - ``out_tdata[31:0]``
     - out
     - clk
     - east
     - one QP offset a beat
   * - ``out_tvalid``, ``out_tready``
     - out, in
     - clk
     - east
     - AXI4-Stream handshake of the output stream
   * - ``out_tlast``
     - out
     - clk
     - east
     - last block of a frame
   * - ``reg_clk``
     - in
     -
     - south
     - register port clock, 5.0 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - async
     - south
     - reset of the register port, active low
   * - ``reg_req``, ``reg_ack``
     - in, out
     - reg_clk
     - south
     - request and acknowledge
   * - ``reg_write``
     - in
     - reg_clk
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - reg_clk
     - south
     - byte address of a 32-bit register
   * - ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - in, out
     - reg_clk
     - south
     - write and read data
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - tck
     - south
     - IEEE 1149.1 test access port, 20 ns
   * - ``test_mode``
     - in
     - static
     - south
     - 1 in capture and shift
   * - ``scan_en``
     - in
     - clk
     - south
     - 1 in shift
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - clk
     - south
     - scan chain inputs and outputs, chain *c* in bit *c*

The RTL declares the scan ports and ties ``scan_out`` low.
The chains are stitched after placement (see the group and chain map of each build).

Frame format
------------

A frame is a quarter-resolution luma picture of width *W* and height *H* pixels (8 to 480 by 8 to 272) that are taken from the FRAME_SIZE register.
Each row is sent as ceil(*W*/16) beats, and pixel column 16 *b* + *k* of a row is byte *k* of beat *b*.
Bytes at columns *W* and beyond in the last beat of a row are ignored.
The current frame stream carries frame *n* and the previous frame stream carries frame *n* - 1, with the same size, row for row.
``tuser`` is 1 on the first beat of a frame and ``tlast`` is 1 on the last beat of every row.
The block grid is *WB* = ceil(*W*/8) by *HB* = ceil(*H*/8) blocks, at most 60 by 34 (2,040 blocks).

The engine takes in the frame by counting beats against the frame size.
A beat whose ``tuser`` or ``tlast`` disagrees with that count sets the sticky format error in STATUS and is otherwise taken as counted.
Beats that arrive while the intake waits for the first beat of a frame and carry ``tuser`` = 0 are accepted and dropped, and they also set the format error.
This holds on each stream alone: the previous frame stream waits for a first beat whenever it is not taking the rows of a frame, and before the first beat of each frame.
The format error (STATUS[8]) is set at the ``clk`` edge at which the beat is taken.

Flow control on the two input streams is independent.
``cur_tready`` and ``ref_tready`` are 0 while the ``clk`` domain is in reset, while memory BIST runs, and whenever the row that the next beat belongs to has no free place in the engine's memories, but for the beats that are dropped.
Rows of the current frame are taken one block row at a time (eight rows, 8 x ceil(*W*/16) beats) while the last block of the block row before is searched.
Rows of the previous frame are taken up to 32 rows ahead of the block row being searched.
The previous frame's rows of frame *n* + 1 are taken only once the search of frame *n* has read its last reference row.

Output stream
-------------

The output stream carries one beat for every block of a frame, in raster order, and ``out_tlast`` is 1 on the beat of the last block.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - QP offset, two's complement, in units of 1/256 QP
   * - 26:16
     - block index, *by* x *WB* + *bx*
   * - 31:27
     - 0

The offset is never positive.
From release 1.1, a frame whose record holds an offset limit *M* > 0 (OFFSET_LIMIT[7:0], in 1/16 QP) streams every offset below -16 *M* as -16 *M*, and every other offset unchanged.
With *M* = 0 the stream is that of release 1.0, beat for beat and cycle for cycle.
For example, *M* = 0xFF limits the offsets to -4,080 (0xF010 in bits 15:0), and a saturated offset of -32,768 is then streamed as -4,080 too.

``out_tvalid`` is 0 while the ``clk`` domain is in reset.
Once ``out_tvalid`` is 1, the beat stays unchanged until it is taken.
A frame is streamed only when three later frames have been searched, or when an end-of-sequence request drains the window.

Register port
-------------

The register port runs on ``reg_clk``.
The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds all four until it sees ``reg_ack``.
``reg_ack`` is 1 for exactly one ``reg_clk`` cycle, and a transfer completes in that cycle.
For a read, ``reg_rdata`` is valid in that cycle and 0 otherwise.
The host may start the next transfer in the cycle after ``reg_ack`` by keeping ``reg_req`` at 1.
``reg_ack`` stays 0 while ``reg_rst_n`` is asserted or the port is leaving reset.

A write to FRAME_SIZE, REFRESH, STRENGTH or OFFSET_LIMIT that meets a configuration snapshot waits for the end of the snapshot.
A write to CONTROL and a read of STATUS, PERF_BLOCK or PERF_PROPAGATE cross into the ``clk`` domain and are acknowledged only once the ``clk`` domain has taken them.
They wait while the ``clk`` domain is in reset.
Such a transfer is taken exactly once, before or after a reset of ``clk`` that it meets, and is answered with what it was taken with, so a read returns the value at the ``clk`` edge that took it, never a value of the logic in reset.
Counted from the first rising edge of ``reg_clk`` that samples ``reg_req`` at 1, every transfer that does not cross is acknowledged within three ``reg_clk`` cycles (nine for a configuration write that meets a snapshot), and one that crosses within five while the ``clk`` domain is out of reset.

Register map
~~~~~~~~~~~~

Addresses are byte addresses. A read of an address that is not listed returns 0, and a write to it is acknowledged and ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CAPABILITY
     - RO
     - 0x0000_030\ *L*
     - [3:0] number of cost lanes *L*; [15:8] version, 3 from release 1.3 (2 in release 1.1, 1 in release 1.0)
   * - 0x04
     - FRAME_SIZE
     - RW
     - 0x010E_01E0
     - [8:0] width *W* in pixels; [24:16] height *H* in pixels
   * - 0x08
     - REFRESH
     - RW
     - 0x0000_0000
     - [5:0] refresh column *P*; [8] sweep enable
   * - 0x0C
     - STRENGTH
     - RW
     - 0x0000_0020
     - [7:0] strength, unsigned with four fraction bits (2.0)
   * - 0x10
     - CONTROL
     - WO
     -
     - [0] end of sequence; [1] clear the format error, the offset-limited flag (from release 1.3) and both performance figures
   * - 0x14
     - STATUS
     - RO
     - 0 after ``rst_n``
     - [2:0] frames from the start of their search to the start of their stream; [3] drain in progress; [4] search busy; [5] size change pending; [6] BIST running; [8] format error; [9] offset limited, added in release 1.3 (see "Offset-limited flag")
   * - 0x18
     - PERF_BLOCK
     - RO
     - 0
     - [15:0] largest number of ``clk`` cycles between the search starts of two consecutive blocks of one block row, held at 0xFFFF beyond 16 bits
   * - 0x1C
     - PERF_PROPAGATE
     - RO
     - 0
     - [15:0] largest number of ``clk`` cycles between two consecutive blocks of one propagation pass, held at 0xFFFF beyond 16 bits
   * - 0x20
     - OFFSET_LIMIT
     - RW
     - 0x0000_0000
     - [7:0] offset limit *M* in units of 1/16 QP, unsigned (0x20 is 2.0 QP); the streamed offset is never below -16 *M* in units of 1/256 QP. 0 leaves the offsets unlimited. Added in release 1.1.

Read-only fields ignore writes, and unused bits read 0.
A width outside 8 to 480 or a height outside 8 to 272 is taken as the nearest bound when a frame starts.
CONTROL bits are one-shot requests and read 0.
A write with both CONTROL bits clear is acknowledged without crossing.

Configuration snapshot
~~~~~~~~~~~~~~~~~~~~~~

When the first beat of a frame reaches the intake, the ``clk`` domain takes a snapshot of FRAME_SIZE, REFRESH, STRENGTH and OFFSET_LIMIT before the beat is accepted, and keeps it as that frame's record.
The frame's refresh column is *P* and its sweep enable is REFRESH[8] at the snapshot.
After each snapshot *P* becomes *P* + 1, or 0 where *P* + 1 is ceil(*W*/8) or more, with *W* the FRAME_SIZE width clamped to 8 to 480.
A register write and a snapshot that meet are ordered, as the ports show it:

* a configuration write whose ``reg_ack`` ends before the first beat of a frame is presented (``cur_tvalid`` and ``cur_tuser`` at 1) is in that frame's record;
* a configuration write whose ``reg_ack`` comes after that beat is accepted is not in it, and applies to the next frame;
* a write between the two may fall on either side, but the writes in a record are always those up to some point in acknowledge order, so two writes (STRENGTH, then OFFSET_LIMIT) can be split by a snapshot and never taken in the reverse order;
* a configuration write that meets a snapshot is acknowledged within 9 ``reg_clk`` cycles of its request, since the snapshot holds the registers for at most 5 ``reg_clk`` cycles at the clock rates of section "Clocks" of the specification.

FRAME_SIZE is taken into a frame's record only when the window is empty.
A frame is in the window from the ``clk`` edge at which the intake admits it, after its snapshot and before its first beat is accepted, until its stream starts.
A frame admitted while the window holds frames keeps the size of the window, and STATUS[5] is then set, until the next frame is admitted, if the size at that frame's snapshot, taken to its bounds, differed from the window's.
A new size therefore applies to the first frame after an end-of-sequence request has drained the window, or after a reset of ``clk``.
Note that a frame whose snapshot was taken but which was not yet admitted when the end-of-sequence request is taken belongs to the next sequence and keeps that snapshot, its size and offset limit included.
To change the configuration for a new sequence, the host writes it before the first beat of the new sequence is presented.

End of sequence
~~~~~~~~~~~~~~~

Writing CONTROL[0] asks the engine to finish the sequence.
It applies to every frame that the intake admitted no later than the ``clk`` edge at which the ``clk`` domain takes the request.
Once those frames are searched, the window is drained: the remaining frames are streamed oldest first, with two, one and then no propagation passes for a full window.
The intake admits no frame from the time the request is taken until the window is empty.
The window is empty once the stream of its last frame has started, so the next sequence can start while that stream still waits on ``out_tready``.
A request with an empty window and no frame in progress completes at once.

Offset-limited flag
~~~~~~~~~~~~~~~~~~~

Added in release 1.3.
STATUS[9] tells rate control that the offset limit has acted, without reading the offsets.
It is sticky, in the ``clk`` domain, and follows these rules on port events:

* It is set at the ``clk`` edge at which an output beat is taken (``out_tvalid`` and ``out_tready`` at 1) whose offset was limited: the frame's record holds *M* > 0 and the block's offset before the limit was below -16 *M*, so that the beat carries -16 *M*.
  A beat whose offset was exactly -16 *M* before the limit carries the same word and does not set it, nor does any beat of a frame whose record holds *M* = 0.
  A limited offset that waits in the output, while ``out_tready`` is 0, sets nothing until its beat is taken.
* It is cleared by a write of CONTROL with bit 1 set, at a ``clk`` edge after ``reg_req`` of the write rises and before its ``reg_ack``, and by ``rst_n``.
  It is the only change that the write makes to it: bit 0 of the same write (end of sequence) does not clear it, nor does a drain.
* A set and a clear that meet at one ``clk`` edge leave it set, as for the format error: the set wins.
* A read of STATUS returns the flag as the ``clk`` domain holds it at the edge at which it takes the read, which lies after ``reg_req`` of the read rises and before its ``reg_ack``.
  So during a frame that streams limited offsets, a read returns 1 if a limited beat was taken before its ``reg_req`` rose, and 0 if none was taken since the last clear (or reset) acted until its ``reg_ack``; a beat taken between the two may fall on either side.
* It is kept across frames, through the drain of an end-of-sequence request and across the end of a sequence, until a clear or a reset of ``clk``.
  ``reg_rst_n`` alone leaves it as it is, and ``rst_n`` clears it to 0 (it reads 0 in the first STATUS read after the reset, unless a limited beat was taken since).

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures 0b0001.
``trst_n`` resets it asynchronously to Test-Logic-Reset, with ``tck`` running or stopped.
There is no boundary scan register and no IDCODE, so BYPASS is selected after reset.
Data registers shift least significant bit first, from ``tdi`` toward ``tdo``, and ``tdo`` changes on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - BIST_CONTROL
     - 0b0010
     - 1 bit, start. Update-DR writes it, Capture-DR reads it back, Test-Logic-Reset clears it, at once through ``trst_n`` and at the next rising edge of ``tck`` when reached through ``tms``.
   * - BIST_STATUS
     - 0b0011
     - 145 bits, read only, captured in Capture-DR
   * - BYPASS
     - 0b1111 and every other code
     - 1 bit, captures 0

BIST_STATUS holds, from bit 0: done; then one fail bit for each memory; then the first failing address of each memory, 11 bits each, in the same order.
The memory order is frame store 0 to 3, accumulator 0 to 3, band 0 to 2 and the current row memory.
An address of a 256-word memory is zero-extended.
Until BIST has finished, the fail bits and addresses read 0 and done reads 0.

Memory BIST
~~~~~~~~~~~

A rising start bit (0 to 1 on Update-DR of BIST_CONTROL) starts March C- on all twelve memories in parallel, while ``test_mode`` is 0.
The start is seen in the ``clk`` domain after a two-flop synchronizer.
After a reset of ``clk`` a start is accepted only once the synchronized start has been seen at 0, so a start bit left at 1 from an earlier run does not start BIST again.
The run takes about 20,500 ``clk`` cycles: March C- (up or down w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up or down r0) with solid all-0 and all-1 data, on 2,048 words for the frame stores and 256 for the others, each memory stopping at its own size.
While it runs, the functional units do not use the memories, and both input streams are stalled.
The results stay until the next start or a reset of ``clk``.
Either sets done to 0 at once.
A start clears the fail bits and addresses and runs March C- at once, whatever ``tck`` does after the Update-DR, and STATUS[6] is 1 from the start to the end of the run.
A reset of ``clk`` leaves them as they are, and the TAP reads them only while its synchronized done is 1, so a Capture-DR of BIST_STATUS reads either the results of the last run with done at 1 or all zeros.
BIST overwrites the memories, so the host runs it only with the window empty, and ends the sequence before it.

Ordering rules
--------------

Where two requests can meet on one address or resource, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - Intake write and search read on one band bank
     - The search read goes first. The write waits for a cycle in which its bank is not read, so results never depend on the stream timing.
   * - Register write and frame-start snapshot
     - A write acknowledged before the snapshot starts is in it. A write that arrives during it waits, and applies to the next frame.
   * - ``out_tready`` low and the next frame's search
     - The search writes block *b* of the new frame into the oldest slot only after the output has read every block of the accumulator word of *b* (blocks 8 floor(*b*/8) to 8 floor(*b*/8) + 7), so a stall delays the search and never changes a result.
   * - End-of-sequence request and a frame start
     - A frame that the intake admitted no later than the edge at which the request was taken belongs to the ending sequence. The intake admits no frame from then until the window is empty.
   * - Strength, offset limit or refresh written during a frame
     - The frame keeps the values of its own snapshot in every pass and in its output, also while the window is drained.
   * - BIST start and functional traffic
     - BIST takes every memory. A start is acted on only while ``test_mode`` is 0, and never by a reset of ``clk`` alone.

Resets
------

``rst_n`` is asserted synchronously to ``clk``, at most 150 ps after a rising edge, and ``reg_rst_n`` synchronously to ``reg_clk``, within the register port's input budget of 2.0 ns.
``trst_n`` is asserted asynchronously.
Each reset is released through a two-flop synchronizer in its own domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - Empties the window, drops a frame in progress and every pass, clears the format error, the offset-limited flag (release 1.3), the performance figures and the BIST results (see "Memory BIST"). ``cur_tready``, ``ref_tready`` and ``out_tvalid`` fall in the ``clk`` cycle of the assertion, 425 ps before the next edge at the latest, and stay 0 until the second ``clk`` edge after the release. A register transfer that waits for the ``clk`` domain completes after the release. The registers keep their values, OFFSET_LIMIT among them. A snapshot that the ``reg_clk`` side has already seen is completed there, so REFRESH *P* can still advance although the frame is dropped.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles
     - Returns every register to its reset value, except STATUS, PERF_BLOCK and PERF_PROPAGATE, which the ``clk`` domain holds, and abandons a transfer in progress without an acknowledge. ``reg_ack`` and ``reg_rdata`` fall in the ``reg_clk`` cycle of the assertion, 2.0 ns before the next edge at the latest. A snapshot that the ``clk`` domain has started takes either every register's value from before the reset or every reset value, never a mix. Frames already started keep their records.
   * - ``trst_n``
     - 10 ns, ``tck`` may be stopped
     - Puts the TAP into Test-Logic-Reset and clears the start bit. A BIST run already started finishes, and its results stay readable.

An access in the first cycle after a reset ends is served: the first clock edge at which the synchronized reset is inactive may carry a stream beat or a register request.
