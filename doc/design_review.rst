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
     - With a blocking resolve a tile of 123 layers takes 32,529 clocks, 7.74 fragments a
       clock over several tiles.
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

Review of the first layouts
---------------------------

The first whole sign-off runs of both levels (runs R4 and T2) were reviewed against their
reports, the router's marker map and the congestion report. Each row names the run that showed
the fault and the run or test that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-01
     - 2,502 router markers, most of the 51 ps setup miss and the slew misses lay within 10 um
       of the north pins. 742 port buffers and 2,240 hold buffers filled the band under the
       pins to 66 to 87% (run T2), because the quad entry registers hung on leaves 30 ps after
       the mean arrival from which the input budgets count.
     - serious
     - The entry registers' 32 clock gates are fed from one buffer earlier in the spine tree,
       25 to 30 ps ahead of the mean. The quad ports keep no input buffer, and a 40% density cap
       holds the 8.64 um band under the pins during global placement.
     - The tree stage's report (registers 370.5 to 327.9 ps at SS in run T3), the band's density
       after placement (4 to 15%), and run T3's 42 router markers, few of them under the pins.
   * - LR-02
     - Flat timing read -2.5 ps hold at FF on 11 bank input registers where the bank's views gave
       +7.2 ps (run T2). The bank budgeted its inputs at 0 ps from the mean arrival.
     - serious
     - The spine and test inputs of the bank hold -28 ps: a wire station leaf 17.7 ps ahead of
       the port flops and 9.7 ps of view error. The bank closes hold against it.
     - The bank's sign-off run (run R5), and flat timing of run T3, where hold is met in both
       modes at FF (+7.2 ps in every bank copy).
   * - LR-03
     - Clock slew at TT reached 127.6 ps against 60 ps at 27 crossbar leaves. One leaf net of
       nine sinks spanned 27 x 70 um (run T2).
     - moderate
     - The tree builder clusters at most 16 sinks within 25 um. The bank trunk and the spine
       delay chain route at double width and spacing, the feeds at the bank pins on the default
       rule.
     - The clocks check of run T3, which still fails (128.6 ps at 30 pins), so the clustering
       did not reach the cause. The trunk's double width broke M4.W.3 there and is dropped.
   * - LR-04
     - Two bank endpoints (``l4_partial_reveal`` to ``l5_reveal``, lane 0) missed setup by
       3.8 ps at SS, with the capture clock 28 ps ahead of the launch (run R4).
     - moderate
     - One buffer after the tree on each leaf net of ``l5_reveal``, whose paths out had 70 ps of
       slack.
     - The bank's sign-off run (run R5, +1.9 ps at SS), and flat timing in every bank copy.
   * - LR-05
     - The MX, MY and R180 bank copies lay away from their database places in the merged GDS,
       because KLayout read no bank LEF (run T2).
     - serious
     - The stream gives KLayout every LEF by absolute path and checks each block copy's box
       against the DEF.
     - The stream's own check (it fails on T2's transform and on a shifted bank origin), lvs of
       run T3, and the picture of the merged GDS.
   * - LR-06
     - The top's final netlist failed gatesim, equiv, rtl, power and ir (run T2). A net left
       with a port's name after its port moved was written as that port's bit, shorting it to
       the port's assign.
     - serious
     - Every stage that moves ports renames such nets before it writes. Sign-off's equivalence
       runs on the tree stage's database before routing starts.
     - The equivalence gate (it fails on T2's tree stage and passes on run T3's), and gatesim,
       equiv, power and ir of run T3, which pass. rtl still differs on 234 registers.
   * - LR-07
     - The specification still gave the first floorplan's outline and cell counts.
     - minor
     - The outline and the spine width are derived anew from the frozen design.
     - :doc:`plan`.

Review of run T3
----------------

