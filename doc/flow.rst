Bank implementation flow
========================

The bank partition ``rop_bank`` is hardened once and placed four times around the spine. Its flow is
our own Yosys and OpenROAD Tcl, one script per stage, each leaving a checkpoint under
``build/rop_bank/``. Make drives it (``flow/bank.mk``), and a stage is redone only when the content of
its inputs changes: every stage has a stamp file that holds a hash of its scripts, settings and input
checkpoint, and the stamp is rewritten only when that hash changes. The platform's files are read
where they lie in ``$FLOW_HOME/platforms/asap7``.

Settings for every stage of the bank are in ``flow/bank/settings.tcl``. Scripts that the top level
shares are in ``flow/common/`` and take the level's settings file as ``LEVEL_SETTINGS``.

Stages
------

Wall times are those of runs R3 (to the tree) and R4 (routing on), on four threads.

=============  ============================  ===================  =========
stage          script                        checkpoint           wall time
=============  ============================  ===================  =========
synthesis      ``flow/common/synth.tcl``     ``synth.v``          18 s
floorplan      ``flow/bank/floorplan.tcl``   ``floorplan.odb``    6 s
power          ``flow/bank/pdn.tcl``         ``pdn.odb``          12 s
placement      ``flow/bank/place.tcl``       ``place.odb``        148 s
scan chains    ``flow/bank/scan.tcl``        ``scan.odb``         1 s
clock tree     ``flow/bank/cts.tcl``         ``cts.odb``          248 s
routing        ``flow/bank/route.tcl``       ``route.odb``        3,167 s
final          ``flow/bank/final.tcl``       ``final.odb``, GDS   58 s
views          ``flow/bank/views.tcl``       ``views/``           65 s
=============  ============================  ===================  =========

Targets: ``make synth-bank``, ``floorplan-bank``, ``pdn-bank``, ``place-bank``, ``scan-bank``,
``cts-bank``, ``route-bank``, ``final-bank``, ``views-bank``, ``check-floorplan-bank``,
``check-floorplan-bank-fault``, ``check-chains-bank``, ``early-bank`` and ``signoff-bank``. Each
stage writes a short report beside its checkpoint (``scan.rpt``, ``cts.rpt``, ``route.rpt``,
``final.rpt``) and the paths behind it (``cts_timing.rpt``, ``final_timing.rpt``).

Synthesis
---------

