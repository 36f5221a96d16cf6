Mielec-ROP specification
========================

Mielec-ROP is the weighted blended transparency path of one render output slice of a
console GPU. It accumulates weighted, premultiplied color and revealage for one 64x32-pixel
tile at a time and then resolves the tile to the memory fabric, two RGBA16F pixels per clock.
It runs at 960 MHz in ASAP7 on a single clock, ``clk``. The top level ``mielec_rop`` holds
the spine. The bank partition ``rop_bank`` is hardened once and placed four times around the
spine, as two mirrored pairs.

The bit positions of ports, packets, registers and resolve beats are tabled in
:doc:`interface`, together with the outcome of each case in which requests meet.

Data flow
---------

A fragment enters on one of two quad ports (four slots a packet), waits in that port's
two-entry skid buffer, is routed by the crossbar to the lane that owns its pixel, crosses one
wire station into its bank and is accumulated there. At the end of a tile the resolve
sequencer reads each pixel pair back, clears it, and two normalizers turn the sums into
output pixels.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Unit
     - Where
     - Job
   * - Quad input
     - spine
     - Two-entry skid buffer a port, written straight from the pins.
   * - Packet decoder
     - spine
     - Splits FRAGMENTS, CONFIG and TILE_END. Holds the pending and active configuration
       registers, the error flag and the two TILE_END flags.
   * - Crossbar
     - spine
     - Sends the fragment slots of the four skid entries to the eight lanes, at most one
       fragment a lane a clock, against a credit counter a lane. The acceptance order of the
       four entries is kept as a 4x4 older-than matrix. Each lane takes its oldest waiting
       slot (between quads accepted in one clock, port 0 first, then slot order), so a slot
       never passes an older slot for its lane. An entry is freed when all its slots have
       gone.
   * - Wire stations
     - spine
     - One register stage on each spine-to-bank and bank-to-spine bus, placed near the
       bank's port edge. All banks have the same count.
   * - Lanes
     - bank
     - Two a bank (``LANES_PER_BANK`` = 2). Each owns 256 pixels, with two
       ``fakeregfile_128x64`` for RGBA and one ``fakeregfile_64x64`` for revealage.
   * - Resolve sequencer
     - spine
     - Issues the 1,024 pair reads of a tile against output-buffer credits.
   * - Normalizers
     - spine
     - Two, one a pixel of the pair, five register stages each.
   * - Resolve output
     - spine
     - Thirteen beats, the output register and a 12-entry buffer behind it.
   * - Reset and wake
     - spine
     - Reset synchronizer and reset pipeline, and one registered ``wake`` a bank.

.. _fp16-arithmetic:

Arithmetic
----------

All values are IEEE 754 binary16. Each operation is correctly rounded to nearest, ties to
even, and raises no flags. Subnormal inputs and results are kept (gradual underflow). A
result whose magnitude rounds beyond 65504 becomes infinity of its sign. An exact zero sum of
operands with opposite signs is +0, and (-0) + (-0) is -0.

All NaN results are the quiet NaN 0x7E00. This covers an operation with any NaN input (its
payload is dropped), inf - inf, 0 x inf, 0 / 0 and inf / inf. A non-zero, non-NaN value
divided by zero gives infinity with the XOR of the signs.

The lane applies a fragment ``f`` to its pixel as follows, with ``add``, ``sub``, ``mul`` and
``div`` each rounded separately:

* ``acc.c = add(acc.c, f.c)`` for each channel c of R, G, B and A.
* ``om = sub(1.0, f.alpha)``, then ``rev = mul(rev, om)``.

The normalizer forms each output pixel from its accumulated RGBA ``acc`` and revealage
``rev``:

* ``d = acc.A`` if ``acc.A > epsilon`` in the IEEE comparison, else ``d = epsilon``. The
  comparison is false when either side is NaN, and +0 equals -0.
* ``out.R = div(acc.R, d)``, and G and B alike.
* ``out.A = sub(1.0, rev)``.

Because the sum is not associative, the order of application is part of the function.
Fragments to one pixel are applied in acceptance order. Among quads accepted at the same
edge, port 0 comes before port 1, and within a quad slot 0 comes before slot 3.

Packets and configuration
-------------------------

A quad packet carries a 2-bit type and four 92-bit slots. A fragment slot holds the FP16
RGBA term (color and alpha already multiplied by alpha and the depth weight), the FP16 alpha,
x (0 to 63), y (0 to 31) and a coverage bit. A slot with coverage 0 is dropped at the port.
The bit positions are in :ref:`interface-packets` and :ref:`interface-registers`.