Run T3's sign-off report, its worst paths, a static timing session on its final database, the
router's and the checks' marker lists, and trial E1 on its routed database were read. Each row
names the run that showed the fault and the run that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-08
     - The bank's timing views give each input's setup and hold as one figure, taken at an ideal
       edge. 587 of the 1,104 bank input pins saw over 150 ps of slew at SS (up to 628 ps), so
       the top read ``u_bank_ne``'s chain input at +70.8 ps where flat timing read -31.6 ps.
     - serious
     - Every input pin of the views carries a 150 ps ``max_transition``, which the top's repair
       and sign-off's electrical check read.
     - Trial E1 (the slew census); run T4's electrical check and flat timing.
   * - LR-09
     - Synthesis merged equal registers: the colour dividers' divisor copies (234 registers the
       rtl check could not pair) and the four banks' wire stations of equal data, so one set of
       flops drove all four banks over the die.
     - serious
     - ``keep_registers {*}`` keeps every top register from merging (6,927 to 7,563 flops).
     - Run T4's rtl check: 4 registers left, all behind one constant register.
   * - LR-10
     - Sign-off's well check found 1,580 bank wells untapped at the top, because the spine used
       the RVT tap and the check counts only taps whose master the top places.
     - minor
     - The spine uses the bank's LVT tap master.
     - Run T4's lvs check: the wells item passes.
   * - LR-11
     - Clock slew 128.6 ps at TT: the ungated registers' H-tree leaf buffers stood up to 84 um
       from their registers, and one early-clock root carried 99.7 fF at 122 ps.
     - serious
     - Tree nets reaching over 35 um get a buffer at their loads' centroid; the early root is
       split in four.
     - Run T4's clocks check passes.
   * - LR-12
     - Setup read -80.4 ps after routing against -1.4 ps after global-route repair, and nothing
       repaired after routing.
     - serious
     - An ``eco`` stage swaps cells on failing paths to faster flavours on the extracted routes,
       without moving a wire; global-route repair keeps a 20 ps margin.
     - Trial E1 (-80.4 to -11.9 ps); run T4's slack check passes.
   * - LR-13
     - The trunk's double-width rule broke M4.W.3 and M5.AUX.3 and left router markers on the
       trunk.
     - moderate
     - The trunk keeps the default width with double spacing.
     - Run T4's drc check.

Review of run T4
----------------

Run T4's sign-off report and its pending rows, the synthesis log, and static timing sessions on
run T5's tree and global-route databases were read.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-14
     - ``opt_dff`` ties a register whose input is constant, even with ``keep`` set, so the rtl
       check found no partner for ``u_alpha.larger_q[13]`` in either normalizer and four
       registers behind it differed.
     - moderate
     - The top's synthesis runs the steps of ``synth`` with ``-keepdc`` on every optimization
       (``keep_constant_registers``), which keeps 12 constant registers as flops. The bank's
       netlist is byte-identical.
     - Run T5's rtl check.
   * - LR-15
     - Seven ports met logic without a buffer: the quad input buffers were all taken out, and
       the scan reorder joined each ``scan_out`` port to its new last flop.
     - minor
     - A quad port that also feeds logic keeps its input buffer (14 in run T5), and every
       ``scan_out`` port gets a buffer of its own after the reorder.
     - Run T5's electrical check.
   * - LR-16
     - The routed slew swap read the scan enable under its case analysis, which shows no slew,
       so the clock gate copies' SE pins stayed at up to 0.355 ns.
     - minor
     - The slew pass of the ``eco`` stage releases ``scan_en`` and ``test_mode``, as global
       route does.
     - Run T5's electrical check.
   * - LR-17
     - The route stage stopped the detailed router after seven passes with 121 markers left,
       still falling.
     - serious
     - Fourteen passes.
     - Run T5's routing, drc and lvs checks.
   * - LR-18
     - About 1,420 hold buffers still sit at the quad inputs just south of the pin band (run T5's
       tree stage). The input budget counts from a reference register's early clock path, while
       the entry register captures on its late path, so the 5% derates cost about 25 ps at FF,
       and the hold repair adds its 16 ps margin. The entry registers' 33 ps lead at SS covers
       less than half of that.
     - moderate
     - Not fixed. A lead large enough would exceed the port register skew limit.
     - Open, listed in the README.

Review of run T5
----------------

