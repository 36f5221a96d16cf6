Integration notes
=================

``mielec_rop`` is a rectangular hard block of 225.828 x 273.24 um. Its spine runs down the
middle of the die and carries every signal pin, on the north and south edges. Four copies of
the hardened bank ``rop_bank`` stand around the spine, and the supply comes from the chip's
bumps on M9. The block has one clock, ``clk``, at 960 MHz in the functional mode (``func``)
and at 100 MHz in scan shift (``shift``). The ports and their protocol are in
:doc:`interface`, and the sizes and budgets used here are derived in :doc:`plan`.

Each figure names the run that produced it. Release 1.0 hands off the layouts of run S1, one
``make signoff`` from a clean checkout, which signed off both levels. S1's bank reads the same
sign-off figures as run R6, and S1's synthesized top netlist and floorplan database are
byte-identical to those of run T5, so the pin figures of the released layout, read in T5, hold
for S1. The timing, clock and power figures of S1's top are its own and are given with the
run's name; figures that name T5 or T6 come from the working runs, whose layout differs from
S1's after placement (see Limitations).

Pins
----

Every signal pin of the top lies in the floorplan's pin zone over the spine, from x = 82.08 to
143.712 um, on the north or the south edge. The east and west edges have no pins. The edge, the
layer and the x of every pin are given by the pin plan, ``flow/top/pin_plan.txt``, which the
floorplan follows exactly, so the pins stay where they are when a rebuild's inputs change. The
floorplan stops if the plan leaves out a port of the netlist, names a port that the netlist
lacks, or puts a pin off its layer's tracks, outside the zone or closer to its neighbour on the
same layer than the spacing below.

.. list-table::
   :header-rows: 1
   :widths: 46 8 10 12 24

   * - Ports
     - Pins
     - Edge
     - Layers
     - Spacing
   * - ``quad0_valid``, ``quad0_ready``, ``quad0_data[369:0]``, the same of ``quad1``, and
       ``clk``
     - 745
     - north
     - M5, M7
     - three tracks (0.144 um on M5, 0.192 um on M7)
   * - ``resolve_valid``, ``resolve_ready``, ``resolve_data[159:0]``, ``rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 181
     - south
     - M5, M7
     - three tracks

The plan is written by ``make pin-plan-top`` (``flow/top/pin_plan.tcl``) from a placed top, and
its first line names the build that it was read from. Each port gets a target, the mean x of
the cells that it meets beyond any buffers or inverters. For a quad input these are its entry
registers, for an output the register that drives it, and for a scan input the bank's scan pin,
since the scan stage stitches the spine's chains again after placement. The slots are every
third track of M5 and of M7 in the zone. The ports of an edge take slots in the order of their
targets, which is the order that gives the least total distance from target to pin. The plan
changes only when it is written again.

This order does not keep a port's bits together. In the current plan the bits of ``quad0`` and
``quad1`` alternate along the north edge in stretches of at most 16 pins, with 185 bits of each
port on either side of the zone's middle. Both ports' valid and ready pins lie at the west end,
from x = 84.54 to 86.352 um, and ``clk`` is on M5 at x = 97.644 um. The north edge uses 426 of
its 428 M5 slots and 319 of its 321 M7 slots. On the south edge the resolve port takes x = 94.044
to 125.724 um, with ``rst_n`` (101.244 um), ``test_mode`` (109.02 um) and ``scan_en``
(111.468 um) among its pins. ``scan_in[7:4]`` lie at the west end beside the west banks' scan
pins and ``scan_in[3:0]`` at the east end, and ``scan_out`` takes x = 129.036 to 142.428 um.
No straps run in the pin zone.

The layouts of release 1.0 were built before the plan, with the order along each edge left to
the pin placer, so for them the order is the one in the final DEF or the hand-off LEF. In run T5
the placer kept the bits of each quad port together in stretches. On M5, ``quad1`` took x =
82.67 to 90.01 um and 114.92 to 143.44 um, with ``quad0`` between them, and on M7 ``quad1``
took x = 82.19 to 105.23 um and ``quad0`` 105.42 to 143.63 um. ``clk`` was on M5 at
x = 143.58 um. On the south edge the resolve port and ``rst_n`` (x = 112.72 um) were on M7 from
x = 89.30 to 120.40 um, and the 18 scan and test pins on M5 at both ends of the zone.

The rows under the north pins also carry the pins' via stacks from M5 and M7, so the flow keeps
logic out of them where it can:

- The tree stage buffers every port and then takes the quad ports' input buffers out again,
  except where a port also feeds logic (728 removed and 14 kept in run T5). Hold repair then
  puts a buffer back on most ports. In the final layout of run T5, 741 of the 742 quad input
  ports meet a ``BUFx2`` first (736 hold buffers and 5 input buffers), and ``quad1_data[184]``
  drives its two entry registers directly (see Limitations).
- A band 8.64 um deep (32 rows) under the north pin zone is held at 40% density during global
  placement. The band steers only the global placer and is removed before legalization, which
  would otherwise treat it as a hard blockage and fail the taps in its rows.

The bank has every signal pin on M4 on its port edge, 0.24 um apart (five tracks), each pin
0.192 um deep. In the bank's R0 view the port edge is the west edge, with ``clk`` at its
middle. The shared ports stand nearest ``clk``, and each lane's ports lie beyond them, lane 0
to the north and lane 1 to the south. Within a bus the lowest bit is nearest ``clk``. The
positions below are read from the final DEF of run R6 and are the same as in runs R4 and R5. They
follow from the outline and the pin count, both frozen.

.. list-table::
   :header-rows: 1
   :widths: 56 12 32

   * - Ports, from ``clk`` outward
     - Side
     - y in R0 (um)
   * - ``clk``
     - middle
     - 64.812
   * - ``cfg_clear_reveal[15:0]``, ``cfg_clear_rgba[63:0]``
     - north
     - 65.052 to 84.012
   * - ``wake``, ``rst_n``
     - north
     - 84.252, 84.492
   * - lane 0: ``rrsp_data[79:0]``, ``credit_idle[0]``, ``credit_return[0]``,
       ``frag_data[87:0]``, ``frag_valid[0]``
     - north
     - 84.732 to 125.532
   * - ``rreq_index[7:0]``, ``rreq_valid``
     - south
     - 64.572 to 62.652
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``test_mode``
     - south
     - 62.412 to 60.252
   * - lane 1: ``rrsp_data[159:80]``, ``credit_idle[1]``, ``credit_return[1]``,
       ``frag_data[175:88]``, ``frag_valid[1]``
     - south
     - 60.012 to 19.212

The supply pins are the bank's M6 straps of VDD and VSS, which are symmetric about the bank's
centre lines, so every orientation meets the top's M7 grid. The copies stand as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 14 26 20 20

   * - Instance
     - Orientation
     - Lower left (um)
     - Port edge
     - Lane 0 half
   * - ``u_bank_ne``
     - R0
     - (144.792, 142.56)
     - west
     - north
   * - ``u_bank_se``
     - MX
     - (144.792, 1.08)
     - west
     - south
   * - ``u_bank_nw``
     - MY
     - (1.08, 142.56)
     - east
     - north
   * - ``u_bank_sw``
     - R180
     - (1.08, 1.08)
     - east
     - south

Budgets
-------

Every functional port of the bank has a port flop, and the spine puts one wire station on
every bus to and from a bank, with the same count for every bank.
Each crossing of the bank edge is therefore a flop-to-flop path of one period, and we give
520 ps of it to the spine. The bank keeps 1041.7 - 520 - 30 = 491.7 ps for the pin-to-flop
route and the flop's setup, or for the flop-to-pin route. Delays count from the mean clock
arrival at the level's registers. The mode SDCs of both levels drive the inputs with
``BUFx4_ASAP7_75t_R`` and load the outputs with 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 40 8 13 13 13 13

   * - Bank ports
     - Dir
     - func max (ps)
     - func min (ps)
     - shift max (ps)
     - shift min (ps)
   * - ``frag_valid``, ``frag_data``
     - in
     - 520
     - -28
     - 5,000
     - -28
   * - ``rreq_valid``, ``rreq_index``
     - in
     - 520
     - -28
     - 5,000
     - -28
   * - ``cfg_clear_rgba``, ``cfg_clear_reveal``, ``wake``, ``rst_n``
     - in
     - 520
     - -28
     - 5,000
     - -28
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - in
     - 520
     - -28
     - 5,000
     - -28
   * - ``credit_return``, ``credit_idle``, ``rrsp_data``
     - out
     - 520
     - 0
     - 5,000
     - 0
   * - ``scan_out``
     - out
     - 520
     - 0
     - 5,000
     - 0

