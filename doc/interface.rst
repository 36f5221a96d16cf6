Mielec-ROP interface
====================

``mielec_rop`` takes fragments and configuration on two quad ports and returns the resolved
tile on the resolve port, two pixels a beat. Every port is synchronous to the rising edge of
``clk`` except ``rst_n``. The arithmetic that produces the data is specified in
:ref:`fp16-arithmetic`, and the internal timing behind the edges quoted here in :doc:`plan`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Notes
   * - ``clk``
     - in
     - 1
     - 960 MHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - Active low, asynchronous to ``clk``. At least 4 clock periods low.
   * - ``quad0_valid``, ``quad1_valid``
     - in
     - 1
     - Input delay 520 ps
   * - ``quad0_ready``, ``quad1_ready``
     - out
     - 1
     - Driven by a flop, output delay 520 ps. Does not depend on ``quad*_valid`` in the same
       clock.
   * - ``quad0_data``, ``quad1_data``
     - in
     - 370
     - Quad packet. Input delay 520 ps.
   * - ``resolve_valid``
     - out
     - 1
     - Driven by a flop, output delay 470 ps
   * - ``resolve_ready``
     - in
     - 1
     - Input delay 470 ps
   * - ``resolve_data``
     - out
     - 160
     - Resolve beat, driven by the output register. Output delay 470 ps.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - 0 in ``func``. Both 1 in ``shift``, where ``test_mode`` also bypasses the reset
       synchronizer. With ``test_mode`` 1 and ``scan_en`` 0 the block works as in ``func``, with
       the reset edges given for ``test_mode``.
   * - ``scan_in``
     - in
     - 8
     - One a top chain, used in ``shift``
   * - ``scan_out``
     - out
     - 8
     - Tied 0 in the RTL. The chains are stitched in the layout flow.

A transfer happens at a rising edge of ``clk`` at which valid and ready are both 1. A source
holds valid and data stable from the clock in which it raises valid until the transfer. The
design does so on ``resolve_*``, and the testbench must do so on ``quad*``. A port with valid
low or ready low transfers nothing, and data outside a transfer is not read.

``scan_en`` must be 0 outside ``shift``. At an edge with ``scan_en`` at 1 every scan flop takes
its chain input and every clock gate is open, so the state of the tile is lost and only a reset
restores operation. The SRAM wrappers block every macro read and write at such an edge, so shift
leaves the arrays as they were.

.. _interface-packets:

Quad packet
-----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [369:368]
     - type: 0 FRAGMENTS, 1 CONFIG, 2 TILE_END, 3 reserved
   * - [367:0]
     - four slots of 92 bits, slot s at [92s+91 : 92s]

Fragment slot:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [15:0]
     - R, FP16 (color times alpha times weight)
   * - [31:16]
     - G
   * - [47:32]
     - B
   * - [63:48]
     - A, FP16 (alpha times weight)
   * - [79:64]
     - alpha, FP16
   * - [85:80]
     - x, 0 to 63
   * - [90:86]
     - y, 0 to 31
   * - [91]
     - coverage. A slot with coverage 0 is dropped.

A CONFIG packet carries its write in slot 0. Slots 1 to 3 and slot-0 bits [91:68] are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Slot-0 bits
     - Field
   * - [63:0]
     - value
   * - [67:64]
     - register index

A TILE_END packet tells that the sending port has no more packets for this tile. Its slots are
ignored. A packet of the reserved type is accepted and dropped, and sets the error flag.

.. _interface-registers:

Registers
---------

Each accepted CONFIG writes the pending copy of its register. Pending copies move to the
active registers at the resolve start, so a value serves the next resolve to start after it
is accepted (epsilon and tile base) or the clear of that resolve (clear values), which makes
it the starting value of the tile after.