The RTL is read with ``read_slang`` (``rtl/rop_pkg.sv`` first, then every ``rtl/*.sv``) and
flattened under ``rop_bank``. Memories are mapped to flops before the coarse passes, and FSM
recoding is off. Otherwise ``opt_mem`` drops the constant bit 84 of the lane FIFO's entries and
``memory_map`` renumbers the bits above it, and the FSM pass recodes ``l2_forward`` to one-hot. In
both cases registers of the netlist carry the names of other RTL bits, and sign-off's ``rtl``
check pairs them wrongly (586 registers were reported in run R1). The macros and the ICG are black boxes from their Liberty files. The
root clock gate wrapper ``rop_clock_gate`` holds a latch model for simulation, so synthesis keeps it
as a black box and maps it onto ``ICGx1_ASAP7_75t_R`` (``flow/common/clock_gate_map.v``).

Clock gating below the root comes from ``clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE``,
run after the fine-grained mapping and ahead of ``dfflibmap``. Every ICG's ``SE`` is then connected to
``scan_en``.

A register written as ``if (!rst_n) q <= 0; else if (en) q <= d;`` comes out of the coarse passes as a
``$sdffe``, whose reset overrides the enable. Gating it by ``en`` would leave the reset acting only
when ``en`` is high. We handle it in two steps:

- ``flow/common/fold_reset.v`` rewrites every ``$sdffe`` as a ``$dffe`` whose enable is ``en | reset``
  and whose data is ``reset ? value : d``. Synthesis writes the design before and after the rewrite,
  and a stage of its own (``make prove-fold-bank``, ``flow/common/prove_fold.tcl``) proves the two
  equal with ``equiv_make``, ``equiv_simple`` and ``equiv_induct``. It proved 10,582 points on the
  current RTL in 141 s and fails if any point is unproved. The proof runs in ``make signoff`` and not
  at every landing, because on the top level it takes about 17 minutes.
- Before ``clockgate`` the script asserts that no ``$_SDFFE_*`` cell is left. What remains is plain
  enables and ``$_SDFFCE_*`` registers, whose reset acts only under the enable in the RTL too, so a
  gate driven by that enable keeps their function exactly.

On the current RTL 38 gates from ``clockgate`` (at least four flops each) and the root gate gate
most of the 3,528 flops.

Flops map to ``DFFHQNx1`` only. ``DFFHQx4``, ``DFFLQx4`` and the other flops without a scan twin are
``dont_use``, so the placement stage can swap every flop for ``SDFHx1`` with the same inverting
output. ABC maps with an empty adder map, Kogge-Stone carry trees, Booth multipliers and a
delay-oriented script (``flow/common/abc.script``) at the 1041.7 ps period.

Results at synthesis: 18,943 standard cells (5,903 LVT, 13,040 RVT), 3,528 flops, 39 clock gates
and six macros. The report is ``build/rop_bank/synth_cells.txt`` beside Yosys's ``synth_stat.txt``.

Multi-Vt policy
---------------

- Flops, ties and taps are LVT. Clock gates are ``ICGx1_ASAP7_75t_R``, the cell of the root gate
  wrapper.
- ABC maps logic from the LVT and RVT libraries together.
- SLVT enters only through ``repair_timing``'s Vt swaps at placement.
- The placement stage counts the share of SLVT in the standard cells (taps aside) and fails when it
  is over 32%.

Floorplan
---------

The core is sized from the synthesized netlist, with every flop counted as its scan flop:

.. code-block:: text

   core = (1.2 x scan cell area + macro area + tap area) / 0.53
        = (1.2 x 2,700.7 + 1,591.7 + 78.9) / 0.53 = 9,267 um2

The factor 1.2 leaves room for the growth from the scan netlist to the routed design. The die is
snapped to 2.16 um in x (site 0.054, M3 0.036 and M5 0.048 um) and 8.64 um in y (row 0.27, M4
0.048 and M6 0.064 um), so mirrored copies keep rows and tracks on the grid. The core is inset by
1.08 um on every side (20 sites, four rows), which keeps the edge rails whole. We take the smallest
die whose core holds the area above and whose height is within 2% of 1.6 times its width. An
aspect of exactly 1.6 would need the width on steps of 10.8 um, and each step adds about 14% of
area.

============================  =====================
item                          value
============================  =====================
die                           79.92 x 129.60 um
core                          77.76 x 127.44 um (9,909.7 um2)
aspect                        1.622
inner column (lane 0, MY)     x = 46.656 um
outer column (lane 1, R0)     x = 70.416 um
channel between the columns   15.40 um
============================  =====================

The outline follows the RTL, and the floorplan script recomputes it on every run
(``build/rop_bank/floorplan.rpt``). It is larger than the first estimate of 75.6 x 120.96 um, which
had no inset and took the die as the core. The inset takes 2.16 um from each side length, and the
smallest grid step that keeps the aspect within 2% then gives 7% more core than the formula asks
for (a width of 77.76 um would need a height of 129.6 um, an aspect of 1.67).

The six macros are found by master name, and each macro's lane is read from its hierarchical name
(the first number after ``lane``). Each lane's column stacks the two 128x64 macros above the 64x64,
centred in height. Lane 0 stands in the inner column, mirrored (MY) with its pins to the east, and
lane 1 in the outer column at R0 with its pins to the west, so both face one channel. Macros sit on a
grid of 0.432 um in x and 2.16 um in y, which puts their M4 pins on track. Rows are cut 2 um around
every macro, which is the keep-out for standard cells. Taps are placed every 25 um.

Every signal pin is on M4 at the west edge, at a pitch of 0.24 um on the M4 track grid. ``clk`` is
at the middle of the edge. The north half holds lane 0 and the south half lane 1. Shared ports sit
nearest the middle, with ``cfg_``, ``wake`` and ``rst_n`` to the north and ``rreq_``, ``scan_`` and
``test_mode`` to the south. Lane buses are split by bit, so ``rrsp_data[79:0]``, ``frag_data[87:0]``
and bit 0 of ``frag_valid``, ``credit_return`` and ``credit_idle`` belong to lane 0.

Power grid
----------

M1 and M2 rails follow the rows. M6 straps (0.288 um) alternate VDD and VSS every 2.7 um and M5
straps (0.12 um) every 1.35 um, each in an odd count centred on the die, so the grid looks the same
in R0, MX, MY and R180 and meets the top's straps in every copy. The supply pins are the M6 straps.

Each macro draws about 9 mA at sign-off's power (its Liberty's internal power and the
specification's 1.0 or 1.5 mW) through M4 bars across its width, 18 a net. With the core's M5
straps every 5.4 um a net, only one or two straps reached a macro's bars, and the drop at the
macros was 1.16% on VDD and 1.74% on VSS (run R1). A macro grid now puts M5 straps of 0.12 um over
each macro, VDD and VSS alternating every 0.54 um, joined to the bars below and to the M6 straps
above, and the core straps stop at the macro's halo. With the macros' power alone the drop fell
to 0.34% and 0.30%. Sign-off then found the worst drop at cells on the channel between the macro
columns (0.62% and 0.69%, run R2), 3.6 to 4.1 um along their M2 rails from the nearest M5 strap of
their net. With the M5 straps at half the spacing the bank passed (run R3). The closing notes' ``-cut_pitch`` rules are for the
M6 to M7 and M8 to M9 connections, which the top level makes over the bank. The bank's grid ends on
M6 and needs none.

Placement
---------

``flow/common/scan_swap.tcl`` replaces every ``DFFHQNxN`` by ``SDFHxN`` of the same Vt, keeping its
name and nets, and connects ``SE`` to ``scan_en``. ``SI`` is left for the chain stitcher. Then:
timing-driven global placement at a target density of 0.62, ``repair_design``,
``repair_timing -setup``, detailed placement and mirroring. Signals route on M2 to M6, clocks on M4
to M6. Timing is read at SS with the functional SDC and ideal clocks. The stage fails on any
endpoint without a constraint, scan inputs aside until the chains are stitched.

The timing-driven passes of global placement run ``repair_design`` as they go, and by default keep
what it inserts. In run R7 that was 4,281 buffers, 15% of the bank's cells, sized on the rough
estimates of a half-spread placement. Global placement now keeps none of them
(``-keep_resize_below_overflow 0``), and the ``repair_design`` after it buffers what the placed
netlist needs. Trial B4 (R7's floorplan, this placement and R7's tree stage) against R7:

=========================  ===============  ===============
figure                     R7               B4
=========================  ===============  ===============
setup WNS / TNS (SS)       -7.1 / -178 ps   -11.7 / -113 ps
standard cells             22,364           19,964
utilization                46.9%            45.4%
SLVT share                 11.7%            20.2%
after the tree stage       25,957 cells,    23,401 cells,
                           setup -3.9 ps    setup -2.3 ps
=========================  ===============  ===============

Setup repair then swaps more cells to SLVT, well inside the specification's 32%.

Scan chains
-----------

``flow/bank/scan.tcl`` stitches the four chains by location on the placed database. The scan flops
are cut by height into four strips of equal count, chain 0 in the north and chain 3 in the south, so
the lengths differ by at most one flop (884, 885, 884 and 885 on the current netlist). Each strip
is walked in bands of about 2.7 um (ten rows), west to east and back. The number of bands in a
strip is even, so every chain starts and ends at the west edge, near the scan pins. Chain ``k``
runs from ``scan_in[k]`` through ``SI`` and ``QN`` of each flop to ``scan_out[k]``. The RTL's tie
cell on ``scan_out`` is removed. The chains take about 5,200 um of wire (Manhattan, flop to flop).

``SDFHx1`` has only ``QN``, so a chain of n flops shows ``scan_in`` at ``scan_out`` n clocks later,
inverted when n is odd. The order is written to ``build/rop_bank/scan_chains.txt``: a table of
chain, length and ports, then one line a flop with chain, position (0 next to ``scan_in``) and the
flop's name as the netlist writes it. The tree stage orders each chain again by clock arrival (see
below) and writes the final order, in the same form, to ``build/rop_bank/scan_chains_cts.txt``,
which the scan shift simulation reads.

``SI`` keeps its setup and hold checks when ``scan_en`` is held at 0, so the functional repair after
the tree also fixes hold between neighbours on a chain. Shift mode has the same hold checks.

Clock tree
----------

``flow/bank/cts.tcl`` reads the Liberty of SS and FF into one session (``flow/common/corners.tcl``)
and times and repairs both.

- Port buffers. ``buffer_ports`` puts a ``BUFx2`` behind every input and ahead of every output, so
  each port has a buffer. ``scan_en`` is under case analysis, which both ``buffer_ports`` and
  ``repair_design`` skip, so the case is released for this step and ``repair_design`` builds a
  buffer tree for its 3,580 loads.
- Macro clocks. The macros' ``rclk`` and ``wclk`` are taken off the gated clock before the tree is
  built. Left on it, the tree builder gives them a tree of their own, and a first run with them
  hung on the nearest register leaf instead (12 pins of 25 fF on two nets) clocked them 80 to
  230 ps after the registers and asked for 8,300 hold buffers (55% utilization).
- Tree. ``clock_tree_synthesis`` with ``BUFx12`` and ``BUFx12f`` (LVT), wire RC of M5 for clock
  nets (``set_wire_rc -clock -layer M5``), sink clustering, and no dummy loads, because the builder
  picks an inverter with no layout in this database for them (CTS-0118).
- Each macro then gets a ``BUFx12f`` of its own by its clock pins. Its input is the net of the gated
  tree (above the leaf gates) whose arrival at SS is nearest the registers' mean less 130 ps,
  weighted by distance. The macros are so clocked 70 to 85 ps (SS) and 40 to 50 ps (FF) ahead of
  the registers' mean. That covers most of their 50 ps input hold, and their 218 ps read still
  reaches the capturing registers well after the edge.
- Port flops. The ungated port flops hang ahead of the root gate, and the tree builder delays
  their branch by a chain of buffers until it matches the deepest gated registers. In run R7's tree
  that put them 60 ps after the register mean at SS, and their input hold asked for two buffers a
  port. The chain is cut, one buffer from its end at a time, until the port flops' mean is 15 ps
  (``port_flop_lead``) ahead of the registers' mean, well inside the port skew limit: 11 of 15
  buffers are kept, and the port flops move from 367.8 to 306.1 ps at SS (registers 326.5 ps).
- Scan order. The stitch by location hops between leaves whose clocks arrive up to 70 ps apart, and
  each hop from an early to a late leaf misses hold by as much. ``flow/bank/scan_order.tcl`` cuts
  each chain into windows of 96 flops in their placement order and walks each window again leaf by
  leaf, latest leaf first and nearest neighbour within a leaf. Every hop inside a window then stays
  on one leaf or runs from a later leaf to an earlier one. The chains take 15,500 um of wire
  instead of 5,300 um. ``scan_out`` gets a buffer of its own from the new last flop.
- ``set ::clock_tree_built 1`` and the SDC is read again, so the port budgets count from the
  register nearest the mean arrival (``at_mean_arrival``).
- ``repair_timing -setup``, then hold repair with a margin of 10 ps at both corners, and detailed
  placement. The margin covers the 10 ps that the port flops need beyond the uncertainty and the
  few picoseconds by which flat timing reads a block's hold worse. Hold repair may use the kit's
  delay cells (``HB1xp67`` to ``HB4xp67``), which the platform's ``*xp*`` pattern bars from every
  other repair.

The tree stage reports its hold endpoints by group before and after repair: port registers (the
path starts at an input port), scan hops (it ends on ``SI``), macro outputs, and the rest.

=====================================  ===========  ===========  ===========
tree stage                             B1           B2           R7
=====================================  ===========  ===========  ===========
port flop chain cut                    no           yes          yes
scan order by clock arrival            no           no           yes
hold endpoints under 10 ps (FF)        2,578        2,571        954
of them port registers                 273          273          273
of them scan hops                      2,213        2,211        608
worst hold before repair (FF)          -95.9 ps     -59.8 ps     -95.5 ps
hold buffers added                     5,210        4,253        2,492
setup WNS after repair (SS)            -2.8 ps      -2.7 ps      -3.9 ps
=====================================  ===========  ===========  ===========

B1 and B2 are trial tree stages on R7's placement. In R7 the worst hold before repair is the first
hop of a chain, from the ``scan_in`` port to an output register whose branch the tree delays by
14 buffers; it is one endpoint a chain.

==============================  ======================  ==================
figure (placement parasitics)   before repair           after repair
==============================  ======================  ==================
setup WNS / TNS (SS)            -110.9 / -16,770 ps     -3.3 / -24.2 ps
hold WNS / TNS (SS)             -85.3 / -22,656 ps      7.6 / 0 ps
setup WNS (FF)                  362.3 ps                355.9 ps
hold WNS / TNS (FF)             -67.3 / -19,531 ps      6.3 / 0 ps
==============================  ======================  ==================

The tree added 980 cells and repair 4,593, most of them hold buffers (4,504). Utilization is 52.2%
(standard cells 28,196, SLVT 11.3%). The register mean arrival is 340 ps at SS and 190 ps at FF.
The ungated port flops arrive about 30 ps after the mean at SS, because the tree balances them to
the gated registers behind two levels of gates. Most hold buffers sit on the port inputs and the
chain links, whose minimum delay is close to zero.

Routing
-------

``flow/bank/route.tcl`` routes signals on M2 to M6 and clocks on M4 to M6, with a global-route
adjustment of 0.25 on every layer. Global routing runs up to 50 congestion passes and stops with an
error if any overflow remains. Setup and hold are repaired again on the global routes, and the
changed nets are rerouted incrementally. The kit's technology LEF has no antenna rules, so there is
no antenna repair. Detailed routing runs on four threads, and the stage fails on any violation left.

Global routing ended with no overflow after three extra passes (M2 25%, M3 35%, M4 14%, M5 9%, M6
7% of the resources). Detailed routing took 2,028 s of the stage and ended with no violation
(5,460, 619, 11 and 0 after the first four passes).

=============================  ===================  ===================
figure                         global route         after its repair
=============================  ===================  ===================
setup WNS / TNS (SS)           -87.6 / -8,920 ps    -40.2 / -372 ps
hold WNS (SS)                  -1.0 ps              11.1 ps
setup WNS (FF)                 356.9 ps             356.9 ps
hold WNS (FF)                  2.2 ps               9.7 ps
=============================  ===================  ===================

Global-route parasitics read setup about 85 ps worse than the placement estimate. The repair there
added 206 buffers and 153 hold buffers and resized 1,584 cells, and the extracted routed design
meets setup with margin (below).

In run R9 (fitted estimate) the global route read setup -29.8 ps at SS, its repair reached +2.7 ps
with 263 cells, and the detailed router reached no marker on its fifth pass (4,570, 679, 485, 4, 0).

Flavour swap on the routed layout
---------------------------------

The fitted estimate still reads a few paths better than the extraction: R9's repair reached
+2.7 ps on the global routes and the extracted layout read -5.2 ps. ``make eco-bank`` extracts the
routed layout in a session of its own (``flow/common/extract_routes.tcl``, since extraction drops
the router's patch wires from the database in memory) and runs the top's flavour swap
(``flow/common/flavour_swap.tcl``): each pass takes the paths within 5 ps of a setup miss at SS and
moves every cell on them one flavour faster, RVT to LVT to SLVT, takes back each swap that leaves a
hold path failing at SS or FF, and swaps the drivers of slew misses the same way. The kit's flavours
differ in their implant layers alone, so nothing is placed or routed again, and the stage stops if
any cell was added, moved or resized. On R9 two passes swapped 75 cells and took setup from -5.2
to +5.6 ps at SS, with hold unchanged (+5.4 ps at FF). The final stage reads ``eco.odb``.

Final database, GDS and views
-----------------------------

``flow/bank/final.tcl`` places ``FILLER`` and ``FILLERxp5`` (LVT) in every gap, connects supplies,
and writes ``final.odb``, ``final.def`` and ``final.v`` ahead of extraction. OpenRCX with the
platform's rules then writes ``final.spef``, which is read for each corner for the final timing
report. The GDS is streamed by KLayout (``flow/common/stream_gds.py``) from the DEF with the
platform's layer map and the GDS of the LVT, RVT and SLVT cells. The LEFs are given by absolute path,
because the platform's ``.lyt`` names them relative to the DEF's folder and a stream from elsewhere
would lose its vias. The macros have no layout and stay empty cells (``fakeregfile_.*`` is allowed
empty). ``final.png`` is the layout picture.

These are the figures of run R4.

=============================  ==========
figure (extracted, SPEF)       value
=============================  ==========
setup WNS (SS)                 -3.8 ps
hold WNS (SS)                  15.8 ps
setup WNS (FF)                 363.2 ps
hold WNS (FF)                  4.8 ps
setup TNS (SS)                 -4.3 ps
utilization (fill aside)       52.7%
standard cells (taps aside)    28,274
SLVT share                     18.1%
router violations              0
=============================  ==========

The 10 ps hold margin applies only in the repairs, so these hold figures are slack beyond the 8 ps
uncertainty. The extracted routing leaves the worst hold at FF 5 ps short of the margin.

``flow/bank/views.tcl`` writes the hand-off views into ``build/rop_bank/views/``, one openroad
session each:

=========================  ==================================================================
view                       content
=========================  ==================================================================
``rop_bank.lef``           ``write_abstract_lef -bloat_occupied_layers`` of ``final.odb``
``rop_bank_SS.lib``,       ``write_timing_model`` with that corner's Liberty only and
``rop_bank_TT.lib``,       ``final.spef``, from ``flow/bank/views.sdc`` (the clock alone, no
``rop_bank_FF.lib``        driving cell and no port delays)
``rop_bank.v``             ``write_verilog`` of ``final.odb``
``rop_bank.spef``          the extracted parasitics
``rop_bank.sdc``           the functional SDC as read on the built tree
=========================  ==================================================================

The top level reads ``rop_bank.lef`` and ``rop_bank_{SS,TT,FF}.lib`` under these names.

Port budgets
------------

Every port of the bank is a port flop, and the spine has one wire station on each bus between its
logic and a bank. So each crossing of the bank edge is a flop-to-flop path of one period: from the
wire station through the spine's wires to the bank's port flop, or from the bank's port flop to the
wire station. We give each side half of the period:

- Input and output delays are 520 ps at most in ``func``, half of 1041.7 ps rounded down. The bank
  keeps 1041.7 - 520 - 30 = 491.7 ps for the pin-to-flop route and the flop's setup, and the spine
  keeps the same for the station's clock-to-output and its wires.
- The minimum delays are 0 ps. The bank then holds its port flops' hold margin on its own, which
  covers the difference in insertion delay between the ungated port flops and the registers behind
  the root gate.
- In ``shift`` the same split of 10 ns gives 5,000 ps.

Budgets count from the mean clock arrival at the bank's registers (``at_mean_arrival clk``). The
SDCs are ``constraints/rop_bank.func.sdc`` and ``constraints/rop_bank.shift.sdc``.

Checks
------

``flow/check_floorplan.tcl`` holds a placed database and the settings to the floorplan and scan
targets: the outline's grid, aspect and inset, utilization, the macros' grid, orientation, columns
and channel, the keep-outs, the pins' edge, layer and half, the supply pins, the routing layers,
scan flops and their enables, and the chains once they are stitched: every scan flop on a chain,
lengths within 10%, and each chain ending at its own ``scan_out``. ``make check-floorplan-bank``
passes on the current placement, and ``make check-chains-bank`` runs the same check on the
stitched database. Enables, chains and chain ends are traced through buffers, since port, hold
and enable buffers lie between the ports and the flops after the clock tree stage, and the check
passes on ``cts.odb`` too. ``make check-floorplan-bank-fault`` moves ``frag_valid[0]`` to the
north edge in the check's own session and expects the check to fail, which it does on the pin rule.

The early sign-off run (``signoff run signoff/rop_bank.toml --early build/rop_bank/place.odb``)
judges the SDCs, constraints, exceptions and taps. The flow's part of the configuration (modes, port
budgets and the scan insertion) is in ``signoff/rop_bank.toml``.

Parasitic correlation
---------------------

Every stage before detailed routing times the design on estimated parasitics: placement stages on
Steiner trees with ``set_wire_rc``, the route stages on the global routes with ``set_layer_rc`` per
layer and via. Both read the kit's ``setRC.tcl``, whose values are in the units of the first Liberty
read (kOhm/um and fF/um for the kit). ``make correlate-bank`` and ``make correlate-top``
(``flow/correlate.mk``) hold these estimates against OpenRCX on a level's routed database and write
the results to ``build/<level>/correlation/``.

- ``flow/common/correlate_rc.tcl`` records every routed net's detailed-route length per layer and
  via count per cut layer, extracts the routes, removes the detailed wires from memory and routes
  the placement again globally with the route stage's layers and adjustments. It never writes a
  database, because extraction drops the router's patch wires. It writes the SPEF of each estimate
  and times each case: setup at SS, hold at SS and FF, the largest slew, and the 20 worst setup
  endpoints at SS, the 20 worst hold endpoints at FF and the 20 pins of largest slew of the
  extracted case (``timing.csv``, ``endpoints.csv``, ``slews.csv``).
- ``flow/common/correlate_rc.py fit`` fits layer R and C and via R by non-negative least squares to
  each net's extracted wire R and C, pin capacitance excluded. Nets under 2 um of wire are left out,
  outliers are dropped after a first fit, and a layer with under 0.5% of the wire keeps the kit's
  value. ``rc_detailed_fit.tcl`` is fitted against the detailed routes and gives the physical
  values. ``rc_global_fit.tcl`` is fitted against the global routes, as the estimate sees them, with
  ``set_wire_rc`` fitted against the Steiner lengths of the placement estimate.
- ``correlate_rc.py report`` writes ``correlation.txt``: both fits per layer beside the kit's values,
  the ratio of global to detailed length per layer, the ratio of estimated to extracted R and C per
  net for each case, and the timing of each case.

The estimate joins each pin to its global route through a V1 via that the global router's counts
leave out. The fit recovers their number from the kit's estimate, so that its linear model gives the
estimate's own R and C for every net.

The bank's stages read the global fit of run R8 (``flow/bank/rc_fit.tcl``, generated) after the
kit's values. On R8's routed bank, setup at SS read:

=========================  ==========  ==========  ==========  ==========
case                       setup WNS   hold SS     hold FF     20 worst setup endpoints, against extraction
=========================  ==========  ==========  ==========  ==========
extracted                  -1.7 ps     +16.7 ps    +8.6 ps     
kit RC, global routes      -37.3 ps    +10.0 ps    +9.4 ps     -23.7 ps (-39.7 to -4.0)
fit, global routes         -12.0 ps    +3.7 ps     +4.8 ps     -1.2 ps (-10.3 to +21.4)
kit RC, placement          +4.8 ps     +12.0 ps    +7.7 ps     +10.7 ps (+6.4 to +16.2)
fit, placement             -4.0 ps     +5.7 ps     -1.8 ps     +3.1 ps (-2.3 to +9.3)
=========================  ==========  ==========  ==========  ==========

The global router lays about twice the M2 length that the detailed router does and far fewer V2
and V3 vias, so the fitted via and M2 values are effective values of this design, not physical
ones; the fit against the detailed routes recovers OpenRCX's own resistances (29.7, 31.3, 18.0, 18.9
and 11.9 ohm/um on M2 to M6). The 20 worst hold endpoints at FF agree within about 3 ps in every
case. The top's estimate errs the other way (its extracted routes read about 79 ps worse than the
global routes in run T5), and it keeps the kit's values.

Two reports read the correlation's files further:

- ``make correlate-paths-top`` (``flow/common/correlate_paths.tcl`` and ``.py``) times the 20
  worst extracted setup paths again through the same pins under the global-route estimate and
  splits the difference into the launch clock, the cells, the wires and the required time; it adds
  the paths' nets' R and C ratios, where their cells lie, and each unit's clock arrival error.
- ``make correlate-slew-top`` (``flow/common/correlate_slew.tcl``) gives, for the nets that
  ``route_fix`` found over the slew limit, the largest load slew extracted and estimated, and the
  same ratio over every input pin of a bank.

On run S2's routed top (``runs/s2_top_correlation.txt``, ``runs/s2_top_correlation_paths.txt``,
``runs/s2_top_slew_nets.txt``) the extraction reads setup -31.0 ps at SS against +0.8 ps
estimated. On the 20 worst paths the estimate is 67.7 ps optimistic on the mean: 46.4 ps in the
cells and 20.2 ps in the wires, because the estimate gives these paths' nets 0.830 of their
extracted capacitance against 1.010 over every net, and 152 of their 157 cells lie in the north
third of the die, where the spine is most crowded; the clock parts nearly cancel (+8.9 ps at the
launch, +10.0 ps at the capture). Trial T7 gave the same split (+68.6 ps, 0.842 against 1.004).
A per-layer value cannot follow a capacitance that depends on the neighbourhood, so the top keeps
the kit's values, its 20 ps setup margin on the global routes and the flavour swap after routing;
the cure at the cause, less routing density in the north spine, has not been tried. The slew of
19 south-bank inputs reads 1.40 to 2.60 times its estimate once extracted, while over every bank
input the median ratio is 0.93 and the 99th percentile 1.83, so no uniform slew margin singles
those nets out.

Open items
----------

- The shift mode is not timed in the flow's own reports. Its hold checks are those of the
  functional mode, which the flow repairs, and its setup has 10 ns. Sign-off times it.
- Setup misses by 3.8 ps at SS on two endpoints of lane 0 (``l4_partial_reveal`` to
  ``l5_reveal``, twenty cells deep and all SLVT, run R4). The route stage's repair stops at about
  -40 ps on the global routes. Useful skew on the ``l5_reveal`` leaf is the next step.
- The ungated port flops arrive about 30 ps after the register mean at SS. Balancing them closer to
  the mean would cut the hold buffers at the ports.