The -28 ps input hold budget lets the spine's data change up to 28 ps before the bank's mean
clock arrival. It holds 18 ps for a wire station launched ahead of the bank's port flops
(17.7 ps at FF in run T2's tree) and 10 ps for the error of the bank's timing views against
flat timing (9.7 ps in run T2). ``scan_en`` and ``test_mode`` are under case analysis in both
modes, so their budgets time nothing.

The bank's timing views give each input's setup and hold as one figure, taken at an ideal
input edge, so a slow edge at a bank pin costs delay inside the bank that the top cannot see.
Every input pin of the views therefore carries a ``max_transition`` of 150 ps at each corner,
which the top's repair and sign-off's electrical check both read. On run T3, before the limit,
587 of the 1,104 bank input pins saw over 150 ps at SS and up to 628 ps, and flat timing read
``u_bank_ne``'s chain input at -31.6 ps where the top read +70.8 ps (trial E1).

The top meets these budgets in three ways:

- With one wire station on every bus, the spine's 520 ps hold only the station's
  clock-to-output or setup and the wire to the bank pin. Synthesis keeps every register of the
  top from merging, so each bank keeps its own stations. Up to run T3, synthesis had merged
  the four banks' stations of equal data (the clear values, the bank reset) into one set of
  flops that drove all four banks.
- The spine's register mean is brought to the banks' port flop arrival, as the top's tree
  takes it (see Clock). While the spine mean is earlier than that arrival at SS, the tree stage
  adds ``BUFx4_ASAP7_75t_L`` to a chain ahead of the spine tree's root. In run T5 the spine
  tree came out at 426.1 ps at SS, already past the banks' 406.7 ps, so the chain has no
  buffer (418.6 ps on the finished tree).
- Hold is repaired at the top on the bank's views with 16 ps beyond the 8 ps uncertainty,
  scan hops included (4,082 hold buffers at the tree stage of run T5).

.. list-table::
   :header-rows: 1
   :widths: 40 44 16

   * - Top with its banks
     - Figure
     - Run
   * - setup at SS, bank views (sign-off)
     - +17.8 ps, ``u_quad_input0.entry_slots[178]`` to ``u_crossbar.lane_data[222]``
     - S1
   * - hold at FF, bank views (sign-off)
     - +10.0 ps, ``u_crossbar.lane_data[78]`` to ``u_crossbar.lane_data[80]`` (scan input)
     - S1
   * - setup at SS, flat timing
     - +17.8 ps at the top, +1.9 ps inside every bank copy (paths inside the bank), in ``func``
     - S1
   * - hold at FF, flat timing
     - +10.0 ps at the top; +1.0 ps in ``u_bank_se`` (into its input register
       ``rreq_index_q[6]``) and +7.2 ps in the other three copies (paths inside the bank), both
       modes
     - S1
   * - setup at SS and hold at FF, working runs
     - sign-off +16.4 ps and +2.5 ps; flat timing +16.4 ps and +2.5 ps at the top, +1.9 ps and
       +7.2 ps in every bank copy
     - T6
   * - before the input hold budget and the slew limit
     - Flat hold -2.5 ps at FF at 11 bank input registers on a 0 ps input hold budget (T2).
       Flat setup -31.6 ps at ``u_bank_ne``'s chain input from an edge of 495 ps (T3).
     - T2, T3

Flat timing reads the netlists and extracted parasitics that sign-off writes for both levels,
with the bank's SPEF read once for each copy, and every driver was annotated in runs T5, T6
and S1.

The bank's own side of these budgets is met in run R6, with the figures of run R5. Its worst
setup slack is +1.9 ps at SS (``l3_accumulated[42]`` to ``l4_partial_sum[61]`` of lane 1) and
its worst hold slack +7.2 ps at FF, both on paths inside the bank. Its outputs have +249.9 ps of
setup slack at SS (``rrsp_data[64]``) and +76.7 ps of hold slack at FF (``rrsp_data[139]``).

The top's own ports have these budgets towards the chip.

.. list-table::
   :header-rows: 1
   :widths: 40 8 17 17 18

   * - Top ports
     - Dir
     - func max (ps)
     - func min (ps)
     - shift max / min (ps)
   * - ``quad*_valid``, ``quad*_data``
     - in
     - 520
     - 0
     - 4,000 / 0
   * - ``quad*_ready``
     - out
     - 520
     - 0
     - 4,000 / 0
   * - ``resolve_ready``
     - in
     - 470
     - 0
     - 4,000 / 0
   * - ``resolve_valid``, ``resolve_data``
     - out
     - 470
     - 0
     - 4,000 / 0
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 520
     - 0
     - 4,000 / 0
   * - ``scan_out``
     - out
     - 520
     - 0
     - 4,000 / 0
   * - ``rst_n``
     - in
     - 520 from the pin, without clock latency
     - not checked
     - 4,000 / 0

In run S1's sign-off the worst setup path at SS starts at a quad entry register (the +17.8 ps
above), the worst hold path at SS ends at a wire station's scan input (+14.4 ps,
``u_quad_input0.entry_slots[539]`` to ``gen_station[2].u_clear.q[63]``), and the outputs keep
+172.8 ps of setup at SS (``scan_out[0]``) and +25.4 ps of hold at FF (``resolve_data[58]``).
In run T6's sign-off the worst setup path at SS starts at a quad port (the +16.4 ps above), and
the worst hold path at SS ends at a quad entry register's scan input (+18.4 ps,
``gen_station[3].u_credit.q[0]`` to ``u_quad_input1.entry_slots[549]``). The outputs keep
+179.6 ps of setup at SS (``scan_out[1]``) and +27.8 ps of hold at FF (``scan_out[2]``). In
run T5, before the ``route_fix`` stage and the flavour swap on sign-off's budgets, setup read
+7.0 ps at SS.