.. list-table::
   :header-rows: 1
   :widths: 8 30 22 18 22

   * - Index
     - Register
     - Value bits used
     - Reset value
     - Used by
   * - 0
     - clear accumulation
     - [63:0], R [15:0] to A [63:48]
     - 0 (four +0.0)
     - the resolve's clear
   * - 1
     - clear revealage
     - [15:0]
     - 0x3C00 (1.0)
     - the resolve's clear
   * - 2
     - epsilon
     - [15:0]
     - 0x0400 (2^-14)
     - the normalizers
   * - 3
     - tile base, byte address
     - [31:0], bits [3:0] must be 0
     - 0
     - the beat addresses
   * - 4 to 15
     - reserved
     - none
     - none
     - rejected, sets the error flag

Value bits that a register does not use are ignored. A tile base with any of bits [3:0] set
is rejected (the pending copy keeps its value) and sets the error flag. The error flag is
sticky and is cleared only by reset. It is not readable except as bit 159 of each beat,
which carries its value at the start of that resolve. After reset the pending and active
registers hold the reset values and the error flag is 0.

Resolve beat
------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:0]
     - pixel (x, y) with x even, RGBA16F: R [15:0], G [31:16], B [47:32], A [63:48]
   * - [127:64]
     - pixel (x+1, y), same layout
   * - [155:128]
     - address bits [31:4] of the pair, tile base [31:4] + p (modulo 2^28)
   * - [156]
     - first of tile (p = 0)
   * - [157]
     - last of tile (p = 1023)
   * - [158]
     - end of row (x = 62)
   * - [159]
     - error flag at the resolve start

Beats come in raster pair order, p = 32y + x/2, 16 bytes a pair. The first beat of a tile
takes the tile base and the error flag that were loaded into the active registers at its
resolve start, and every later beat of the tile carries the address of the beat before plus
one and the same error flag.

Tile sequence
-------------

Fragments of a tile may arrive on both ports in any mix. Conflict-free traffic (two quads a
clock that are horizontal or vertical neighbours) is accepted at eight fragments a clock. Lane
conflicts and repeated pixels slow acceptance through ``quad*_ready`` but do not change a
result.

A port that accepts a TILE_END at edge a\ :sub:`p` has ``quad*_ready`` 0 after that edge
until the resolve ends. The other port goes on accepting packets of the same tile. Let a be
the later of the two TILE_END edges. The resolve starts at edge S, at least a+2, once all
fragments of the tile have been written and every beat of the previous resolve has entered
the output buffer, which holds from edge E'+12 of the previous resolve (E' is its last
request, defined below). A tile whose last fragment was accepted at edge e and waited nowhere
gives S = max(a+2, e+12). When no fragment was accepted at edges a-96 to a-1 and a is at
least E'+10, S = a+2. The bound covers the worst backlog of one lane, 26 fragments (16 in the
skid buffers and 10 on credit), which issue at worst one every third clock when same-pixel
and revealage-word holds combine, plus 12 clocks of path.

Beat p is presented after edge S+12+p at the earliest. A beat that waits in the output buffer
is presented after the edge at which the beat before it transfers. With ``resolve_ready`` 1, beats
transfer on consecutive edges from S+13 to S+1036, 1,024 clocks. Pairs alternate between
banks, so beats 0, 1, 32 and 33 (banks 0, 1, 2 and 3) show the same latency of 11 edges
from request to output register at each bank.

The sequencer issues request p at edge max(S+1+p, T(p-13)+1), where T(q) is the edge at
which beat q transfers (a request needs one of the 13 places of the output register and
buffer, freed by a transfer). Let E be the edge of the request for p = 1023. Both
``quad*_ready`` are 1 after edge E+5, and the first transfer of the next tile can complete
at E+6. With ``resolve_ready`` 1 throughout, E = S+1024, so the ports reopen after S+1029,
while the last seven beats are still to come.

A tile with no fragments resolves like any other, to the normalized clear values.

Reset at the ports
------------------

Let k be the first rising edge at which ``rst_n`` is sampled low, and m the first at which it
is sampled high again. ``rst_n`` must stay low for at least 4 periods of ``clk``.