Run T5's sign-off report (electrical check), its routed database with the extracted parasitics
at SS, and the nets at the four slew pins and the unbuffered port were read.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-19
     - The four pins over the slew limit lie on two nets, each driven by a scan flop's QN
       (``SDFHx1`` in LVT, with no faster flavour) with its functional load about 100 um away:
       ``gen_station[0].u_response.q[5]`` to ``_37746_`` (0.3397 ns at SS) and
       ``u_crossbar.lane_data[589]`` to ``_59292_`` (0.327 ns). The routed-layout swap changes
       only flavours and so cannot mend them. On the global routes the same pins read 254 and
       241 ps at 19.4 and 18.7 fF, inside the 20% slew margin of the global-route repair
       (256 ps); the extracted routes give 24.3 and 24.8 fF.
     - minor
     - The ``route_fix`` stage (``flow/top/eco_route.tcl``) buffers each net over the slew limit
       beside its driver on the routed layout and routes the changed nets again. The
       global-route slew margin is 35% since run S4 (LR-36).
     - Run T6's electrical check (passes).
   * - LR-20
     - ``quad1_data[184]`` meets two entry registers with no buffer. The tree stage takes the
       quad ports' input buffers out, and in the final layout 741 of the 742 quad inputs meet a
       BUFx2 first (hold buffers at most); this one met hold without it. ``test_mode`` also reaches a NAND2 and an OA21
       beside its buffer; sign-off's check did not list it.
     - minor
     - The ``route_fix`` stage gives every input port whose net reaches anything but a buffer a
       BUFx2 at the port.
     - Run T6's electrical check (passes).
   * - LR-21
     - The final stage read hold -7.3 ps at SS and -0.9 ps at FF at two quad inputs where
       sign-off read +11.2 and +2.6 ps. The port budgets count from the register nearest the
       mean clock arrival, which the SDC picks as it is read, and the final and flavour-swap
       stages read the SDC before the extracted parasitics, so they picked another register
       (``u_normalizer_even.gen_color[0].u_div.bits_4[0]``). Read again on T5's extracted
       routes, the SDC picks ``gen_station[3].u_response.q[23]`` and the final database reads
       +7.0 ps setup at SS and +2.6 ps hold at FF, sign-off's figures. The swap had also judged
       setup on the wrong budgets (+15.0 ps against +7.0).
     - moderate
     - The flavour-swap and final stages read the SDC again after the parasitics.
     - A timing session on T5's final database with the SDC read before and after the SPEF.

Review of the hand-off of runs R6 and T6
----------------------------------------

The read-back report of ``make handoff`` on R6 and T6, the written SDCs of both modes, and the
route stage logs of R6 and of the clean run's bank (started at commit b479273) were read.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-22
     - The top's handed-off functional SDC read -6.0 ps of setup at SS where sign-off reads
       +16.4 ps on the same layout. The hand-off wrote each mode's SDC from the final database
       without its parasitics, so the register nearest the mean clock arrival, which the written
       SDC names as the budgets' ``-reference_pin``, was another one than sign-off's (the cause
       of LR-21, in the hand-off). The read-back printed the slack without judging it, so it
       passed. The bank's functional SDC, copied from its views stage, names another register
       too, though its slack reads the same.
     - moderate
     - ``flow/handoff/mode_sdc.tcl`` reads the SPEF before the SDC, and the bank's functional
       SDC is written the same way. The read-back fails when a mode's worst setup or hold slack
       at SS is negative.
     - The second read-back of run H1 (+16.4 ps); the SDC written the old way fails it;
       ``make handoff-read-back-slack-fault``.
   * - LR-23
     - The detailed router does not repeat itself at a fixed thread count. The clean run's bank
       route stage logs the same lines as R6's up to the router's first pass and then 6,184
       markers where R6 had 6,186 (both reached 0 on the fifth pass). The top's global route in
       the clean run also differs from T5's (setup at SS -54.6 ps before repair against -54.1),
       since its placement reads the bank's timing views. A clean run therefore gives a layout
       of its own rather than a copy of R6 and T6.
     - minor
     - None in the flow; the release figures are those of the clean run, judged by its own
       sign-off.
     - The clean run's own sign-off: ``SIGNOFF PASS rop_bank: 27 passed`` and ``SIGNOFF PASS
       mielec_rop: 28 passed``, with its own figures (the top's cell area is 2.9% above T6's).