``rst_n`` is asynchronous in ``func`` and enters only the reset synchronizer, so it has a
maximum delay and no hold check. In ``shift`` it is timed like the other inputs, except into
the synchronizer's first flop, which feeds only the second one (``make prove-reset-bypass``
proves the bypass behind that exception).

Clock
-----

The clock enters at the top's ``clk`` pin on the north edge. The banks get a trunk of three
``BUFx12f_ASAP7_75t_L``, one at the pin, one in the middle of the spine and one beside each
bank's ``clk`` pin. The spine's own tree is built by the tree builder, with the clock gates
of more than 64 registers split by location (46 gates into 116 copies in run T5), and the
delay chain above ahead of its root. The builder clusters at most 16 sinks within 25 um, to
avoid the long leaves behind the top's clock slew in run T2. A tree net that still reaches
more than 35 um from its driver gets one more buffer at the centre of its loads (17 nets in
run T5).

The trunk and the delay chain run up to 130 um on their own, so the clock port's net, the trunk
up to the buffers beside the banks and the delay chain are routed with double spacing at the
default width, since twice the minimum width is illegal on the kit's M4 and M5 (run T3). The
short feeds from those buffers to the bank ``clk`` pins keep the default rule, because wide wires
there left no track for the banks' own scan links beside the pin.

The quad entry registers (``entry_slots`` and ``entry_type`` of ``u_quad_input0`` and
``u_quad_input1``, 1,464 registers in run T5) take the quad ports and launch the crossbar's
longest paths, so they are clocked early. Their 32 clock gates are fed from four root buffers
(``clkbuf_early_root_0`` to ``_3``, ``BUFx12f_ASAP7_75t_L``), one amid each group of eight gates
along the pins, whose input is taken from a net earlier in the spine tree. One root for all 32
gates carried 99.7 fF at 122 ps of slew in run T3. The flow picks that net so that the entry
registers' mean arrival lies about 30 ps at SS ahead of the spine's register mean, which keeps
them within the port register skew limit below. In run T5 the search settled on a feed that gave
385.2 ps against a target of 389.6 ps, with the spine mean at 418.6 ps. The paths out of the
entry registers gain that time, and the lead also eases their input hold at the quad ports,
though not by enough (see the end of this section).