* ``quad0_ready``, ``quad1_ready`` and ``resolve_valid`` are 0 after edge k+2.
* Quad transfers that complete at edges up to k+2 are discarded. A resolve beat that transfers
  at an edge up to k+2 is a correct beat of its tile, and the rest of that tile is lost. The
  logic behind the ports is reset from edge k+3 on, and the tile's accumulation is lost.
* ``quad0_ready`` and ``quad1_ready`` are 1 after edge m+137, once the clear sweep has
  ended in all banks. The first transfer can complete at m+138.
* ``resolve_valid`` stays 0 until the first beat of the next resolve.
* After the reset the configuration holds its reset values, the error flag is 0, all
  pixels hold accumulation +0.0 and revealage 1.0, and no TILE_END is pending.

These outputs change only at clock edges, including when ``rst_n`` falls. A reset whose edge
k+2 comes no later than m+137 of the reset before it keeps the ports closed, and the sequence
restarts from its k. With a later k the ports are 1 after m+137 of the first reset and 0 after
k+2 of the second.

With ``test_mode`` at 1 the synchronizer is bypassed and ``rst_n`` reaches the reset pipeline
directly, so every edge above comes two clocks earlier. The three outputs are 0 after edge k,
``quad0_ready`` and ``quad1_ready`` are 1 after edge m+135, and the first transfer can complete
at m+136. ``test_mode`` may change only while ``rst_n`` has held its level for at least two
clocks.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - One pixel in several slots of a quad, or in both ports' quads at one edge
     - Every fragment is applied, port 0 slots 0 to 3 first, then port 1 slots 0 to 3.
       Acceptance may slow, since a lane takes one fragment to a pixel every second clock.
   * - One pixel in quads accepted at different edges
     - Applied in acceptance order, also when a lane is congested and a later quad's other
       slots go first.
   * - One pixel again after d = 1, 2, 3, 4 or 5 clocks in its lane
     - The result equals applying the fragments one after another. At d = 1 the lane waits one
       clock. No macro reads and writes one word at the same edge.
   * - Two pixels eight rows apart in one lane (one revealage word)
     - Both are applied. A read that would meet a write to the word waits one clock.
   * - CONFIG and FRAGMENTS at one edge, on either port
     - Order is free. A CONFIG does not change the accumulation of the current tile.
   * - CONFIG and CONFIG at one edge, one register
     - Port 1's value is kept (port 0 is applied first). Different registers are both
       written.
   * - Several CONFIGs to one register before a resolve start
     - The last one accepted is used.
   * - CONFIG after both TILE_ENDs of a tile
     - It cannot be accepted until the ports reopen, and then serves the next resolve.
   * - TILE_END on one port only
     - That port's ready is 0 until the resolve ends. The other port continues, and the
       resolve waits for its TILE_END.
   * - TILE_END on both ports at one edge
     - One resolve, S = a+2 at the earliest.
   * - Reserved type
     - Accepted, dropped, error flag set.
   * - CONFIG with index 4 to 15
     - Accepted, no register changes, error flag set.
   * - CONFIG of a tile base with bits [3:0] not 0
     - Accepted, pending tile base unchanged, error flag set.
   * - FRAGMENTS with no covered slot
     - Accepted, no effect.
   * - A fragment whose last write is still in its lane when the last TILE_END arrives
     - The resolve starts only when all credits are back and every lane reports
       ``credit_idle``, so the pixel is read after its last write.
   * - ``resolve_ready`` low
     - The output buffer absorbs each beat in flight and the sequencer stops issuing. No bank
       stalls and no beat is lost or reordered. The ports reopen after E+5, later than
       without back-pressure.
   * - Reset in mid-transfer on any port
     - As in the reset section. Quad transfers up to k+2 are discarded, and none completes
       after k+2. Resolve beats that transfer up to k+2 are correct beats of their tile, and
       the rest of that tile is lost.
   * - Transfer in the first cycle after reset ends (edge m+138)
     - Accepted and processed normally on the cleared tile.
   * - Transfer in the first cycle after a resolve ends (edge E+6)
     - Accepted and processed normally. Its fragments add to the clear values of that resolve.
   * - ``quad*_valid`` 1 while ready is 0
     - No transfer. The source holds the packet.