Review of the clean run's ``route_fix`` stops
---------------------------------------------

The suite's log of the clean run's second invocation, the access list and third attempt log of
its ``route_fix`` stage, run T6's record, the route stage logs of both levels, and the stored
access points of the failing pins in the clean run's ``route.odb`` were read.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-24
     - The top's ``route_fix`` stage stopped three times in the clean run on DRT-1231 (a pin
       without access point), each time on the scan pin of a flop that no change touched, and
       once in run T6: five of six attempts. The stage's retry, which routes the named pins'
       nets again, did not cure it, since each attempt stopped on other pins. No route stage
       has stopped so. On a routed database the router reuses the access points that the
       route stage stored and runs no pin access of its own; the failing pins each had a stored
       preferred access point.
     - major (the release run cannot reach GDS)
     - First, ``flow/top/eco_route.tcl`` cleared the stored pin access before the router, which
       then computed it afresh (its log shows ``Start pin access``); the clean run's third
       invocation then stopped on the same pins as its second: ``triple_3[6]/SE`` of
       ``gen_color[1]`` in the first attempt, ``alpha_q[6]/SI`` and ``gen_station[0]``'s
       ``q[72]/SE`` in the second. That change was taken out again. The stops repeat for the
       same list of rerouted nets, so the recipe now keeps the log of each failed attempt beside
       the routed database, routes again the nets of every pin that those logs name, in later
       invocations too, and fails when an attempt names no new pin or after six attempts. The
       cause inside the router is not known.
     - The clean run's fourth and fifth invocations: the first attempt of the fourth stopped on
       a fifth pin (``gen_station[3].u_lane1.q[10]/SE``); with the five pins' nets routed again,
       the router passed its third pass, and in the fifth invocation it reached 0 markers on its
       seventh pass (957, 811, 801, 25, 9, 9, 0; the fourth invocation's second attempt logged
       the same counts before the session ended). The stage then passed, in 5,505 s.

Review for release 1.1
----------------------

Release 1.0 signs off, but a clean rebuild of it could not be repeated within a session: the
top's detailed routing took most of twenty hours, its ``route_fix`` stage routed the whole layout
again and carried a list of failed pins from one invocation to the next, and the tree stages added
about 24,600 hold buffers over the four bank copies and the top. A clean rebuild of 0027eaa, the
release flow's reports, and trial tree stages of both levels were read.