CONFIG writes one of four registers: clear accumulation (RGBA), clear revealage, epsilon and
tile base. Their reset values are +0.0 in all four channels, 1.0, 2^-14 (the smallest normal)
and 0. An accepted CONFIG writes a pending copy. The sequencer copies the pending registers
into the active registers at the resolve start, so epsilon and tile base serve the resolve
that starts, and the clear values are written by that resolve's clear and so become the
starting values of the next tile. The first tile after reset starts from the reset values,
which the reset sweep writes.

The error flag is sticky and is cleared only by reset. It is set by a reserved packet type, by
a CONFIG to a reserved register index, and by a tile base whose bits [3:0] are not zero
(that write is rejected and the register keeps its value). The flag as it stands at the
resolve start is reported in bit 159 of each beat of that resolve.

Pixel mapping
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Bits
   * - Lane (0 to 7)
     - ``{y[0], x[1]^y[1], x[0]}``
   * - Bank
     - ``lane[2:1]``: 0 ``u_bank_ne``, 1 ``u_bank_se``, 2 ``u_bank_nw``, 3 ``u_bank_sw``
   * - Lane in bank
     - ``x[0]``
   * - Pixel index in lane (0 to 255)
     - ``idx = {y[4:1], x[5:2]}``
   * - RGBA macro and word
     - macro ``idx[0]``, word ``idx[7:1]``
   * - Revealage word and field
     - word ``idx[5:0]``, field ``idx[7:6]`` at bits ``[16f+15:16f]``, written under mask

A 2x2 quad lands in four lanes of two banks. Two quads that are horizontal or vertical
neighbours use all eight lanes, so raster order runs at eight fragments a clock. Pixels that
share a revealage word are eight rows apart, so raster traffic does not read a word in the
clock in which it is written.

Lane pipeline
-------------

A fragment accepted at edge e reaches its lane on the following edges when nothing waits.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Register loaded
   * - e
     - skid entry (acceptance)
   * - e+1
     - crossbar output register, credit taken, ``wake`` register
   * - e+2
     - wire station
   * - e+3
     - ``frag_`` port flop in the bank
   * - e+4
     - lane FIFO. In an empty FIFO the fragment is the head (L1) at once.
   * - e+5
     - L2. The macros sample the read at this edge, and ``credit_return`` is loaded.
   * - e+8
     - L5
   * - e+9
     - the sum is written, and the fragment moves to L6

The lane stages are these.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - L0
     - Lane FIFO of ``LANE_FIFO_DEPTH`` = 10 entries, credit based. The first half of
       ``sub(1.0, alpha)`` is formed from the port flop as the fragment is written, so an
       entry is 96 bits: RGBA (64), the 24-bit partial result and the pixel index (8).
   * - L1
     - Head of the FIFO. The scoreboard compares its pixel with the fragments in L2 to L5.
       When the head issues, its index drives the read address and the scoreboard drives
       the read enable of the macros, which sample both at the edge that loads L2.
   * - L2
     - Read data arrives 218 ps after the edge. Second half of ``sub(1.0, alpha)``.
       Forwarding mux for d = 3 and 4 (sources L5 and L6). The read or forwarded pixel is
       registered into L3.
   * - L3
     - Forwarding mux for d = 2 (source L5). Align half of the four FP16 adds and product
       half of the multiply.
   * - L4
     - Rounding halves. The sum (RGBA and the revealage field) is registered into L5.
   * - L5
     - The sum drives the write pins and is written at the end of L5.
   * - L6
     - The written sum is held one more clock as a forwarding source.

The FP16 adder and multiplier are each built as two combinational halves (add: align and
round, multiply: product and round) with a register between them.

