S2: a clean ``make signoff`` of the release 1.1 flow
====================================================

Run S2 started ``make signoff`` at commit 91da7d1 in a fresh clone with an empty build folder, on
a machine with nothing else running but the short studies named below, at 22:59 UTC. The suite
(``tests/signoff.py``, 15 threads) built both levels. Its bank sign-off step stopped after one
second::

    signoff run signoff/rop_bank.toml -j 4 --release --record
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit 91da7d1 had given both sign-off steps ``--release --record``, which the tool refuses in one
run, so the suite skipped the top's sign-off and flat timing, and S2 is no release run. The suite
now records in one run and applies the release bars in a second (commit 4d936ee). The rest of
the suite ran on; the sign-off runs and flat timing were run by hand in the same folder on the same
build, as listed below.

Bank
----

The bank step passed in 2,754 s (S1: 6,005 s)::

    synth 18 s, floorplan 6 s, pdn 13 s, place 256 s, scan 0 s, cts 229 s, route 2,104 s,
    eco_extract 7 s, eco 46 s, final 44 s, views 47 s

    tree stage      port flops 304.8 ps, output registers 337.7 ps at SS, register mean 321.7 ps
                    hold cells 1,154, repair 1,224, port buffers 438
    global route    setup -31.4 ps at SS; after repair +0.8 ps, hold +10.0 ps at FF
    detailed route  markers 6,713, 804, 502, 12, 3, 3, 0
    extracted       setup -3.7 ps at SS, hold +4.3 ps at FF
    flavour swap    2 passes, 80 cells swapped in flavour, setup +6.6 ps at SS

By hand, in the same folder (own ``--out`` each)::

    signoff run signoff/rop_bank.toml -j 4 --record --out build/signoff_bank_record
    SIGNOFF PASS rop_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record
    signoff run signoff/rop_bank.toml -j 4 --release --out build/signoff_release/rop_bank
    SIGNOFF PASS rop_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    setup +8.3 ps at SS, hold +5.3 ps at FF, 52.37 mW, cell area 3,209.6 um2

The final stage's own report shows two clock-gate ``SE`` pins over their 320 ps Liberty limit at
SS with the scan enable released (321.9 and 320.9 ps); sign-off, which holds the enable by case
analysis in each mode, does not judge them.

``make correlate-bank`` on S2's routed bank (before the flavour swap): the extraction reads setup
-0.9 ps at SS, the global-route estimate with the kit's RC -40.4 ps, and with layer RC fitted to
this layout's global routes -3.9 ps; the flow's own estimate, with the fit of run R8, read +0.8 ps
after repair on the global routes.

Top
---

The top step ran to its route stage within the suite::

    synth 47 s, floorplan 7 s, pdn 1 s, place 190 s, scan 27 s, cts 206 s, groute 369 s,
    route 6,174 s (10 threads), route_extract 25 s

    tree stage      setup -237.8 ps at SS before repair, +0.6 ps after; hold +15.6 ps at FF
                    hold endpoints under the 16 ps margin at FF before repair: 2,660
                    (753 port registers, 1,211 scan hops, 696 others)
                    hold cells 2,321 (S1's flow, clean rebuild of 0027eaa: 3,794), of which 380
                    delay the quad ports, one each on 378 of 379 ports (make hold-by-port-top)
                    repair 2,746, port buffers 911, clock tree 1,289; utilization 79.2%
    global route    setup -47.7 ps at SS, after repair +0.8 ps; hold +11.0 ps at FF
                    hold cells 2,476, repair 2,866
    detailed route  markers by pass 31,500, 11,483, 10,269, 1,185, 220, 72, 22, 17, 17, 0:
                    0 markers on the tenth of 14 passes, in 6,174 s (S1: 5 left after 14
                    passes, 13,863 s; the clean rebuild of 0027eaa: 0 on its twelfth, 3 h 51 min)

The markers of the second pass lie almost all in the spine (11,381 of 11,483), 6,326 of them
on M2 (``build/mielec_rop/route_markers.txt``).

``route_fix`` then found 19 nets over the slew limit at SS on the extracted routes, each driven by
a placement buffer at a bank's port edge of the spine (x 84 to 141 um, y 112 to 144 um), and no
bare port and no marker. It added a buffer beside each driver and ran the router on the layout,
which stopped ten minutes in, at 30% of its first pass::

    [ERROR DRT-1231] Pin u_normalizer_even.gen_color\[1\].u_div.infinite_1$_DFF_P_/SI does not have access point

The flop had not moved, its pin kept its stored access point, its net was not among the 38
routed again, and the nearest new buffer stood 38.5 um away. It is the same divider as run T7's
stop (``gen_color[1].u_div.triple_3[7]/SE``) and run S1's first (``triple_3[6]/SE``). The 19 nets are inputs of the
two south banks' fragment ports. Extracted, their slew at the bank pin reads 150 to 186 ps against
62 to 118 ps estimated on the global routes (ratio 1.40 to 2.60), while over the 926 bank input
pins with an estimate above 40 ps the ratio's median is 0.93 and its 99th percentile 1.83
(``runs/s2_top_slew_nets.txt``, ``make correlate-slew-top``): a margin on every pin would not
single them out. Read from the routed database, each of the 19 drivers is already a BUFx24, the
kit's strongest buffer, and the nets are 103 to 131 um of wire (the correlation's net table, where
941 signal nets are longer than 100 um), so the slew is the wire's and no change of the driver
in place can mend it. This ended
the suite's top step (suite wall time 10,436 s; 12 steps passed, the 14 behind the top and the
bank's sign-off not run).

