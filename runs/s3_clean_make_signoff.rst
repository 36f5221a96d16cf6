S3: a clean ``make signoff`` with repeaters on the long nets into the banks
==========================================================================

Run S3 started ``make signoff`` at commit a449dcd in a fresh clone with an empty build folder at
05:27:47 UTC on 2026-12-26. For its first 40 minutes a CI run (C13, at the lowest scheduling
priority) and two short studies on run S2's data (E1: the top's flavour swap and final stage with
the current scripts, then sign-off's ``drc`` and ``lvs`` on that GDS, also at the lowest priority,
until 07:20) ran beside it; the bank's placement and route stages took 425 s and 2,542 s against
S2's 256 s and 2,104 s. Commit a449dcd differs from S2's 91da7d1 in the suite's sign-off steps
(one run to record, a second with the release bars), the router marker count and the repeaters
in the top's global-route stage (design review LR-35).

Bank
----

The bank step passed in 3,542 s::

    synth 26 s, floorplan 10 s, pdn 19 s, place 425 s, scan 1 s, cts 325 s, route 2,542 s,
    eco_extract 10 s, eco 63 s, final 64 s, views 81 s

    tree stage      port flops 304.8 ps, output registers 337.6 ps at SS, register mean 321.6 ps
                    hold cells 1,148, repair 1,224, port buffers 438
    global route    setup -29.8 ps at SS; after repair +2.7 ps, hold +10.0 ps at FF
    detailed route  markers 6,378, 832, 617, 15, 0
    extracted       setup -5.3 ps at SS, hold +5.3 ps at FF
    flavour swap    2 passes, 75 cells swapped in flavour, setup +5.6 ps at SS

The bank is not S2's copy: its tree stage already reads a register mean of 325.4 ps at SS at
the top's view of it (S2: 321.7 ps), and its route took other passes. Its sign-off steps in the
suite::

    signoff run signoff/rop_bank.toml -j 4 --record                       (1,026 s)
    SIGNOFF PASS rop_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record
    signoff run signoff/rop_bank.toml -j 4 --release --out build/signoff_release/rop_bank   (933 s)
    SIGNOFF PASS rop_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    setup +9.3 ps at SS, hold +6.8 ps at FF, 52.368 mW, cell area 3,209.8 um2

The lock check reads "there is no ../shared/lock, so nothing was compared" in a clone outside
the working tree; ``signoff lock`` in the working tree passes.

Top, to the routed layout
-------------------------

The top-route step passed in 7,372 s::

    synth 70 s, floorplan 10 s, pdn 3 s, place 335 s, scan 48 s, cts 373 s, groute 702 s,
    route 5,847 s (10 threads), route_extract 23 s

    tree stage      setup -235.5 ps at SS before repair, -3.0 ps after; hold +15.8 ps at FF
                    hold endpoints under the 16 ps margin at FF before repair: 2,687
                    (632 port registers, 1,221 scan hops, 24 macro outputs, 810 others)
                    hold cells 2,471, repair 2,741, port buffers 911, clock tree 1,295
    global route    setup -48.8 ps at SS; 163 repeaters on nets into the banks over 80 um;
                    after repair +9.5 ps, hold +15.8 ps at FF; hold cells 2,761, repair 2,859
    detailed route  markers by pass 30,354, 11,394, 10,364, 1,274, 272, 37, 3, 3, 0:
                    0 markers on the ninth of 14 passes, in 5,847 s

The markers lie in the spine (11,324 of 11,394 in the second pass), most on M2
(``build/mielec_rop/route_markers.txt``).

``route_fix``
-------------

On the extracted routes ``route_fix`` found none of S2's 19 nets into the banks over the slew
limit, no bare port and no marker, but two other nets over the slew limit at SS::

    slew: _02211_, driver u_crossbar.lane_data\[580\]$_DFF_P_/QN
    slew: net6576, driver load_slew6748/Y

It added a buffer beside each driver, routed the four changed nets globally, and ran the
detailed router on the layout from 08:31. The router's first pass left 947 markers over the
layout, its second 761, and in its third pass it stopped at 09:05::

    [ERROR DRT-1231] Pin u_normalizer_odd.gen_color\[2\].u_div.divisor_1\[7\]$_DFF_P_/SE does not have access point

again in one of the normalizers' dividers, as every such stop of S1, T7 and S2, and at once at
``u_normalizer_even.gen_color[0].u_div.remainder_2[4]$_DFF_P_/SI``. Both are ``SDFHx1`` flops
that abut others of their kind in a row. The stage then started its second session from the
database written before detailed routing, with the first pin's net routed afresh: 980 markers
after the first pass, 771 after the second, and a stop in the third at 09:40 on
``remainder_2[4]/SI``. Its third session, with both nets routed afresh, left 980 markers after
its first pass; it was stopped by hand at 10:08 UTC, which ended the suite's top step, since the
session could not have reached the top's sign-off.