Inside the bank the tree is the bank's own, and its timing view carries the clock paths from
its pin. Since run R5 it includes four useful-skew buffers (``BUFx4_ASAP7_75t_L``, named
``clkbuf_skew_*``), one on each leaf net that clocks the ``l5_reveal`` registers of the two
lanes. They clock those registers one buffer late, because the path into them from
``l4_partial_reveal`` is twenty cells deep while the paths out of them have slack to spare.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 30

   * - Clock arrival
     - SS (ps)
     - FF (ps)
     - Run
   * - top ``clk`` pin to the bank ``clk`` pins
     - 197.7 to 205.6
     - 125.1 to 132.3
     - T5, clock tree
   * - bank ``clk`` pin to its earliest clock sink (the view's shortest clock path)
     - 205.1
     - 118.8
     - T5, on the views of R6
   * - the banks' port flops as the top's tree takes them (the two above summed, mean of
       the four banks)
     - 406.7
     - 247.5
     - T5, clock tree
   * - spine register mean
     - 418.6
     - 250.3
     - T5, clock tree
   * - spine register mean, extracted
     - 402.1
     - 242.9
     - T6, sign-off
   * - spine register mean, extracted
     - 392.5
     - 238.5
     - S1, sign-off
   * - bank register mean from its ``clk`` pin
     - 337.9
     - 188.5
     - R6, clock tree
   * - bank register mean from its ``clk`` pin, extracted
     - 318.8
     - 179.9
     - R6, sign-off

.. list-table::
   :header-rows: 1
   :widths: 16 20 34 14 16

   * - Level
     - Clock skew
     - Port register skew, SS / FF (at most 52.1 ps)
     - Clock slew at TT (at most 60 ps)
     - Run
   * - top
     - 85.7 ps
     - 45.4 / 30.3 ps, worst at ``u_output.resolve_data[65]`` and ``[66]``
     - 38.1 ps
     - S1, sign-off
   * - top
     - 96.2 ps (T5)
     - 51.0 / 29.8 ps, worst at ``u_quad_input1.entry_pending[3]``
     - 45.6 ps
     - T6
   * - bank
     - 69.8 ps
     - 45.7 / 40.4 ps
     - 32.6 ps
     - R6

The clock gates near each partition's root are these:

- Each bank has a root gate, ``u_root_gate`` (``rop_clock_gate``, mapped onto
  ``ICGx1_ASAP7_75t_R``), next to its ``clk`` pin. Its enable is formed on the ungated clock
  from the ``wake`` port flop, the reset port flop, the sweep-running flops and "bank not
  empty", and its test enable is ``scan_en``. The port flops and the wake logic sit ahead of
  it on the ungated clock. Below it, Yosys leaf gates gate registers by their enables (80
  gates in all in run R6).
- The spine has no root gate. Its 77 gates from synthesis (193 after the split in run T5) are
  leaf gates, and the tree builder counts each gate's subtree into its arrival, so gated and
  free registers come out together.

The root gate and the gated tree below it put most bank registers behind more cells than
the port flops, and the bank's tree balances the port flops to the gated registers within the
port skew above. The spine's tree aims its mean at the banks' earliest clock sink instead, so
a wire station can launch before the port flop that captures its data. That is the hold risk
at the bank's inputs. The top's hold repair covers it on the bank's views, and the bank's
-28 ps input hold budget adds 18 ps for the spine's early leaves (17.7 ps at FF in run T2)
and 10 ps for the views' error against flat timing. The port flops stay on the ungated clock
while the root gate is closed, so the hold checks at the ports are the same whatever the
gate's state. With all four root gates closed (the idle run), the top's tree, the banks'
ungated branches and leakage remain.

Hold at the quad ports has a cause of its own. The input delay counts from a reference
register's clock path with the early derate (264.6 ps at FF in run T5's tree), while an entry
register captures on its late path (289.7 ps at FF for ``entry_slots[463]``). The 5% derates
therefore cost about 25 ps at FF, and the hold repair adds its 16 ps margin. The entry
registers' 33 ps lead at SS covers less than half of that, so about 1,420 hold buffers sit at
the quad inputs just south of the pin band (1,419 of the tree stage's 4,082 in run T5). A
larger lead would exceed the port register skew limit, where the top's worst port register
already stands at 50.5 ps.

Reset
-----

``rst_n`` enters ``rop_reset_sync`` in the spine, two flops without an asynchronous clear, so
both of its edges are synchronized. The synchronizer is not on a scan chain. The synchronized
reset runs down a pipeline and reaches each bank's ``rst_n`` pin through one wire station, as
a synchronous reset. Let k be the first edge at which the top samples ``rst_n`` low and m the
first at which it samples it high. At the bank pin, j (first low sample) is k+4 and b (first
high sample) is m+4.

.. list-table::
   :header-rows: 1
   :widths: 16 14 35 35

   * - Reset
     - Minimum
     - During reset
     - After reset
   * - ``rst_n`` at the top
     - 4 periods of ``clk`` low
     - ``quad0_ready``, ``quad1_ready`` and ``resolve_valid`` are 0 after edge k+2. Quad
       transfers that complete up to k+2 are discarded. A resolve beat that transfers up to
       k+2 is a correct beat of its tile, and the rest of that tile is lost. The logic behind
       the ports is reset from k+3.
     - ``quad*_ready`` is 1 after m+137, and the first transfer can complete at m+138.
       ``resolve_valid`` stays 0 until the next resolve's first beat. The configuration holds
       its reset values, the error flag is 0 and every pixel holds accumulation +0.0 and
       revealage 1.0.
   * - ``rst_n`` at a bank pin
     - 2 clocks low
     - The bank's logic is reset at edges j+1 to b. ``credit_return`` is 0 from j+1, and
       ``credit_idle`` is 0 after edges j+1 to b+129.
     - The clear sweep writes word w at b+2+w. ``credit_idle`` is 1 after b+130, and no
       fragment or request may reach the bank before that.
   * - ``rst_n`` with ``test_mode`` at 1
     - 4 periods, as at the top
     - The synchronizer is bypassed, so every edge comes two clocks earlier. The three
       outputs are 0 after edge k.
     - ``quad*_ready`` is 1 after m+135, and the first transfer can complete at m+136.

``test_mode`` may change only while ``rst_n`` has held its level for at least two clocks. A
reset whose edge k+2 comes no later than m+137 of the reset before it keeps the ports closed,
and the sequence restarts from its k. With a later k the ports are 1 after m+137 of the first
reset and 0 after k+2 of the second.

Scan
----

Every flop but the two of the reset synchronizer is an ``SDFHx1`` scan flop (7,573 of the
spine's 7,575 flops in run T5), which has only an inverting output, so a chain of odd length
inverts its pattern. Top chain c runs from ``scan_in[c]`` through chains 2(c mod 2) and
2(c mod 2)+1 of bank c/2 and then through spine segment c to ``scan_out[c]``. Chains 0 and 1
therefore pass ``u_bank_ne``, 2 and 3 ``u_bank_se``, 4 and 5 ``u_bank_nw``, and 6 and 7
``u_bank_sw``. Each bank chain input stays on its ``scan_in`` port, as the RTL wires it, and the
spine segment is stitched from the bank's scan pins outward to the ``scan_out`` port. The bank
inputs then match the synthesized netlist, and only the ``scan_out`` ports are rewired.

.. list-table::
   :header-rows: 1
   :widths: 14 12 52 22

   * - Level
     - Chains
     - Length (flops)
     - Run
   * - top
     - 8
     - 2,711 (inverting) on chains 0 to 4 and 2,710 on chains 5 to 7, each two bank chains
       and then a spine segment of 947 or 946 (spread 0.04%)
     - T5 and S1
   * - bank
     - 4
     - 882 each, none inverting
     - R6 and S1

The shift mode runs ``clk`` at 10 ns with ``scan_en`` and ``test_mode`` held at 1. Every
clock gate is open, since its test enable is ``scan_en``. The SRAM wrappers hold the macros'
read and write enables low while ``scan_en`` is 1, so shift leaves the arrays as they were.
The state of the tile is lost, and a reset must follow a shift before functional traffic.
The shift SDCs keep the uncertainty of ``func`` and set the port budgets in the tables above.
The top's shift SDC has one exception, the hold check into the synchronizer's first flop. No capture
mode is constrained.

``test_mode`` bypasses the reset synchronizer at the top. The bank does not read it, and it
stands at the bank only so that the top and every bank share one test interface. In ``func``
both ``scan_en`` and ``test_mode`` are 0. With ``test_mode`` 1 and ``scan_en`` 0 the block
works as in ``func``, with the reset edges given for ``test_mode`` (see Reset).

The scan shift simulation passed on the final netlists of runs T5, T6 and S1 (``make scan-shift-top``, 8
chains in 8,149 shift cycles), with no mismatch, no unknown after the fill and no SRAM enable at
1 in any of the 24 macros. On the bank it passed on the final netlists of runs R5, R6 and S1 (``make
scan-shift-bank``, 4 chains in 2,662 shift cycles).

Power
-----

The bank's grid has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. The
top's grid has M1 and M2 rails and M5 and M6 straps in the spine, M7 straps over the whole
core joined to the banks' M6 pins, and M8 and M9 straps of 1.6 um at a 10 um pitch. The bumps
stand on one lattice a rail at a 50 um pitch, through the die's centre for VDD and offset by
half a pitch in both axes for VSS. Each bump is a 16 um pad and feeds every M9 strap of its
rail under it, at points 3.5 um apart along the strap. The feed points are committed in
``signoff/mielec_rop.sources.toml``, which the grid stage writes and CI compares with the
grid.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Rail
     - Pad centres (um)
     - Pads
     - Feed points
   * - VDD
     - x = 12.914 + 50i (i = 0 to 4), y = 36.62 + 50j (j = 0 to 4)
     - 25
     - 250, on two M9 straps a pad
   * - VSS
     - x = 37.914 + 50i (i = 0 to 3), y = 11.62 + 50j (j = 0 to 5)
     - 24
     - 224, with three points a strap in the top row, which reaches past the ends of the M9
       straps

The 3% static drop a rail is shared between the levels, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 12 12 52 24

   * - Level
     - Share
     - Static drop
     - Run
   * - bank
     - 0.5%
     - 0.335% on VDD (2.35 mV) and 0.302% on VSS (2.11 mV), fed over its own 24 VDD and 23
       VSS pin shapes on M6, worst at lane 1's revealage macro
     - R6 and S1
   * - top
     - 2.5%
     - 2.481% on VDD (17.4 mV, worst in ``u_bank_ne`` at (184.752, 207.216) um) and 1.464%
       on VSS (10.2 mV, in ``u_bank_se``), fed at the 250 and 224 points above
     - T6 and S1

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Power (all estimates)
     - Figure
   * - macros at full rate, specification
     - 1.5 mW a 128x64 and 1.0 mW a 64x64, 8 mW a bank, 32 mW in all
   * - bank in the workload at TT, sign-off
     - 53.20 mW, of which 39.9 mW in the macros (their Liberty's internal power with the
       specification's figures), run R6
   * - top in the workload at TT, sign-off
     - 227.8 mW, of which 212.8 mW are the four banks, each counted at the 53.2 mW of its own
       run, and the rest the top's cells (8.04 mW internal, 6.85 mW switching, 0.05 mW
       leakage, 4.33 mW of it in the clock), run T5; T6's sign-off reads the same 227.8 mW
   * - top in the workload at TT, sign-off, release run
     - 228.4 mW, of which 212.8 mW are the four banks, and the rest the top's cells (8.49 mW
       internal, 7.05 mW switching, 0.05 mW leakage, 4.30 mW of it in the clock), run S1
   * - idle against full load, standard cells of both levels
     - 5.919 mW against 68.234 mW, 8.67% (at most 15%), at TT on the final netlists of runs
       T6 and R6 with their extracted parasitics (``make idle-power POWER_STAGE=final``)
   * - idle against full load, standard cells of both levels, release run
     - 5.891 mW against 68.859 mW, 8.55% (at most 15%), at TT on the final netlists of run S1

Views
-----

``make handoff`` collects the views of both levels in ``build/handoff/<level>/`` and then
reads every one back. Each level gets the same set of files.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Content
   * - ``<level>.gds``
     - The final GDS. At the top, the bank's GDS is merged for its four copies. The SRAM
       macros have no layout and stay empty cells.
   * - ``<level>.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` of the final database, so the layers
       that the block uses are blocked over its whole area.
   * - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - ``write_timing_model``, one corner a session with that corner's Liberty only and the
       extracted parasitics, from an SDC that holds the clock alone, with no driving cell and
       no port delays. The top's models time the banks with the bank's model of the same
       corner.
   * - ``<level>.v``
     - The final netlist.
   * - ``<level>.spef``
     - The extracted parasitics of the final database.
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - The mode's SDC, read on the final database with its extracted parasitics and written
       out again, so the reference pin of the mean clock arrival is the register that sign-off
       chooses and the file needs none of the flow's scripts.

The read-back (``flow/handoff/read_back.py``) checks each view with a tool an integrator would
use, and a missing file, a failed session or a warning fails it:

- LEF with each Liberty in OpenROAD: the cell's name and class, the same pins with the same
  directions in both, setup, hold and clock-to-output arcs in every corner, clock-to-output
  slowest at SS and fastest at FF, and the top's LEF size against the die in its DEF.
- Netlist, SPEF and each mode's SDC in OpenSTA: a Liberty for every instance but the
  physical-only cells, four bank copies at the top, parasitics on every driver, a clock, and
  no warning while reading; and the worst setup and hold slack at SS in each mode, which must
  not be negative, since the views are those of a signed-off layout. Only SS is read, and this
  is no repeat of sign-off's timing.
- The top's GDS in KLayout against its DEF: the top cell, the die outline, every master as a
  cell with layout, the instance counts, each bank copy at its place and orientation, and the
  merged bank against the bank's own GDS.
- Both GDS files against the kit's GDS: each cell name once (no ``NAME`` beside a ``NAME$1``),
  and every library cell with the kit's shape count on every layer, so that a cell read twice
  fails in either form.

``make handoff-read-back-fault`` feeds the read-back a top SS Liberty cut in half and passes
only if the read-back fails on that view. ``make handoff-read-back-slack-fault`` feeds it the
top's functional SDC with the clock at 900 ps and passes only if the read-back fails on that
mode's slack (it read -125.3 ps of setup on the views of run T6).
``make handoff-read-back-gds-fault`` makes a copy of the top's GDS in which the bank places a
second cell ``NAME$1`` of one library cell and another library cell has its shapes twice
(``flow/handoff/double_cell.py``), and passes only if the read-back fails both checks on it.

``make handoff`` ran on the final layouts of runs R6 and T6 (run record "H1: hand-off views of runs R6 and T6")
and its read-back passed on every view of both levels: each LEF with each corner's Liberty (274
setup and hold arcs at the bank, 754 at the top, clock-to-output slowest at SS and fastest at FF),
both netlists with their SPEF and both mode SDCs in OpenSTA, and the top's GDS against its DEF in
KLayout (386,247 components, the four bank copies at their places and orientations, the merged
bank with the bank GDS's 451,905 instances).

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Level
     - Mode
     - Setup WNS at SS
     - Hold WNS at SS
   * - bank
     - ``func``
     - +1.9 ps
     - +16.0 ps
   * - bank
     - ``shift``
     - +4,510.3 ps
     - +27.7 ps
   * - top
     - ``func``
     - +16.4 ps
     - +18.4 ps
   * - top
     - ``shift``
     - +5,504.6 ps
     - +36.2 ps

On the layouts of run S1 the read-back passed on every view as well (the same 274 and 754 setup
and hold arcs, 382,610 components in the top's GDS and DEF, the merged bank with 451,904
instances). Its slacks at SS: bank ``func`` +1.9 ps setup and +16.0 ps hold, bank ``shift``
+4,510.6 ps and +27.7 ps, top ``func`` +17.8 ps and +14.4 ps, top ``shift`` +5,470.3 ps and
+32.8 ps. With the 900 ps clock the top's functional views read -123.9 ps of setup, and the
read-back failed on it, as it must.

The first read-back on T6 wrote each mode's SDC from the database without its parasitics, as the
hand-off of runs R5 and T4 had done. The reference register of the budgets then came out another
one than sign-off's, and the top's functional views read -6.0 ps of setup at SS where sign-off
reads +16.4 ps; the read-back noted that figure without judging it. The SDCs are now written on
the extracted parasitics, and the read-back judges the slack; run on the SDC written the old way,
it fails on that -6.0 ps.

Limitations
-----------

- Figures that rest on the SRAM model, which is typical only, are estimates. They are the
  macros' timing (218 ps to read data, 50 ps setup and hold, timed with a 10% derate), the
  bank's resolve path through the macros, the macro power, and with it the power and static
  drop of both levels.
- The resolve is blocking. At 960 MHz the slice delivers 119 of the product's 123 blended
  layers a pixel at 3840x2160 and 60 Hz, and 123 would need 988 MHz.
- Only ``LANES_PER_BANK`` = 2 is built, because the resolve response pairs the pixels of two
  lanes. Any other value stops the bank's elaboration at an ``$error``. Yosys, Verilator and
  Icarus each stop at one lane and elaborate two (run R5).
- ASAP7 has no LVS deck, so sign-off's LVS traces the GDS's metal and vias to the cells' pins
  and extracts no device, and at the top it traces the bank copies to their pins only. The DRC
  deck ran on 129 of the top's 644 windows (runs T5, T6 and S1) and on 36 of the bank's 104 (runs R6
  and S1).
- Release 1.0 rests on run S1, one ``make signoff`` from a clean checkout: its sign-off steps
  gave ``SIGNOFF PASS rop_bank: 27 passed`` and ``SIGNOFF PASS mielec_rop: 28 passed``, and the
  release bars on the same layouts ``SIGNOFF PASS rop_bank: 28 passed`` and ``SIGNOFF PASS
  mielec_rop: 29 passed``; ``signoff/pending`` is empty. S1 was started at commit b479273 and
  continued in the same build folder after each session stop, by the same command, up to commit
  6bcc3b8; the stages up to the top's route stage were not redone, since their inputs' content
  did not change. The top's ``route_fix`` stage (``flow/top/eco_route.tcl``) put a
  ``BUFx4_ASAP7_75t_L`` beside the driver of one net over the slew limit (``net4549``) and a
  ``BUFx2_ASAP7_75t_R`` at the ``test_mode`` port, and routed the layout again to 0 markers in
  its fifth invocation; its earlier attempts stopped on pins without an access point (LR-24 in
  :doc:`design_review`). ``make handoff`` wrote the views of S1's layouts and read them back
  (all 35 lines pass), as it did on runs R6 and T6 (run H1). Every step of the run's suite
  passed (22 of 22).
- The working runs R6 and T6 also pass sign-off (28 and 29 checks). T6 continued from T5's
  routed layout with the same ``route_fix`` stage. The detailed router does not repeat itself
  exactly at a fixed thread count: S1's bank, whose route stage log matches R6's line for line
  up to the router's first pass (the tree stage's database is byte-identical), read 6,184
  markers after that pass where R6 read 6,186, so S1's layouts are their own, and S1's top has
  2.9% more cell area than T6's.
- About 1,420 hold buffers sit at the quad inputs just south of the pin band, because the input
  budget counts from a reference register's early clock path while the entry registers capture
  on their late one (see Clock, and LR-18 in :doc:`design_review`). It is not fixed, since a
  lead of the entry registers large enough to cover it would exceed the port register skew
  limit.