.. _interface-bank:

Bank ports
----------

``rop_bank`` has the parameter ``LANES_PER_BANK`` = L = 2. Any other value stops elaboration.
Every functional input is captured by a port flop on the ungated clock and every
output is driven by a port flop, so no combinational path crosses the bank edge. The test
inputs ``scan_en``, ``test_mode`` and ``scan_in`` have no port flop. Data ports have a budget
of 520 ps outside and 491.7 ps inside the bank, counted from the mean clock arrival. Edges
below are bank edges.

.. list-table::
   :header-rows: 1
   :widths: 22 6 14 58

   * - Port
     - Dir
     - Width
     - Notes
   * - ``clk``
     - in
     - 1
     - Middle of the port edge, feeds the root gate and the port flops.
   * - ``rst_n``
     - in
     - 1
     - Synchronous, active low, from the spine's reset pipeline. At least 2 clocks low.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - As at the top. ``scan_en`` drives the root gate, the leaf gates and the SRAM wrappers
       directly. ``test_mode`` has no use in the bank's RTL.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Four chains. ``scan_out`` is tied 0 in the RTL.
   * - ``wake``
     - in
     - 1
     - Opens the root gate. 1 no later than the clock in which ``frag_valid`` or
       ``rreq_valid`` is 1 at the pin, and held until all lanes report ``credit_idle`` with
       all credits back.
   * - ``frag_valid``
     - in
     - L
     - One a lane. 1 at the pin before edge t: port flop at t, lane FIFO at t+1 (L0, and the
       head L1 at once when the FIFO was empty), L2 at t+2 at the earliest.
   * - ``frag_data``
     - in
     - 88L
     - Lane word a lane, lane l at [88l+87 : 88l]: [63:0] RGBA as in the slot, [79:64]
       alpha, [87:80] pixel index in the lane.
   * - ``credit_return``
     - out
     - L
     - One clock high for each fragment that leaves L1, after the edge at which it moves to
       L2 (t+2 at the earliest for the ``frag_valid`` above).
   * - ``credit_idle``
     - out
     - L
     - 1 after an edge when, in the clock before, the lane's ``frag_`` port flop, L0, L1 and
       L2 to L5 held no fragment and no sweep was running. 0 after edges j+1 to b+129 of a
       reset (see below), 1 after b+130 when no fragment arrives.
   * - ``rreq_valid``
     - in
     - 1
     - Resolve read request, at most every second clock, and only while every lane of the
       bank is idle (the request takes the lanes' read ports). A fragment may follow a
       request from the next clock.
   * - ``rreq_index``
     - in
     - 8
     - Pair index in the bank ``{y[4:1], x[5:2]}``, the same pixel index in both lanes.
   * - ``rrsp_data``
     - out
     - 160
     - [79:0] pixel x even (lane 0), [159:80] pixel x odd (lane 1), each [63:0]
       accumulated RGBA and [79:64] revealage. For a request captured at edge t, loaded at
       edge t+2 and held until the next request loads it. The macros read at t+1 and write
       the clear values at t+2.
   * - ``cfg_clear_rgba``
     - in
     - 64
     - Clear value for the resolve's clear. A request writes the value that the port flop
       captures at the same edge as its ``rreq_valid``. From the spine the pin changes after
       edge S+1 of a resolve start S, one clock before the first ``rreq_valid`` is 1 at the
       pin, and while the ports are closed after a reset. It then holds until the next
       start.
   * - ``cfg_clear_reveal``
     - in
     - 16
     - As ``cfg_clear_rgba``.

Let j be the first bank edge at which ``rst_n`` is sampled low and b the first at which it is
sampled high. The bank's logic is reset at edges j+1 to b, its sweep writes the reset clear
values to word w at edge b+2+w (words 0 to 127), and ``credit_idle`` is 1 after edge b+130.
``credit_return`` can still be 1 after edge j and is 0 after edges j+1 to b. No fragment or request is sent to a bank before its ``credit_idle`` has risen after a
reset.
