T7: the top with its hold at the cause, and its route stage read
================================================================

Run T7 is a trial of the top's flow for release 1.1. It ran in a clone of commit 6ad6a43 whose
later flow changes were copied in or pulled as they were made (last at e7b5fbf for the route
stage), on bank views made from run R7's placement (LEF) and from R7's tree stage (timing), so its
figures are trial figures and it is judged by no sign-off. Equivalence after the tree stage was not
run, because sign-off's configuration reads the bank's final views, which R7 did not reach.

Tree stage
----------

The tree stage ran four times on one placement (the pin plan's), see the flow notes for the table:

- T7a, release 1.0's settings: 4,810 hold cells, 3,502 endpoints under the 16 ps margin at FF,
  1,471 of them port registers, mostly the quad entry registers.
- T7b, each quad port's own buffer a delay cell (``HB3xp67``) and hold repair with delay cells:
  2,081 hold cells, 285 port endpoints under the margin. Made ``dont_touch``, the delay cells first
  stopped hold repair (``RSZ-3009`` at ``quad1_data[148]``); the first bare-port check counted
  them as missing buffers.
- T7c, margin 8 ps: 599 hold cells.
- T7 itself, margin 10 ps: 786 hold cells. A trial that hung each clock gate on the tree net that
  would bring its registers nearest the mean halved the spread of the gates' means (-64..+63 to
  -33..+40 ps) but added as many hold cells and quadrupled setup TNS before repair, and was dropped.

Global route
------------

The global route needed 18 extra congestion passes. After repair the incremental reroute ended
with overflow (``GRT-0116``), with the quad delay cells under the pins and again with them moved
south of the pin band; the stage now routes the design again in full when that happens, and then
had no overflow (groute 661 s)::

    global route        setup WNS (SS) -50.2 ps, hold WNS (FF) -2.8 ps
    after repair        setup WNS (SS) +14.0 ps, hold WNS (FF) +3.4 ps
    cells               hold 946, repair 2,439, port buffers 915, clock tree 1,291
    layer usage         M2 28.2%, M3 45.5%, M4 21.9%, M5 33.6%, M6 6.4%, M7 14.7%

Detailed route
--------------

The route stage started at 18:15, beside the bank's run R9 (eight threads), trials and CI, so the
machine ran more threads than it has cores for most of it, and the pass times are longer than the
stage's own::

    markers by pass     26,266, 10,715, 9,405, 1,090, 244, 122, 45, 26, 8, 7, 5, 5, 0
    pass times          15, 27, 27, 14, 6, 3, 2 min for the first seven, about 1 min each after
    router              0 markers on pass 13 of 14, 114 min from the stage's start
    S1 for comparison   34,317, 14,219, 13,573, 2,757, 852, 340, 162, 84, 74, 64, 36, 15, 6, 5
                        (231 min, 5 markers left after 14 passes)

The stage then stopped before writing its database: the new report of markers by pass called
``double`` as a command (``invalid command name "double"``), after the router had finished. The
database now is written before that report, and the route stage was started again from the same
global routes (T7's second route, below). The markers left from pass 10 to pass 12 were metal
spacing to the supply rails on M3 and one short on M2, all in the north spine; ``route_fix`` now
routes again the signal nets of any markers that the route stage leaves.

The markers of the second pass lie almost all in the spine (10,829 of 10,937), and 9,936 of them in
its north third (y above 191 um), under the quad pins where the quad inputs, decoder and crossbar
sit; the pin band itself holds 56 and the bank port edges 4. By type: end-of-line keep-out 5,664,
metal spacing 1,635, shorts 1,539; by layer: M2 6,023, M3 2,845, M4 1,248.

A trial placement of the same top with routability-driven global placement and without the
timing-driven passes' buffers (``-keep_resize_below_overflow 0``, as in the bank) read setup at
-297.2 ps at placement against -30.8 ps, with 43,502 cells against 40,844; it was stopped in its
tree stage and not kept. At the top, unlike the bank, those buffers carry the long spine wires.

Second route
------------

The route stage ran again from the same global routes at 20:10, with the marker report fixed, and
for most of its time with nothing else on the machine but the write-up::

    route 5,978 s, router violations 0
    markers by pass     26,266, 10,715, 9,405, 1,090, 244, 122, 45, 26, 8, 7, 5, 5, 0
    pass times          17, 24, 25 min for the first three

The router gave the same markers pass for pass as in the first route. ``route_markers.txt``
(markers of each report from the router's second pass on, by type, layer and region)::

    pass 1: 10937 markers
      by layer: M2 6023, M3 2845, M4 1248, M5 286, V3 276, V4 184, V2 35, M1 21, V6 10, M6 7, ...
      by region: spine 10837, pin_band 48, south_pins 48, edge_se 2, edge_sw 2
    pass 3: 1097 markers
      by region: spine 1097

The route stage thus reached 0 markers within its passes in 100 minutes at its ten threads, on
this trial's layout.

After routing
-------------

The stages after routing ran by hand with the scripts of the current flow, on run R9's final bank
views, whose LEF equals that of R7's placement. ``route_fix`` then found 261 nets over the slew
limit at SS, almost all the crossbar's nets into the banks' ``frag_data`` and ``clear`` pins and
the quad ports' delay cells: the final views put a limit of 150 ps on every bank input, and the
tree-stage views that T7 was built on carried none, so no repair before had seen it. The views
written from the bank's tree stage now carry the same limit (``input slew limit 150 ps on 284
input pins`` on R9's tree stage). ``route_fix`` buffered the 261 nets and ran the router once on
the layout, with 522 nets routed again.
The router's passes on that layout read 3,518 and 894 markers, and its third pass stopped::

    [ERROR DRT-1231] Pin u_normalizer_even.gen_color\[1\].u_div.triple_3\[7\]$_DFF_P_/SE does not have access point
    Error: eco_route.tcl, 147 DRT-1231

This is the stop of release 1.0's clean run (LR-24). The pin belongs to a scan flop at
(91.692, 63.99) um that no change touched: none of the 261 new buffers, whose places after
legalization the stage's report lists, lies within 10 um of it. A placement change next to the pin
is therefore not the cause; the cause inside the router is still not known, and ``route_fix``
fails when it must reroute. The stages after it (flavour swap, final) and T7's sign-off did not
run.

Correlation
-----------

``flow/common/correlate_rc.tcl`` and ``correlate_rc.py`` ran on T7's routed database (before
``route_fix``) with its extracted SPEF; ``runs/t7_top_correlation.txt`` holds the report::

    case             setup WNS  setup TNS  hold SS  hold FF
    extracted            -42.4    -1070.7      9.3      0.1
    flow                   6.6        0.0     23.5      5.5
    global_fit            -8.0      -31.1     23.4      6.0

    20 worst setup endpoints at SS, estimate minus extraction: flow +55.2 (+38.7 to +72.9),
    global fit +37.4 (+16.9 to +62.0); 20 worst hold endpoints at FF: flow +12.7 (+6.0 to +16.3)

The top's estimate reads both setup and hold better than the extraction, the other way from the
bank's, and a per-layer fit removes only a third of the setup error. The top's hold margin goes back
to 16 ps, since T7's 10 ps left +0.1 ps at FF once extracted; its setup relies, as in release 1.0,
on the 20 ps margin on the global routes and the flavour swap after routing.
