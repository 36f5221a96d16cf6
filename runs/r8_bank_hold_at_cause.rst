R8: the bank with its hold at the cause
=======================================

Run R8 built the bank from a clean clone of commit 9a7d450 with ``make views-bank``: the placement
without the timing-driven passes' buffers, the port flops' delay chain cut to 15 ps ahead of the
register mean, the chains walked again by clock arrival after the tree, and hold repair with the
kit's delay cells (trials B1 to B4). Run R7, the same flow without the placement change and the
delay cells, was stopped in its route stage once R8 had started; its tree stage is in the record of
the trials.

The run's make was stopped by mistake while the route stage ran; the router went on to the end, and
``make views-bank`` was started again in the same folder once it had written ``route.odb``. Make
found the route stage up to date and ran the final and views stages.

Stages
------

::

    synth 30 s, floorplan 10 s, pdn 22 s, place 510 s, scan 1 s, cts 349 s,
    route about 3,120 s (17:08 to 18:00; detailed routing 38 min), final 62 s, views 65 s

    router markers by pass: 4,365, 664, 527, 6, 1, 1, 0

The route stage ran beside the top's trial stages, with more threads than cores for part of it.

Results
-------

============================================  ===============  ===============
figure                                        run S1 (R6)      run R8
============================================  ===============  ===============
cells after the tree stage                    28,196           22,232
hold cells added in the tree stage            5,210 (B1)       1,140
cells, routed (taps aside)                    28,962           22,603
utilization, routed                           53.2%            49.1%
SLVT share                                    16.2%            24.4%
setup WNS at SS, extracted (final stage)      +1.9 ps          -1.7 ps
hold WNS at FF, extracted (final stage)       +7.2 ps          +8.6 ps
setup at SS on the global routes, repaired    about -40 ps     -38.4 ps
============================================  ===============  ===============

The bank misses setup by 1.7 ps at SS on the extracted routes, on the known path from
``l4_partial_reveal`` to ``l5_reveal`` in lane 0. Setup repair on the global routes cannot close
it: the estimate reads that path 37 ps worse than the extraction does, so repair spends itself on a
miss that the routed layout does not have and stops at -38.4 ps. The estimate's layer RC is
therefore fitted to the extraction (parasitic correlation), so that repair on the global routes
sees the slack that sign-off will read.