Let fragment B follow fragment A to the same pixel, and let d be the number of clocks by
which B would leave L1 after A. The newest such A decides. The second column gives A's
stage while B is compared in L1.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - d
     - A is in
     - B
   * - 1
     - L2
     - is held in L1 one clock (A's sum is not registered yet), and issues at d = 2.
   * - 2
     - L3
     - issues no read and takes A's sum from L5 when B is in L3.
   * - 3
     - L4
     - issues no read and takes A's sum from L5 when B is in L2.
   * - 4
     - L5
     - issues no read (the read would meet A's write) and takes A's sum from L6 when B is
       in L2.
   * - 5 or more
     - L6 or later
     - reads the written value.

The same-pixel loop runs from L3 through L4 and back through the L3 forwarding mux, two
clocks, so a lane accepts a fragment to one pixel every second clock and otherwise one
fragment a clock.

A fragment that reads (no same-pixel A at d = 2 to 4) and whose revealage word is written
by another pixel's fragment at d = 4 is held in L1 one clock, because its read would meet
that write. The RGBA words hold one pixel each, so only the revealage word can meet a write
of another pixel. With these two holds no macro reads and writes one word at the same edge,
and the macro model asserts on that case.

The lane returns a credit on ``credit_return`` in the clock after the edge at which a
fragment leaves L1. The credit reaches the crossbar's counter two edges later (wire station,
counter), so a credit is out for 6 clocks, from the grant at e+1 to e+7, and the FIFO depth
of 10 sustains one fragment a clock. ``credit_idle`` is a flop loaded each clock with 1 when,
in the clock before, the lane's ``frag_`` port flop, L0, L1 and L2 to L5 held no fragment and
no sweep was running. It travels to the spine through one wire station, like
``credit_return``, so that when the spine sees all credits back and every ``credit_idle``
high, no fragment of the tile remains in any lane. L6 only holds a copy of a sum already
written.

Resolve
-------

The sequencer starts at the first edge S at which all of these hold:

* Both TILE_END flags are set. A packet with no covered fragment (TILE_END, CONFIG, reserved,
  or FRAGMENTS with every coverage bit 0) leaves its skid entry at the edge after its
  acceptance, so S is at least a+2.
* All four skid entries are empty.
* All lane credit counters are back at 10.
* All ``credit_idle`` bits, as seen at the spine, are 1.
* Every beat of the previous resolve has entered the output buffer. The last one does so 11
  edges after its request, so S is at least E'+12, where E' is the edge of the previous
  resolve's last request.

A fragment accepted at edge e satisfies the credit and idle conditions from the clock after
e+11 when it waits nowhere, so S can be e+12. At S the pending configuration, including the
error flag, is copied to the active registers, and the sequencer loads its first request at
S+1.

The sequencer then issues 1,024 read requests in raster pair order, p = 32y + x/2 for
y = 0 to 31 and x = 0, 2, .., 62, one a clock while the output buffer has a free entry. The
request for p = 0 is loaded at S+1. Each request reads both pixels of the pair and, one clock
later, writes the active clear values to them (RGBA words whole, the revealage field under
its mask). Consecutive pairs always lie in different banks, so a bank sees a request at most
every second clock, and no resolve read meets a write to its word.

The latency is counted in edges from the request register, the same for all banks, with the
output buffer empty and ``resolve_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register
   * - 0
     - request register at the sequencer
   * - 1
     - wire station out
   * - 2
     - ``rreq_`` port flop, which drives the read-address mux and read enable of the macros
   * - 3
     - macros sample the read address (the clear values are loaded into L5)
   * - 4
     - ``rrsp_`` port flop, loaded from the macro outputs through the lane and field select
       (the macros write the clear values)
   * - 5
     - wire station back
   * - 6 to 10
     - normalizer, five stages
   * - 11
     - output register, which drives ``resolve_data`` and ``resolve_valid``

So beat p is first presented after edge S+12+p and transfers at S+13+p, within the limit
of 12 cycles. The resolve path inside the bank skips the macro-side registers. Its longest
wire is about 165 um, and the macro path (218 ps, 240 ps with the 10% derate of a
typical-only view) plus 150 ps of wire, mux and setup fits the period at SS. That figure
rests on the typical-only SRAM model and is an estimate.

The output buffer holds 13 beats, the output register and 12 entries. A request takes a
credit when it is issued, and the credit is returned at the edge at which its beat transfers
at the port, for use by a request at the next edge. The loop from issue to reuse is 13
clocks, equal to the buffer, so the buffer does not throttle a resolve with
``resolve_ready`` high, and with ``resolve_ready`` low each beat in flight has a place.
Requests stall, banks do not.

The sideband is formed at the output register. A count of the beats written since S marks
the first beat of the tile, which takes the tile base and error flag from the active
registers loaded at S. Every later beat takes the address of the beat before plus one and
the same error flag. The next start comes only after this tile's last request, by which time
its first beat has left, so beats of a finished tile can still drain while the next tile
accumulates.

The resolve ends at edge E+5, where E is the edge at which the request for p = 1023 is
loaded (E+4 is its clear write). At E+5 both TILE_END flags clear and both ``quad*_ready``
flops load 1, so the first transfer of the next tile can happen at E+6. With
``resolve_ready`` high throughout, E = S+1024, the ports reopen after S+1029 and the last
beat transfers at S+1036.

Reset
-----

``rst_n`` is asynchronous to ``clk``. It enters ``rop_reset_sync``, two flops without an
asynchronous clear, so both of its edges are synchronized. The wrapper is not on a scan chain.
In ``test_mode`` a mux inside it passes ``rst_n`` straight to its output. The synchronized
reset then runs down a pipeline. The ready and valid flops of the ports are cleared first and
the logic behind them one clock later, so ``quad*_ready`` and ``resolve_valid`` change only
at clock edges and no port accepts a transfer while the logic behind it is in reset.

A reset discards the whole tile. It empties the skid buffers, the crossbar, the lane FIFOs and
pipelines, the resolve and the output buffer. It returns the pending and active
configuration to the reset values, clears the error flag and both TILE_END flags, and starts a
clear sweep in each bank, which writes accumulation +0.0 and revealage 1.0 to all words
from constants in the bank. Let k be the first rising edge of ``clk`` at which ``rst_n`` is
sampled low and m the first at which it is sampled high again.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Edge
     - Event
   * - k+1
     - synchronizer output low
   * - k+2
     - ``quad0_ready``, ``quad1_ready`` and ``resolve_valid`` are 0 after this edge.
       Quad transfers that complete at edges up to k+2 are discarded. A resolve beat that
       transfers up to k+2 is a correct beat of its tile.
   * - k+3
     - spine logic reset, at this edge and each later edge up to m+2. Bank ``rst_n`` pin
       low after this edge (one wire station).
   * - k+4
     - bank reset port flop active
   * - k+5
     - bank logic reset through the open root gate, up to m+4. ``credit_idle`` and
       ``credit_return`` are 0 from here.
   * - m+1
     - synchronizer output high
   * - m+3
     - first edge at which the spine logic runs
   * - m+5
     - first edge at which the bank logic runs. The sweep loads word 0 into L5.
   * - m+6 to m+133
     - sweep writes, word w at m+6+w (RGBA words 0 to 127 of every RGBA macro, and each
       revealage word twice under a full mask)
   * - m+134
     - ``credit_idle`` is 1 after this edge in all banks
   * - m+135
     - wire station back
   * - m+136
     - the spine's ports-open flop loads 1
   * - m+137
     - ``quad0_ready`` and ``quad1_ready`` are 1 after this edge. The first transfer can
       happen at m+138.

``resolve_valid`` stays 0 until the first beat of the next resolve. After a reset the spine
holds its credit counters at 10 and ignores ``credit_return`` until the ports open. It also
ignores ``credit_idle`` for the first seven edges after its logic leaves reset (m+3 to m+9),
so the ports-open flop can load 1 at m+10 at the earliest. By then the bank's ``credit_idle``
port flop has been cleared (from k+5) and the wire station behind it has passed the 0, so a
stale idle flag from before the reset cannot open the ports early. A reset that arrives
during a sweep starts the sequence again from its edge k.

Minimum lengths:

* At the top pin, ``rst_n`` must be low for at least 4 periods of ``clk``. The synchronizer
  may lose one sample at each end of the pulse, which leaves at least two sampled edges, and
  each later stage passes the pulse on with its length.
* At the bank pin, ``rst_n`` must be low for at least 2 clocks. The first sample sets the
  reset port flop, whose enable opens the root gate through its latch in the low phase that
  follows. The gated logic, including registers behind leaf gates whose enables carry the
  reset, is then reset at two edges. One edge would already clear it, so the minimum holds
  with a clock of margin.

In the bank, let j be the first edge at which the reset port flop samples the pin low and b
the first at which it samples it high. The gated logic is reset at edges j+1 to b, the sweep
writes word w at b+2+w, and ``credit_idle`` is 1 after edge b+130. ``credit_return`` can
still be 1 after edge j, for a fragment that left L1 in the clock before, and is 0 from
j+1. At the top, j = k+4 and
b = m+4. There is one clock domain, so ``rst_n`` is the only asynchronous input and the
synchronizer is the only crossing.

Clocking
--------

``clk`` is 1041.7 ps in the functional mode (``func``) and 10 ns in scan shift (``shift``),
on the same port. Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, setup uncertainty
30 ps and hold uncertainty 8 ps, and hold also at FF.

Each bank has a root clock gate, ``rop_clock_gate``, next to its ``clk`` pin. In the RTL it
is a latch that is open while ``clk`` is low and an AND, and synthesis maps the wrapper onto
``ICGx1_ASAP7_75t_R``. Its enable is formed on the ungated clock as the OR of the ``wake``
port flop, the reset port flop (active), the sweep-running flops and "bank not empty". The
bank is not empty while a ``frag_valid`` or ``rreq_valid`` port flop is set, a resolve
response is due, or a lane holds a fragment in L0 to L5 or a write in L5. SE is ``scan_en``.
The port flops and the wake logic sit on the ungated clock, so a closed gate cannot hide a
reset, a sweep or a fragment in flight.

``wake`` is registered in the spine, one flop a bank, and reaches the bank pin through the
same wire station as the other controls. The register is 1 after the resolve start edge and
after every edge that follows a clock in which a resolve runs, a skid entry holds a fragment
for the bank, a credit of the bank is out, or a lane of the bank is not idle as seen at the
spine. A fragment is granted at the earliest at the edge that first loads ``wake`` for its
bank, and the first request follows the start by a clock, so ``wake`` reaches the bank pin no
later than the first ``frag_valid`` or ``rreq_valid`` there.

Below the root gate, Yosys ``clockgate`` gates registers by the enables written in the RTL.
A register with a synchronous reset has the reset folded into its gate's enable, because
otherwise the reset would act only while the enable is high. Each inferred gate gets its SE
on ``scan_en``. The bank's input port flops load every clock, and the ``rrsp_`` port flop
loads only for a resolve response. In the spine the wire stations of the data buses load on
their valid.

Scan
----

All flops except the two in ``rop_reset_sync`` are scan flops. Synthesis maps to ``DFFHQN``
cells and an odb script swaps them for ``SDFHx1_ASAP7_75t_R``, which has only QN, so each
chain inverts at each flop. A chain of n flops shows ``scan_in`` at ``scan_out`` n clocks
later, inverted when n is odd. The SRAM wrappers hold their read and write enables low while
``scan_en`` is 1, so shift does not write the arrays.

Each bank has four chains of equal length (within one flop). The top has eight chains. Top
chain c runs through chains 2(c mod 2) and 2(c mod 2)+1 of bank c/2 (integer division) and then
through spine segment c. The spine's flops are split into eight equal segments, so the top
chains have the same length within three flops, well inside the 10% limit. Scan ports stand
in the RTL. The top connects ``scan_in[c]`` through the bank chains of top chain c to
``scan_out[c]``, and the bank ties its ``scan_out`` to 0, since the chains are stitched in the
layout flow, which also inserts the spine segment between the bank and ``scan_out[c]``. The bank's
chain inputs thus stay on the ports that the RTL gives them, and in functional mode only the
``scan_out`` ports differ from the synthesized netlist.

At the bank, ``scan_en``, ``test_mode`` and ``scan_in`` are not captured by port flops.
``scan_en`` drives the root gate, the leaf gates and the SRAM wrappers directly, since it must
act in the clock in which it changes. ``test_mode`` and ``scan_in`` have no use in the bank's
RTL.

Floorplan
---------

We size the partitions with the shape functions and the slicing tree of *CAD Tools for VLSI:
Floorplanning* (sections "Shape functions", "The shape function of composite cells" and
"Sizing algorithm for slicing floorplans"). The bank is a rigid cell at the top, so its shape
function is a single point. The spine is flexible but has a lower bound on its width from
its pins.

Bank outline
~~~~~~~~~~~~

The 53% utilization counts the final cells, taps and macros over the core, as the sign-off
placement figure does. Cell area grows 8 to 24% from the scan netlist to the routed design
(clock tree, repair, hold buffers at the macro pins), so the core is sized as

    core = (1.2 x scan-netlist cell area + macro area + tap area) / 0.53

The inputs are those of the first full-size synthesis (run P1), with every flop counted as the
scan flop that replaces it.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Input (run P1)
     - um2
   * - Cells of the scan netlist
     - 2,700.7
   * - Macros, 4 x 8.36 x 33.6 + 2 x 8.36 x 28.0
     - 1,591.7
   * - Taps and end caps
     - 78.9
   * - Core from the formula
     - 9,267

The outline must sit on the grid so that mirrored copies keep their rows and tracks. The die
width is a multiple of 2.16 um, which is a whole number of sites (0.054 um) and of M3 and M5
pitches (0.036 and 0.048 um). The height is a multiple of 8.64 um, the smallest length that is
a whole number of rows (0.27 um) and of M4 and M6 pitches (0.048 and 0.064 um). The core is
inset 1.08 um (20 sites, four rows) on every side, so the edge rails stay whole. On this grid
a height of exactly 1.6 times the width needs width steps of 10.8 um, each about 14% more
area, so we take the smallest die whose core holds the formula's area and whose height is
within 2% of 1.6 times its width.

A die 77.76 um wide needs a core 122.6 um high, which rounds up to a die height of 129.6 um,
an aspect of 1.67. One step wider, at 79.92 um, the core needs 119.2 um, the same 129.6 um
gives an aspect of 1.62, and that is inside the tolerance. The bank is therefore
79.92 x 129.6 um (10,357.6 um2), with a core of 77.76 x 127.44 um (9,909.7 um2), 7% more
than the formula asks. The outline is fixed at RTL freeze, and the limits hold it to at most
10,360 um2. The routed bank of run R4 fills 52.7% of its core.

In its R0 view the bank has all signal pins on M4 on its west edge, lane 0 in the north half
and lane 1 in the south half, with ``clk`` at the middle of the edge. At two lanes that is
444 pins: 2 x 89 fragment inputs, 4 credit outputs, 9 request inputs, 160 response outputs,
80 clear inputs, ``wake`` and 12 clock, reset and scan pins. The north half takes 253 of
them. They stand 0.24 um apart (five M4 tracks), the widest spacing on the track grid that
fits the north half, and cover the edge from 19.2 to 125.5 um.

Inside, the slicing tree is a vertical cut into the logic region and the macro block. The
macro block is two macro columns around a channel of about 15 um (15.4 um on the macro grid).
Each column stacks one lane's three macros (33.6 + 33.6 + 28.0 = 95.2 um, 8.36 um wide). The
outer column stands at the east edge at R0 with its pins to the west. The inner column is
mirrored with its pins to the east. Both face the channel, which holds the memory-side
registers of both lanes. Lane 0's macros are in the inner column and lane 1's in the outer
one. The inner column stands at x = 46.656 um, which leaves about 44 um by the full height
for the logic, after the 2 um keep-out, plus rows above and below the columns.

Top
~~~

The top's slicing tree is a vertical cut into the west pair, the spine and the east pair.
Each pair is a horizontal cut into a north bank, a channel and a south bank, so its shape
function is the single point 79.92 x (2 x 129.6 + channel) um. The spine is the only flexible
cell, and its width has two lower bounds.

* Cells. The spine holds about 37,000 cells (36,535 at synthesis and 38,919 placed in run
  C1, 43,281 routed in run T2), twice the 18,000 first planned, because it holds the skid
  entries, a 16-slot crossbar, the wire stations, six correctly rounded FP16 dividers and a
  13-beat output buffer. At about 0.13 um2 a cell and the bank's growth of 1.2, even a
  utilization of 53% would need only about 10,900 um2, or 40 um over the core height of
  271.08 um.
* Pins. The 745 north-edge pins (``quad0_*``, ``quad1_*`` and ``clk``) sit on M5 (pitch
  0.048 um) and M7 (pitch 0.064 um), with no straps in the pin zone. With pins t tracks apart,
  a zone of width W holds W / (0.048 t) + W / (0.064 t) pins. At two tracks W would be at
  least 40.9 um, but the global route overflowed under pins that close (runs P3 and P4). At
  three tracks the zone holds 1 / 0.144 + 1 / 0.192 = 12.15 pins a micron, so W is at least
  745 / 12.15 = 61.3 um. We round it up to a multiple of 0.576 um, where the slots of both
  layers end together, which gives a zone of 61.632 um with 428 M5 and 321 M7 slots.

The pin bound is the larger, so the spine is the pin zone plus a halo of 1.08 um towards each
bank's port edge, 63.792 um. In run T2 the spine's cells cover 32.4% of the area outside the
banks, so the room left under the quad pins is a choice of the floorplan rather than what
placement happens to leave.

The die follows from the spine. The core is 2 x 79.92 + 63.792 = 223.632 um wide, rounded up
to the site (223.668 um), and a margin of four rows (1.08 um) on every side keeps the core's
straps out of the pin zones, so the die is 225.828 um wide. Its height is the largest on the
row grid that keeps the channel within 12 um. The sum 2 x 129.6 + 12 + 2 x 1.08 = 273.36 um
rounds down to 273.24 um (1,012 rows), and the channel between the north and south banks of
each side is 11.88 um. The die is therefore 225.828 x 273.24 um (61,705 um2), against the
first estimate of 197 x 254 um. It is fixed at RTL freeze, and the limits hold it to at most
61,710 um2.

The banks are placed on the M4 grid. The margin is an odd multiple of half an M4 pitch, so a
copy mirrored in y (SE and SW) has its flipped edge on the grid, with its origin at 24 nm
modulo 0.048 um, while the north copies sit on the grid unflipped.

.. list-table::
   :header-rows: 1
   :widths: 20 12 34 34

   * - Instance
     - Orientation
     - Lower left (um)
     - Port edge
   * - ``u_bank_ne``
     - R0
     - (144.792, 142.56)
     - west, facing the spine
   * - ``u_bank_se``
     - MX
     - (144.792, 1.08)
     - west
   * - ``u_bank_nw``
     - MY
     - (1.08, 142.56)
     - east
   * - ``u_bank_sw``
     - R180
     - (1.08, 1.08)
     - east

The channels carry only wires and straps. The quad ports and ``clk`` are on the north edge
over the pin zone (x = 82.08 to 143.712 um). The resolve port, ``rst_n`` and the scan and test
pins (181 in all) are on the south edge over the same zone, also three tracks apart. The
decoder and crossbar sit in the north half of the spine between the north banks' ports, and
the normalizers and output buffer in the south half. The sequencer, which sends requests to
all four banks, is left where the placer puts it. The middle of the spine carries about 360
fragment bits south to the south banks and about 320 read data bits south from the north
banks, on M3, M5 and M7.

Power grid
----------

The bank's grid uses M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The
straps are symmetric about the bank's centre lines so that all four orientations meet the
top's grid. The top's grid is on M8 and M9 and drops through M7 to the banks' M6 pins and to
the spine's M5 and M6. The supply is fed at the chip's bumps, at a 50 um pitch a rail with
16 um pads, each modelled as feed points on the M9 straps under its pad.

The 3% static drop a rail is split between the levels, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - Limit
     - Basis (estimates)
   * - Bank
     - 0.5%
     - Fed over its M6 pins. About 0.2% is expected. Its macros draw 4 x 1.5 + 2 x 1.0 =
       8 mW at full rate.
   * - Top
     - 2.5%
     - 24 macros at 32 mW, about 0.5 W/mm2 over the die's 0.062 mm2 before the standard
       cells.

The macro figures (1.5 mW a 128x64 and 1.0 mW a 64x64 at full rate) are estimates, since the
SRAM model is typical only.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Budget
   * - Cells, bank
     - 21,000 planned, six macros (18,943 at synthesis and 28,274 routed in run R4, ceiling
       42,000 in the limits)
   * - Cells, top
     - about 37,000 since trial synthesis, against 18,000 first planned (36,535 at synthesis
       and 43,281 routed in run T2, ceiling 36,000 in the limits, whose size check passes up to
       1.5 times that), so about 112,000 cells at synthesis and 24 macros in all
   * - Bank outline
     - 79.92 x 129.6 um, at most 10,360 um2, for 53% utilization with the height 1.62 times
       the width (1.6 within 2%) on the row and track grid
   * - Die
     - 225.828 x 273.24 um, at most 61,710 um2, from four banks, the pin-bound spine of
       63.792 um and channels of 11.88 um (12 um at most)
   * - North pins
     - 745 on M5 and M7, three tracks apart, in a 61.632 um zone over the spine
   * - Bank port timing
     - 520 ps of the period outside the bank on every port, and an input hold budget of
       -28 ps on the spine and test inputs (below)
   * - SLVT
     - at most 32% of the cells at each level
   * - Throughput
     - at least 7.97 fragments a clock
   * - Resolve
     - 1,024 clocks from a tile's first beat to its last, with ``resolve_ready`` high
   * - Resolve latency
     - 11 edges from the request register to the output register, limit 12, all banks
   * - Idle power
     - standard-cell power configured and idle at most 15% of that at full load
   * - Static IR drop
     - bank 0.5%, top 2.5%
   * - Layers
     - bank M1 to M6 for signals and supplies, top signals to M7, supplies on M8 and M9

Bank port budgets
~~~~~~~~~~~~~~~~~

The bank's ports are listed in :ref:`interface-bank`. Each path across the bank edge runs
from flop to flop, a spine wire station on one side and a bank port flop on the other,
placed near each other. Of the 1041.7 ps period, 30 ps go to
setup uncertainty. We split the rest at the same point as the top's quad budget, 520 ps for
the outside and 491.7 ps for the bank. Delays count from the mean clock arrival at the bank's
registers.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Ports
     - Max (ps)
     - Min (ps)
     - Inside the bank
   * - inputs ``frag_*``, ``rreq_*``, ``cfg_*``, ``wake``, ``rst_n``
     - 520
     - -28
     - pin to port flop with setup in 491.7 ps
   * - test inputs ``scan_in``, ``scan_en``, ``test_mode``
     - 520
     - -28
     - as the inputs
   * - outputs ``credit_*``, ``rrsp_data``, ``scan_out``
     - 520
     - 0
     - port flop to pin in 491.7 ps

In ``shift`` the maximum is 5,000 ps, half of 10 ns, and the minimum the same as in ``func``.

The input port flops sit on the ungated branch of the bank's tree, while most registers are
behind the root gate and arrive later by its delay, and the output registers sit behind gates of
their own. Sign-off holds every port register within 52.1 ps (5% of the period) of the mean
arrival. The tree builder delays both groups to match the deepest gated registers, which put the
input port flops 60 ps and the output registers 47 ps after the mean at SS. The tree stage cuts
those delay chains: the input port flops lead the mean by 15 ps, which eases their input hold,
and the output registers trail it by at most 20 ps, which keeps the read paths into them their
setup time. Run R9 gave -16.8 ps and +16.0 ps at SS.

The minimum input delay of -28 ps means that the bank closes hold at its input port flops for
data that changes up to 28 ps before the mean clock arrival. The budget has two parts, both
taken from run T2:

* Spine launch. In run T2's clock tree the banks' port flops were taken to arrive at 235.0 ps
  at FF (the bank pin plus the shortest clock path of the bank's timing view), and the
  earliest leaf that launches a wire station at 217.3 ps, 17.7 ps ahead. We allow 18 ps.
* Timing views. Flat timing of run T2 read hold at FF as -2.5 ps at
  ``u_bank_nw/rreq_index_q[5]``, where the bank's views gave +7.2 ps, an error of 9.7 ps. We
  allow 10 ps.

Hold repair in the bank keeps a further 10 ps beyond the 8 ps uncertainty at every endpoint.

Timing margins
~~~~~~~~~~~~~~

Sign-off's own margins are the clock uncertainty (30 ps for setup, 8 ps for hold) and the 5%
derates. Beyond them each level keeps these:

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Level and check
     - Margin
     - Reason
   * - Bank, setup
     - 10 ps on the global routes, none at sign-off
     - The lanes' FP16 stages set the clock: the path from ``l4_partial_reveal`` to
       ``l5_reveal`` is twenty cells deep, mostly SLVT, with one buffer of useful skew. With the
       estimate fitted to the extraction, the 20 worst endpoints read from 10 ps worse to 21 ps
       better on the global routes than extracted (run R8), so repair there aims 10 ps above zero.
   * - Bank, hold
     - 10 ps at every endpoint
     - Flat timing read a bank input register's hold up to 9.7 ps worse than the bank's views
       (run T2); the estimates' hold error is within about 3 ps (run R8).
   * - Bank, input hold budget
     - -28 ps on the spine inputs
     - The spine may launch up to 18 ps ahead of the port flops, and the views err by up to 10 ps
       (above).
   * - Top, setup
     - 20 ps on the global routes
     - The top's extracted routes read worse than its global routes (by about 79 ps in run T5 and
       49 ps in trial T7, with the kit's RC), and a flavour swap on the routed layout recovers the
       rest.
   * - Top, hold
     - 16 ps at every endpoint
     - On trial T7's routed top the extraction read the 20 worst hold endpoints at FF 6 to 16 ps
       below the estimate; built with 10 ps, T7 read +0.1 ps once extracted.

Rates
~~~~~

The product budget is 123 blended layers a pixel at 3840x2160 and 60 Hz over eight slices.
A slice then handles 30,375 tiles a second, or 31,605 clocks a tile at 960 MHz. A tile of 123
layers holds 251,904 fragments, which take 31,488 clocks at eight a clock (956 MHz). To fit
them into 31,605 clocks the slice needs 7.97 fragments a clock, measured over a tile's
accumulation: the number
of covered fragments accepted, divided by the clocks from the edge that accepts the first
covered fragment to the edge that accepts the later TILE_END of that tile (a - e + 1 clocks,
where e is the first edge and a the later TILE_END's). The workload run
of the testbench prints it as ``FIGURE fragments_per_clock`` and the resolve length
(last beat's transfer edge minus the first's, plus one) as ``FIGURE resolve_cycles``.

The resolve is blocking. After a tile's last fragment at edge e it starts at S = e+12, the
ports reopen after S+1029, and the next tile's first transfer completes at S+1030, so 1,041
clocks pass without a fragment. Back-to-back tiles of 123 layers therefore repeat every 32,529
clocks, 7.74 fragments a clock. At 960 MHz the slice delivers 119 layers a pixel, not 123
(31,505 clocks a tile), and 123 layers would need 988 MHz. A non-blocking resolve would not
close this gap, since at eight fragments a clock every lane's read and write ports are busy,
and it would still need 964 MHz. We keep the resolve blocking and state the gap to the
product.

The idle target is measured from two runs of the testbench: the standard-cell power (macros
excluded) of the idle run, configured and with no fragments, over that of the sustained window
of the workload run, both on the final netlist with extracted parasitics. In the idle run all
four root gates are closed, so the power is the top's clock tree, the ungated branches of the
banks (wake, reset and ``cfg_`` port flops and the leaf gates) and leakage.

One-lane setting
----------------

``LANES_PER_BANK`` = 1 is not the chosen setting. The bank's RTL stops elaboration with an
error at any value other than 2, because the resolve response pairs the pixels of two lanes.

The RTL still holds the one-lane mapping. The lane would own 512 pixels with
``idx = {y[4:1], x[5:2], x[0]}``. RGBA would use four 128x64 macros (macro ``idx[1:0]``, word
``idx[8:2]``) and revealage one 128x64 (word ``idx[6:0]``, field ``idx[8:7]``), five macros a
bank, and the lane word would be 89 bits. The slice would then sustain four fragments a
clock. The mapping has two limitations. The two pixels of a pair sit in different words of
the one revealage macro, so the bank would read only the even pixel and return zeros in
``rrsp_data[159:80]``. The spine is built for two lanes a bank and does not assemble with
one.

RTL freeze
----------

The RTL is frozen at commit 5c667b3, its last change. No miss of the layout and sign-off runs
since then at either level is traced to the RTL, and coverage of lines and branches (at least 90%
at each level) runs in CI with the bench and the mutants. After the freeze an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit message.