Study N1: the router on the routed layout with no change
--------------------------------------------------------

To tell whether the markers of ``route_fix``'s first pass come from its two buffers, the same
sequence ran on S3's routed top (``build/mielec_rop/route.odb``, 0 markers at the end of the route
stage) with no change at all, beside the stage's second session, at four threads::

    read_db build/mielec_rop/route.odb
    set_routing_layers -signal M2-M7 -clock <min clock layer>-M7   (the flow's settings)
    set_global_routing_layer_adjustment for M2 to M7, 0.25 each
    global_route -start_incremental
    global_route -end_incremental
    detailed_route -droute_end_iter 2 -verbose 1

Pin access found the same 458 unique instances as the route stage, and the router's first pass
left 751 markers over the layout (294 at 30% of the pass, 475 at 60%), against 947 and 980 in the
sessions that routed the two new buffers. The markers that ``route_fix`` has to clear therefore come
from the router taking the routed layout again, not from the change. Its second pass also left
751, and in its third pass, at 10:38 UTC, it stopped as ``route_fix`` had::

    [ERROR DRT-1231] Pin u_normalizer_odd.gen_color\[2\].u_div.divisor_1\[7\]$_DFF_P_/SE does not have access point

at the same pin as S3's first ``route_fix`` session, with no change made. The DRT-1231 stops come
from the router taking a routed layout again, whatever the change.

Correlation on the routed top
-----------------------------

``make correlate-top`` and ``make correlate-slew-top`` ran after the stop on S3's routed top
(``route.odb`` and ``route_extracted.spef``; ``runs/s3_top_correlation.txt`` and
``runs/s3_top_slew_nets.txt``). The extraction reads setup -44.9 ps at SS and hold +8.0 ps at
FF, where the flow's estimate read -21.0 and +12.3 ps on the same routes. The two nets that
``route_fix`` found read 325.7 and 331.7 ps of slew extracted against 243.7 and 250.0 ps
estimated, 1.34 and 1.33 times, at pins whose limit is 320 ps: the global-route stage repaired
slew with a 20% margin (to 256 ps), which such a ratio overruns. Over the 934 bank input pins with
an estimate above 40 ps the ratio is 0.92 at the median, 1.34 at the 99th percentile and 1.50 at
most, against 0.93, 1.83 and 2.60 in S2 before the repeaters. ``net6576`` feeds the scan enable of
a clock gate's copy (``_64551__split5/SE``).

Suite
-----

The suite's own table (``build/signoff_suite``), as it printed it after the stop::

    step                  start s   time s  result
    bank-synth                  0       26  passed
    bank                       26     3542  passed
    top-synth                   0       71  passed
    top-route                3568     7372  passed
    top                     10940     5884  FAILED
    signoff-bank             3568     1026  passed
    signoff-bank-release     4594      933  passed
    signoff-top                 -        -  not run: top failed
    signoff-top-release         -        -  not run: signoff-top failed
    flat-timing                 -        -  not run: signoff-top failed
    flat-timing-fault           -        -  not run: flat-timing failed
    scan-shift-bank          3568      107  passed
    scan-shift-top              -        -  not run: top failed
    scan-shift-fault         3675      109  passed
    idle-power                  -        -  not run: top failed
    idle-power-fault            -        -  not run: idle-power failed
    vt                          -        -  not run: top failed
    vt-fault                    0        0  passed
    floorplan-bank           5527        2  passed
    floorplan-top               -        -  not run: top failed
    fold-bank                  26      205  passed
    fold-top                   71     1808  passed
    fourstate                   0        7  passed
    reset-bypass                0        0  passed
    handoff                     -        -  not run: top failed
    handoff-fault               -        -  not run: handoff failed
    handoff-slack-fault         -        -  not run: handoff failed
    handoff-gds-fault           -        -  not run: handoff failed
    wall time 16824 s
    failed: top signoff-top signoff-top-release flat-timing flat-timing-fault scan-shift-top idle-power idle-power-fault vt floorplan-top handoff handoff-fault handoff-slack-fault handoff-gds-fault
    sign-off suite: 14 passed, 14 failed

With the top step, every step behind it did not run. The fold proof of the top took 1,808 s
(S2: 1,284 s) beside the bank step.

Pictures
--------

The bank's final layout (``runs/s3_bank_final.png``, written by its final stage) and the top's
placement (``runs/s3_top_place.png``, written by its placement stage), both from S3. As in S2 the
spine's cells crowd its north third, under the quad pins, and its south part.

.. image:: s3_bank_final.png

.. image:: s3_top_place.png