.. list-table::
   :header-rows: 1
   :widths: 7 31 9 29 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LR-25
     - The bank's tree stage adds 5,210 hold buffers for 2,578 endpoints under the margin at FF
       (trial B1). 2,213 of them are scan hops: the chains are stitched by location before the
       tree, across leaves whose clocks arrive up to 70 ps apart. 273 are port flops, which the
       tree builder delays by 15 buffers to match the deepest gated registers, 60 ps after the
       register mean, while the input budget counts from a register near the mean.
     - major
     - The port flops' delay chain is cut until they lead the register mean by 15 ps, and each
       chain is walked again by clock arrival, in windows of 96 flops, after the tree. Hold repair
       may use the kit's delay cells. Global placement keeps none of its timing-driven buffers
       (4,281 cells in R7).
     - Trials B1 to B4 and run R8's tree stage: 1,140 hold cells, 22,232 cells, setup -2.2 ps
       before routing.
   * - LR-26
     - The top's tree stage adds 4,810 hold buffers (trial T7a), 1,471 endpoints at the quad
       ports among them: the quad input budget counts from a reference register's early clock
       path while the entry registers capture on their late one (LR-18), and the early clock can
       lead by no more than the port skew limit. The repair margin of 16 ps on top of the 8 ps
       uncertainty leaves 2,317 endpoints under it at FF.
     - major
     - Each quad port's own input buffer is a delay cell (``HB3xp67``) that covers the port's
       hold budget, and hold repair may use delay cells. The top's margin stays 16 ps: trial T7,
       built with 10 ps, read +0.1 ps at FF once extracted, since extraction reads the top's worst
       hold endpoints 6 to 16 ps below the estimate.
     - Trial tree stages on one placement: 2,081 hold cells at 16 ps (T7b) against 4,810 (T7a),
       285 port endpoints under the margin, none below +2.8 ps; 915 port buffers.
   * - LR-27
     - ``buffer_ports`` skips ``test_mode`` under case analysis, and hold repair leaves a quad port
       without a buffer where its hold was met without one; ``route_fix`` then routed the whole
       layout again to add them.
     - major
     - The tree stage releases ``test_mode`` for ``buffer_ports`` and, after hold repair, buffers
       any input port that still meets a register or gate directly; the global-route stage does
       the same after its repair. ``route_fix`` routes only when it finds a miss, restarts
       within the same invocation where the router stops on DRT-1231 (at most six sessions),
       and keeps no list of failed pins between invocations.
     - Run T7's tree stage (0 bare input ports). T7's ``route_fix``, which met 261 slew misses
       from its trial views, stopped on DRT-1231 at a scan pin 10 um or more from any new buffer
       (see LR-24); with every port buffered and the views' slew limit seen before routing, the
       stage should have nothing to route, which the clean run must show. Where it still must
       and the router stops on DRT-1231, ``flow/top/route_fix.sh`` starts the stage again within
       the same invocation from the database written before detailed routing, with the named
       pins' nets routed afresh, at most six sessions; the list of pins is begun anew each
       invocation. In T7's routed database the failing pin's flop was locked, had its preferred
       access point stored, and its net was not among those routed again, so the router's
       inputs show no cause; the retry path was run on that database with the router stubbed.
       Run S2 met the case again: ``route_fix`` found 19 nets over the slew limit at SS, the
       inputs of the two south banks' fragment ports, whose extracted slew was 1.40 to 2.60 times
       the global-route estimate (``runs/s2_top_slew_nets.txt``), so the stage routed again, and
       the router stopped on DRT-1231 at ``gen_color[1].u_div.infinite_1/SI`` in the same divider
       as T7's and S1's stops, with the flop unmoved, its stored access point in place and the
       nearest new buffer 38.5 um away. Run again by hand with ``flow/top/route_fix.sh``, its
       first session stopped on the same pin, its second, with that net routed afresh, stopped in
       its third pass at ``divisor_1[6]/SI``, and its third at ``bits_4[2]/D``, all in the same
       divider; the run was stopped there as not converging. The retry does not close this case,
       and its cause is still unknown. Run S3 met it once more: ``route_fix`` found two nets over
       the slew limit (``_02211_`` from the flop ``u_crossbar.lane_data[580]``, and ``net6576``
       from a slew buffer), and the router, whose first pass on the layout left 947 markers far
       from the two new buffers where the route stage had ended with none, stopped in its third
       pass at ``u_normalizer_odd.gen_color[2].u_div.divisor_1[7]/SE`` and
       ``u_normalizer_even.gen_color[0].u_div.remainder_2[4]/SI``, both ``SDFHx1`` flops that
       abut others of their kind in a row. Every stop up to run S4 was at a pin of an
       ``SDFHx1`` in a normalizer's divider. Run S5's stop, in the first pass, was at
       ``gen_station[2].u_response.q[152]/SE``, a wire station's flop. Study N1 ran the same sequence on S3's routed top with no change
       at all: the router's first pass left 751 markers (S3's ``route_fix``: 947 and 980), and
       its third pass stopped on DRT-1231 at the same pin as S3's first ``route_fix`` session,
       so the stops come from the router taking a routed layout again, whatever the change, and no
       repair that routes after the route stage can be relied on; misses must be kept out
       before routing.
   * - LR-28
     - The top's pin order is the pin placer's, so a rebuild whose inputs differ can move pins
       that chip integration has already routed to.
     - moderate
     - The floorplan places every port from a committed plan (edge, layer, x), which
       ``flow/top/pin_plan.tcl`` writes from a placed top, and stops on a plan that misses, adds
       or misplaces a port.
     - ``make floorplan-top-plan-fault`` (five bad plans, each stopped with its own message);
       run T7's floorplan reads the plan.
   * - LR-29
     - The merged top GDS holds 163 library cells twice: KLayout adds the shapes of the bank's
       copy of each library cell to the kit's cell of that name.
     - minor
     - The stream reads each GDS with the cells it already has kept, after checking that a cell
       read twice has the same layout, and fails on two cells of one name stem or on a cell
       streamed with other shape counts than it was read with. The read-back fails on either
       fault.
     - ``make handoff-read-back-gds-fault``; the stream of a top with four copies of a bank GDS
       (141 library cells, 0 doubled, against 138 doubled before).
   * - LR-30
     - The sign-off suite runs its 22 steps one after another; with the top's scan shift and fold
       proof at about an hour each, one ``make signoff`` cannot end within a session.
     - major
     - ``tests/signoff.py`` starts each step once the steps that build what its make target reads
       have passed and its threads fit in 15, so the bank's sign-off and checks overlap the top's
       build and the top's checks run side by side.
     - The scheduler's dry run; the next clean run's times (open).
   * - LR-31
     - The flow's estimates do not match the extraction. On run R8's routed bank the global-route
       estimate with the kit's layer RC read setup 37.3 ps worse than the extraction at SS, so
       setup repair on the global routes chased a miss of -38.4 ps that the routed layout did
       not have, and stopped; the extracted layout then missed by 1.7 ps on another path. The
       global router also lays about twice the M2 length that the detailed router does.
     - major
     - ``make correlate-bank`` (and ``correlate-top``) fits layer RC to the extraction against
       the global-route lengths and vias, and the bank's estimates read the fitted values
       (``flow/bank/rc_fit.tcl``) after the kit's. Its setup margin on the global routes stays
       10 ps, the residual on the 20 worst endpoints (-10 to +21 ps); the hold residual there is
       -0.6 to +3.2 ps, inside the bank's 10 ps hold margin. The top's estimate errs the
       other way and keeps the kit's values: on trial T7's routed top the extraction read setup
       -42.4 ps at SS against +6.6 ps estimated, and the top's own fit still left +37 ps on the
       20 worst endpoints (``runs/t7_top_correlation.txt``), so per-layer RC does not correct it.
       ``make correlate-paths-top`` then timed T7's 20 worst extracted paths again through the
       same pins under the estimate (``runs/t7_top_correlation_paths.txt``): the estimate is
       +68.6 ps optimistic on the mean, of which cell delays 32.7 ps and wire delays 27.8 ps,
       because the estimate gives these paths' 157 nets 0.842 of their extracted capacitance
       while over every net it gives 1.004; the rest is the clock, whose estimated arrival is
       7 ps late in the quad inputs, where these paths start, and 14 to 25 ps late in the
       crossbar, output and normalizers, where they end. 160 of the paths' 177 cells lie in
       the north third of the die, where the routing is densest and the route stage's markers
       gather; there the wires' capacitance is above the layer's mean, which no per-layer value
       can follow. The cure at its cause is less
       routing density there; it has not been tried.
     - Run R8's correlation (37.3 ps before, 12.0 ps with the fit, on setup at SS); run R9
       routes the bank with the fitted estimate.
   * - LR-32
     - After the port flops were brought ahead of the register mean, the bank's output registers
       ran 61 ps after it, over the port skew limit of 52 ps (run R8's sign-off), because the
       tree builder delays their gates' branch by 14 buffers; and the scan enable reached
       0.325 ns of slew at two clock gates, since the route stage's slew repair left it under
       case analysis.
     - major
     - The tree stage takes out the delay buffers that clock output registers alone until they
       are within 20 ps of the mean, and the route stage releases the scan enable and test mode
       for its slew repair with a 20% margin.
     - Run R9's tree stage: output registers 337.6 ps at SS against a mean of 321.6 ps.
   * - LR-33
     - With the fitted estimate the bank's route repair reached +2.7 ps on the global routes, and
       the extracted layout read -5.2 ps at SS (run R9): the estimate still reads some paths up to
       10 ps better than the extraction, and the bank had no stage after routing that could mend
       a few picoseconds.
     - major
     - ``make eco-bank`` runs the top's flavour swap on the bank's extracted routed layout: cells
       on the paths within 5 ps of a miss go one flavour faster in place, with any swap that
       breaks hold taken back, and nothing is placed or routed again.
     - Run R9: 75 cells swapped, setup -5.2 to +5.6 ps at SS, hold +5.4 ps at FF unchanged.
   * - LR-34
     - The top's route stage stopped after fourteen passes with 5 markers in S1 (34,317 markers
       in its first pass, 231 minutes), and ``route_fix`` took the whole layout again to clear
       them.
     - major
     - Fewer cells in the spine (hold cells 946 after global route against 4,082 in run T5), the
       quad delay cells south of the pin band, and the pin plan. The route stage writes its
       markers by pass, type, layer and region, and ``route_fix`` routes again only the signal
       nets of markers left over.
     - Trial T7: 26,266 markers in the first pass and 0 on the thirteenth, in 5,978 s at ten
       threads (the second of its two route stages); the markers of the early passes lay in the
       north third of the spine. Run S2, the clean ``make signoff`` at 91da7d1: 31,500 markers in
       the first pass and 0 on the tenth of 14, in 6,174 s at ten threads.
   * - LR-35
     - In run S2, 19 nets into the south banks' fragment ports were over the slew limit at SS
       once extracted (150 to 186 ps against 150), so ``route_fix`` had to route the layout
       again and stopped on DRT-1231 (LR-27). Each carries 103 to 131 um of wire, almost all on
       M3 in a bus of parallel wires, from a BUFx24 in the spine; the routes follow their
       guides, but most of each net's capacitance couples to its neighbours (net5115: 18.1 of
       21.5 fF), and the extracted slew read 1.40 to 2.60 times the global-route estimate.
     - major
     - Before repair on the global routes, every net whose driver stands more than 80 um from a
       bank input pin (Manhattan) gets a repeater halfway, moved into the row under that point
       (``buffer_long_block_inputs`` in ``flow/top/scan_common.tcl``).
     - On run S2's tree-stage database: 168 repeaters, then setup +0.9 ps at SS and hold
       +13.0 ps at FF after repair (S2: +0.8 and +11.0 ps). Run S3, the clean ``make signoff``
       at a449dcd: 163 repeaters, setup +9.5 ps at SS and hold +15.8 ps at FF after repair, and
       none of the nets into the banks over the slew limit once extracted; ``route_fix`` still
       found two other nets over it (LR-27).
   * - LR-36
     - In run S3, ``route_fix``'s two nets read 1.33 and 1.34 times their global-route slew
       estimate once extracted, beyond the 20% margin of the global-route slew repair. In run S4,
       with a 35% margin, ``route_fix`` found one net, ``u_bank_ne/scan_in[2]`` at 283.8 ps
       against the bank's 150 ps input limit: the setup repair that follows the slew repair had
       removed the repeater that ``buffer_long_block_inputs`` had put on it (and on
       ``u_bank_nw/scan_in[2]``), and no later step checked slew again.
     - major
     - The global-route slew and capacitance repair takes a 35% margin, and the setup repair
       after it removes no buffer (``-skip_buffer_removal``). ``groute.rpt`` gives the count of
       pins over the slew limit on the estimate after repair.
     - The global-route stage run again at 865b335 on S4's tree-stage database (four threads):
       168 repeaters kept, 0 pins over the slew limit, setup +12.5 ps at SS and hold +11.6 ps at
       FF after repair. Run S5, S4's top from that stage at 865b335: the same figures, and 0
       router markers on the last of 14 passes. Not closed: the kept repeater's second half, 92 um
       north to ``u_bank_ne/scan_in[2]``, read 151.5 ps extracted against 150 ps, 1.73 times its
       estimate of 87.8 ps (the median over the bank input pins is 0.91), so ``route_fix`` routed
       the layout again.
