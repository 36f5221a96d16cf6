Top-level flow
==============

The top level holds the spine in a full-height column and the hardened bank four times around
it. Its flow is Yosys and OpenROAD Tcl, one script per stage with an odb checkpoint each, and
make redoes a stage when the content of its inputs changes (``make synth-top``,
``make floorplan-top``, ``make place-top``). Build output is under ``build/mielec_rop``.

Synthesis
---------

The spine is synthesized with the bank's recipe (``flow/common/synth.tcl``), with ``rop_bank``
as a black box whose ports come from its RTL. Clock gates take their test enable from
``scan_en`` and synchronous resets are folded into the gate enables. The parameter list of the
bank instances is removed from the netlist, because the hardened views have none and the
netlist reader of OpenROAD takes none.

Bank views
----------

The top reads the bank's hand-off views (``build/rop_bank/views``, written by ``make views-bank``):
the abstract (``write_abstract_lef -bloat_occupied_layers``, so that M1 to M6 are blocked over the
bank) and one timing model a corner (SS, TT, FF), each written in a session of its own from an SDC
without a driving cell. For an early start, ``make bank-views`` writes the same views from the
bank's placement into a folder of the top's own, and CI places the top on those (the variables
are in ``flow/top.mk``).

Floorplan
---------

The floorplan is a slicing tree with one vertical cut into west banks, spine and east banks,
and one horizontal cut in each bank column (Floorplanning, "Slicing floorplans" and "Sizing
algorithm for slicing floorplans"). The bank is a rigid cell, so the shape function of a bank
column has one point, and the spine is the only flexible cell. Its width is bounded from below
by the north pins rather than by its area, so the smallest die follows from the narrowest
spine. Every size is read from the bank LEF and the technology, never typed.

* The 745 north pins (both quad ports and ``clk``) sit on M5 and M7 at three-track spacing, which
  gives 1/0.144 + 1/0.192 = 12.2 pins per micron. The pin zone is 745 / 12.2 = 61.3 um, rounded
  up to 61.632 um so that both layers end on a whole slot. At two-track spacing (41.1 um) the
  spine's global route overflowed under the pins (runs P3 and P4).
* The spine is the pin zone plus a halo of 1.08 um at each bank's port edge, 63.792 um.
* The core margin is four rows (1.08 um) on every side. It keeps the straps out of the pin
  zones, and it is an odd multiple of half an M4 pitch, so the flipped south banks sit with
  their flipped edge on the M4 grid while the north banks sit on it unflipped.
* The channel between the north and south banks of a side is the largest that stays within
  the specification's 12 um on the row and M4 grids. Rows are cut back to the spine there, so the
  channels carry only wires and straps.

With the bank at 79.92 x 129.6 um the die is 225.828 x 273.24 um and the channel 11.88 um.
The banks are found by their master and placed by the corner in their name.

========== =========== ============== ====================
instance   orientation lower left     port edge
========== =========== ============== ====================
u_bank_ne  R0          144.792 142.56 west, to the spine
u_bank_se  MX          144.792 1.08   west, to the spine
u_bank_nw  MY          1.08 142.56    east, to the spine
u_bank_sw  R180        1.08 1.08      east, to the spine
========== =========== ============== ====================

The resolve port and the test ports are on the south edge over the spine. The spine's
decoder and crossbar are drawn to the north half by the quad pins, and the normalizers and
output buffer to the south half by the resolve pins. Region guides for these groups were tried
and stopped global placement (GPL-0301), so the flow has none.

Every pin is placed where the committed pin plan (``flow/top/pin_plan.txt``) puts it, so that a
rebuild does not move the pins. ``make pin-plan-top PIN_PLAN_RUN=<run>`` writes the plan again
from ``build/mielec_rop/place.odb``. Each port's target is the mean x of the cells it meets, and
the ports of an edge take slots in the order of their targets at the least total distance (see
:doc:`integration`, section "Pins").
The floorplan stops on a plan that leaves out a port, names one the netlist lacks, or puts a pin
off its tracks, outside the zone or closer than three tracks to its neighbour on the same layer.
``make floorplan-top-plan-fault`` feeds it five such plans, and each must fail on its own fault.

Power grid
----------

M1 and M2 rails and M5 and M6 straps serve the spine. M7 straps (0.544 um,
5.12 um pitch) run over the whole core and are joined to the banks' M6 pins by a macro grid.
M8 and M9 straps are 1.6 um wide at a 10 um pitch, so every 16 um bump pad covers at least one
strap of its own rail. Via arrays between M6 and M7 use a cut pitch of 0.078 um and between M8
and M9 of 0.114 um, because the default arrays break the kit's cut spacing.

The supply is fed from bumps, each rail on a 50 um lattice and the VSS lattice offset by half a
pitch in both axes. Every M9 strap of a pad's rail under the pad gets feed points along its
length under the pad. The grid stage writes them as ``power.sources`` to
``build/mielec_rop/power_sources.toml``, and ``make power-sources-top`` copies them to
``signoff/mielec_rop.sources.toml``, which the configuration includes. CI checks that the two
agree.

Placement
---------

Every ``DFFHQN`` is replaced by the ``SDFH`` of the same drive and flavour, except the two
flops of the reset synchronizer. Global placement is timing driven on four threads.

Scan chains
-----------

Each of the eight chains runs from ``scan_in[i]`` through two chains of one bank and then a spine
segment of 865 or 866 flops to ``scan_out[i]``. Chain i passes bank i/2 and its chains 2(i%2) and
2(i%2)+1, as the RTL wires them, so the bank inputs keep their synthesized nets. The scan stage
cuts the spine into strips by location and stitches each strip in bands, from the bank's scan pins
outward. After the clock tree the tree stage walks each segment again, leaf by
leaf from the latest clock leaf, nearest neighbour within a leaf, so that no hop runs from an early
leaf to a late one (``flow/top/scan_order.tcl``). Before that, the hops needed 7,419 hold buffers
(run P4).

Clock tree
----------

- Clock gates with more than 64 registers, and only registers behind them, are split by location
  into copies ahead of the tree (``flow/common/gate_split.tcl``, 44 gates into 102 copies).
- The banks' clock pins are taken off the net, and the tree builder balances the spine's own
  registers and gates, with each gate's subtree counted into its arrival. With
  ``-no_insertion_delay`` the gated branches had run 150 ps late (run P3).
- The banks get a trunk of three BUFx12f: one at the clock pin, one in the middle of the spine and
  one beside each bank's clock pin.
- Every path across a bank edge starts or ends at a port flop on the bank's ungated clock, so the
  spine's mean arrival is brought to the banks' port flops' arrival (the bank pin's arrival plus
  the view's ``min_clock_tree_path``) by a chain of BUFx4 ahead of the spine's root.
- The SDC is read again on the built tree, since the port budgets count from the mean arrival.
  Setup and hold are then repaired together, scan hops included, with a hold margin of 16 ps
  beyond the uncertainty: on trial T7's routed top the extraction read the 20 worst hold endpoints
  at FF 6 to 16 ps below the global-route estimate (``runs/t7_top_correlation.txt``), and T7, built
  with a margin of 10 ps, read +0.1 ps of hold at FF once extracted. Hold repair may use the kit's delay cells
  (``HB1xp67`` to ``HB4xp67``), which every other repair leaves alone. The stage reports its hold
  endpoints by group before and after repair (port registers, scan hops, macro outputs, the rest)
  and its cells by class.

Port buffers come first in the stage. ``buffer_ports`` skips ports under case analysis, so
``scan_en`` and ``test_mode`` are released for it. The quad ports each feed two entry registers,
whose input hold at FF needs about 20 ps of delay: the budget counts from a reference register's
early clock path, the entry registers capture on their late one, and their early clock may lead
the mean by no more than the port skew limit allows. Each such port's own input buffer is
therefore a delay cell (``HB3xp67``, about 30 ps at FF), which takes the place of the one or two
hold buffers that repair put there before. A delay cell drives weakly, so each is put beside the
two registers it feeds and out of the pin band, whose rows the pins' via stacks need; left at the
port or just south of the band, 15 of them drove their loads over the slew limit on the extracted
routes (run T7). A quad port that also feeds logic keeps a plain buffer. After hold repair, any input port that still meets a register or gate directly gets a
``BUFx2`` at its pin, here and again after the repair on the global routes.

============================================  ==========  ==========  ==========
trial tree stage on the same placement        T7a         T7b         T7c
============================================  ==========  ==========  ==========
quad port buffers                             removed     HB3xp67     HB3xp67
hold repair cells                             BUFx2       with HB     with HB
hold margin                                   16 ps       16 ps       8 ps
hold endpoints under the margin (FF)          3,502       2,317       741
of them port registers (mostly quad)          1,471       285         79
hold cells added                              4,810       2,081       599
port buffers                                  187         915         915
utilization                                   79.1%       79.0%       78.7%
============================================  ==========  ==========  ==========

The trials ran on a placement made with bank views from the bank's placement and timing views
from its tree stage (run R7), so their figures are trial figures. A further trial hung each clock
gate whose registers' mean lay more than 8 ps from the spine mean on the tree net that would bring
it nearest: the spread of the gates' means fell from -64..+63 ps to -33..+40 ps and the worst hold
before repair from -54.3 to -25.7 ps at FF, but the endpoints under the margin (2,401) and the hold
cells (2,213) did not fall, and setup TNS before repair rose from -18 to -79 ns, so it was not
kept.

Global route
------------

Global route on M2 to M7 with a 25% adjustment, then setup and hold repair on the routed
parasitics and an incremental reroute, in a stage of its own (``make groute-top``). Before the
repair every net that reaches a bank input pin from a driver more than 80 um away gets a repeater
halfway. Slew and capacitance are repaired with a 35% margin, since the extracted slew of the
nets near the limit has read up to 1.34 times the estimate (run S3), and the setup repair after
it removes no buffer, since in run S4 it took out two of those repeaters. The stage reports the
pins still over the slew limit on the estimate. The
incremental reroute runs few congestion passes; where it leaves overflow, the design is routed
again in full with up to 50 passes, and the stage fails only if that overflows too.

Detailed route and final
------------------------

- The detailed router runs at most fourteen passes (``flow/top/route.tcl``) and writes its markers
  after every pass; ``route_markers.txt`` counts them by type, layer and region (north pin band,
  south pins, each bank's port edge, spine, banks). In trial T7 it reached no marker on its
  thirteenth pass, 114 minutes after the stage started on a loaded machine (26,266, 10,715, 9,405,
  1,090, 244, 122, 45, 26, 8, 7, 5, 5, 0); almost every marker of the early passes lay in the north
  third of the spine, under the quad pins. Release 1.0's run S1 stopped after fourteen passes with
  5 markers.
- ``flow/top/eco_route.tcl`` (``make route-fix-top``) reads the routed layout with its extracted
  parasitics at SS and looks for nets that a change of flavour cannot mend: a net whose pins are
  over the slew limit, an input port that meets anything but a buffer, and the signal nets of any
  markers that the route stage left. Since the tree and global-route stages buffer every input
  port, this normally finds nothing, and the routed layout goes on unchanged. Otherwise each such net gets a buffer, only the new buffers are placed, and
  the detailed router runs once on the layout; the stage passes or fails in that one run.
- ``flow/top/eco.tcl`` extracts the layout and swaps cells on the paths within 10 ps of a setup miss
  at SS to a faster flavour, RVT to LVT to SLVT, taking back each swap that leaves hold failing at
  SS or FF, and swaps the drivers of slew misses in the same way. Only a change of flavour may
  stand: a cell that was added, moved or resized stops the stage.
- The final stage places fillers of every Vt, writes the database, DEF and netlist ahead of
  extraction, extracts with OpenRCX, and streams the GDS with the bank's GDS merged.
- The bank's GDS carries the library cells it places. KLayout would add their shapes a second
  time to the cells read from the kit, so the stream keeps the kit's cell and points the bank's
  instances at it. It stops when such a cell differs from the kit's, when two cells share a
  name stem (``NAME`` and ``NAME$1``), or when a cell is streamed with other shape counts than
  it was read with.

Results
-------

These figures come from run T6 (run record "T6: buffers on T5's routed layout for the electrical
misses"), on the bank views of run R6. Every stage up to the detailed router is run T5's; T6
adds the ``route_fix`` stage on T5's routed layout. Where a figure is sign-off's reading, the
table says so.

============================== ===========================
item                           result
============================== ===========================
cells, synthesized             38,077 (sign-off's count)
spine cells, routed            44,476 and 3,016 taps
flops                          7,575, all but the two synchronizer flops scan
clock gates                    193 after the split
SLVT share                     1.7 %
setup WNS at SS                +16.4 ps (sign-off)
hold WNS at SS / FF            +18.4 ps (final stage) / +2.5 ps (sign-off)
router markers                 0
die                            225.828 x 273.24 um
sign-off                       SIGNOFF PASS mielec_rop, 29 passed
============================== ===========================

Run T2, the first whole run, read -51.2 ps of setup at SS and 2,502 router markers under the
quad pins (``runs/t2_top_first_signoff.rst``); the runs between T2 and T6 and what each changed
are listed in the run table (``runs/runs.rst``).
