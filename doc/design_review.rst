Design review
=============

The plan was reviewed against the requirements by working concrete cases through it:
hazards of the lane and the resolve, timing across the bank edge, reset and clock gating,
areas and pin counts against the floorplan, and the power grid. Every row below is a fault
shown with a failing case, and the plan was fixed before design work started. DR-17 and
DR-18 come from a second review of the fixed plan. The run names refer to the runs of the
testbench and to the sign-off checks.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Fragments A then B to one pixel. At d = 1 B read the old word and overwrote A's sum.
       At d = 2 B read on A's write edge, and at d = 3 and 4 there was no forwarding source.
     - serious
     - Hazard table by distance: hold at d = 1, forward from L5 at d = 2 and 3 and from L6
       at d = 4, no read when forwarding.
     - Same-pixel streams at d = 1 to 5 and a quad with four slots on one pixel, in the
       hazard run.
   * - DR-02
     - Two adjacent quads a clock gave a lane pixels n to n+3 in one revealage word. Pixel
       n+3 read it on the edge at which n wrote it, every fourth clock.
     - serious
     - Field ``idx[7:6]``, word ``idx[5:0]``, so word partners are eight rows apart. One
       clock of hold when the word is written at the read edge.
     - Workload run with the wrapper's same-word assertion silent, and the case eight rows
       apart in the hazard run.
   * - DR-03
     - With port flops and macro-side registers in series the resolve took 13 clocks
       against the limit of 12.
     - serious
     - ``rreq_`` port flop drives the read address mux, macro output feeds the ``rrsp_``
       port flop, 11 edges.
     - First-beat timing at every bank in the resolve checks of the bench, and timing of
       the resolve paths at sign-off.
   * - DR-04
     - Reset of an idle bank never reached its gated flops behind the closed root gate, and
       the sweep waited for ``wake``. The slice hung.
     - serious
     - Root gate enable includes the bank reset, the sweep and "not empty". The reset
       length covers the gate's latch.
     - Reset run (while idle and in mid-traffic) and the four-state check.
   * - DR-05
     - Yosys ``clockgate`` kept a synchronous reset that then acted only while the enable
       was high, so a reset without a push left a pointer stale.
     - serious
     - Reset folded into the gate's enable.
     - Reset run on the synthesized and final netlists, and the rtl and equiv checks.
   * - DR-06
     - Port 0's head waited on a lane without credit while its second entry held pixel P.
       Port 1's later fragment to P went first.
     - serious
     - Acceptance order of the skid entries kept in an older-than matrix. Each lane takes
       its oldest waiting slot.
     - Blocked lane with one pixel on both ports in the conflict run.
   * - DR-07
     - ``quad*_ready`` was still high when the pipelined reset reached the skid buffers, so
       one to three packets were accepted and lost.
     - serious
     - Ready and valid are cleared by the synchronized reset one clock before the logic
       behind them (final form in DR-18).
     - Reset asserted in each cycle of a stream in the reset run.
   * - DR-08
     - A top share of 2% was used up at the expected 1.4 to 1.6 W/mm2 with one feed point a
       bump.
     - serious
     - Feed points on the M9 straps under each 16 um pad. Split 0.5% bank, 2.5% top.
     - IR check at both levels.
   * - DR-09
     - In shift the macros' enables and addresses carried chain data, with same-word
       collisions and random writes into the arrays.
     - moderate
     - SRAM wrappers hold the enables low while ``scan_en`` is 1.
     - Scan shift simulation through every chain.
   * - DR-10
     - A clear value sent after a port's TILE_END applied only to the tile after next.
     - moderate
     - Every configuration value takes effect at the next resolve start, stated in the
       specification.
     - Configuration run, writes before and after TILE_END.
   * - DR-11
     - M4 and M6 pins cannot both stay on track in a copy mirrored in y.
     - moderate
     - All bank signal pins on M4. SE and SW placed with their origin at 24 nm modulo the M4 pitch.
     - Floorplan check in CI, routing check at the top.
   * - DR-12
     - 744 quad pins and ``clk`` did not fit over a 36 um spine at two-track spacing.
     - moderate
     - 42 um pin zone on M5 and M7, no straps in it.
     - Floorplan check in CI.
   * - DR-13
     - At one lane per bank three macros held 256 of the lane's 512 pixels.
     - moderate
     - Four 128x64 for RGBA and one 128x64 for revealage.
     - Elaboration of ``LANES_PER_BANK`` = 1.
   * - DR-14
     - A core sized at 53% from the synthesized area ended at 56 to 61% after growth to the
       routed design.
     - moderate
     - Core = (1.2 x scan-netlist cell area + macros + taps) / 0.53.
     - Utilization of the routed bank at sign-off.
   * - DR-15
     - With a blocking resolve a tile takes 32,512 clocks, 7.75 fragments a clock over
       several tiles.
     - moderate
     - Figure measured over a tile's accumulation. Product gap (119 layers) stated.
     - ``FIGURE fragments_per_clock`` of the workload run.
   * - DR-16
     - A 32-bit pair address and a last flag needed 33 sideband bits.
     - minor
     - Address bits [31:4] in the beat. A tile base with bits [3:0] set is rejected.
     - Error cases in the configuration run.
   * - DR-17
     - Credits report only departures from L0. Lane 0 gets x = 0, y = 8, 16, 24, 8, 0 on
       successive clocks, all in revealage word 0. The last is written at edge 13, but the
       resolve reads the pixel at edge 10 and clears it.
     - serious
     - ``credit_idle`` a lane, high only when L0 to L5 are empty. The resolve starts only
       when all credits are back and every lane is idle.
     - Same-word drain case in the hazard run.
   * - DR-18
     - Asynchronous reset assertion made ``quad*_ready`` and ``resolve_valid`` fall between
       clock edges, inside the neighbours' sampling windows.
     - serious
     - Both edges of ``rst_n`` synchronized, no asynchronous clear. The registered result
       clears the ready and valid flops and the logic behind them one clock later.
     - Reset run (ready and valid change only at clock edges) and the four-state check.