Suite
-----

The suite's own table (``build/signoff_suite``), as it printed it::

    step                  start s   time s  result
    bank-synth                  0       18  passed
    bank                       18     2754  passed
    top-synth                   0       47  passed
    top-route                2772     7002  passed
    top                      9774      662  FAILED
    signoff-bank             2772        1  FAILED
    signoff-top                 -        -  not run: signoff-bank failed
    flat-timing                 -        -  not run: signoff-bank failed
    flat-timing-fault           -        -  not run: flat-timing failed
    scan-shift-bank          2772       51  passed
    scan-shift-top              -        -  not run: top failed
    scan-shift-fault         2823       45  passed
    idle-power                  -        -  not run: top failed
    idle-power-fault            -        -  not run: idle-power failed
    vt                          -        -  not run: top failed
    vt-fault                    0        0  passed
    floorplan-bank           2773        1  passed
    floorplan-top               -        -  not run: top failed
    fold-bank                  18      141  passed
    fold-top                   47     1284  passed
    fourstate                   0        5  passed
    reset-bypass                0        0  passed
    handoff                     -        -  not run: top failed
    handoff-fault               -        -  not run: handoff failed
    handoff-slack-fault         -        -  not run: handoff failed
    handoff-gds-fault           -        -  not run: handoff failed
    wall time 10436 s
    failed: top signoff-bank signoff-top flat-timing flat-timing-fault scan-shift-top idle-power idle-power-fault vt floorplan-top handoff handoff-fault handoff-slack-fault handoff-gds-fault
    sign-off suite: 12 passed, 14 failed

Pictures
--------

The bank's final layout (``runs/s2_bank_final.png``, written by its final stage) and the top's
placement (``runs/s2_top_place.png``, written by its placement stage), both from S2. The spine's
cells crowd its north third, under the quad pins, and its south part, with a thin band between
them; the worst setup paths and the route stage's early markers lie in the north third.

.. image:: s2_bank_final.png
   :width: 300

.. image:: s2_top_place.png
   :width: 300

``route_fix`` again, by hand
----------------------------

After the suite ended, ``flow/top/route_fix.sh``, ``flow/top/eco_route.tcl`` and ``flow/top.mk``
of commit 034bcfa were copied into the clone and ``make final-top`` was run,
which started ``route_fix`` again from the routed database (same 19 buffers, same 38 nets)::

    session 1   stopped on DRT-1231 at gen_color[1].u_div.infinite_1/SI, in the first pass,
                as in the suite
    session 2   that net routed afresh: passes 0 and 1 ended with 1,108 and 816 markers; stopped
                in the third pass on DRT-1231 at gen_color[1].u_div.divisor_1[6]/SI
    session 3   both nets routed afresh: 1,109 and 816 markers; stopped in the third pass, at 80%,
                on DRT-1231 at gen_color[1].u_div.bits_4[2]/D

Each session takes about 40 minutes to its stop, and each stops on another pin of the same
divider (``u_normalizer_even.gen_color[1].u_div``; its 218 flops lie at x 88 to 117 um, y 45 to
85 um), so the run was stopped after the third session as not converging, at 03:45 UTC. The
top's flavour swap, final stage, sign-off, flat timing, idle power, scan shift and hand-off did
not run on S2.
