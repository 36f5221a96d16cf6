S1: one make signoff from a clean checkout (in progress)
=========================================================

``make signoff`` (the sign-off suite, ``tests/signoff.sh``) was started at 10:53 UTC on
2026-12-24 in a fresh clone of commit b479273 whose build folder was empty. The clone and its
build folder lie under ``/var/cache`` so that the databases of finished stages outlast the
session. The run was not finished when the session that started it ended; this record holds
what it had reached, and it will be continued from those databases by the same command.

Bank
----

The suite's first step, ``make views-bank``, passed in 6,005 s, beside ``make handoff`` and
the landing checks in other folders::

    synth 55 s, floorplan 17 s, pdn 39 s, place 551 s, scan 2 s, cts 674 s, route 4483 s,
    final 87 s, views 96 s

The bank's final stage reads the same figures as run R6: setup +1.9 ps at SS, hold +16.0 ps at
SS and +7.2 ps at FF, 28,962 cells (taps aside), 53.2% utilization; the route stage's report
is the same as R6's (0 router markers). The synthesized netlist and the tree stage's database
are byte-identical to R6's. The route stage's log matches R6's line for line up to the
detailed router's first pass, which ended at 6,184 markers where R6's ended at 6,186, so the
layout is not a copy of R6's (design review, LR-23), and the bank's timing views differ.

Top
---

The top's stages to global route, against run T5 (whose placement read R6's views)::

    synth 74 s, floorplan 12 s, pdn 2 s, place 337 s, scan 44 s, cts 532 s (and the
    equivalence gate: PASS equiv, 6 of 6 items), groute 718 s

    global route, after repair      setup SS +19.1 ps (T5 +20.2), hold FF +16.0 ps (T5 +15.8)
    clock tree                      spine register mean 414.9 ps at SS (T5 418.6), 24 long
                                    tree nets buffered (T5 17)

The synthesized netlist and the floorplan database are byte-identical to T5's; placement, which
reads the bank's timing views, is not. The detailed router started at 13:03::

    markers by pass: 34,317 (26 min), 14,219 (41 min), 13,573 (44 min), 2,757, 852, 340, 162,
                     84, 74, 64, 36, 15, 6, 5 (route 13,863 s)
    router violations                 5
    T5 for comparison: 32,592 (37 min), 12,194 (50 min), 11,112 (37 min), 1,897, 361, 117, 47,
                     24, ..., 0 on pass 13

The router converged more slowly than T5's did and stopped after its 14 passes with 5 markers
(``route.odb`` was written at 16:55). The ``route_fix`` stage that follows takes the whole
layout again from its global routes and runs the router until it reports no marker; it had
just started when the session ended, and is redone when the run is continued.

Not reached in this session: ``route_fix``, the flavour swap,
the final stage, both sign-off runs, the own checks and the hand-off.
