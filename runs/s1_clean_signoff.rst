S1: one make signoff from a clean checkout
==========================================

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

The bank's layout was then judged with the release bars, beside the top's stages, in a folder
of its own (``signoff run signoff/rop_bank.toml --release -j 6``, 981 s)::

    SIGNOFF PASS rop_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults

The lock check has nothing to compare in the clone's folder; ``signoff lock`` in the working
checkout passes (0 of 2 locked files missing or changed). The mutants check lists the bank's
three survivors known from R6 (the rounding constant, and the two terms of the root gate's
enable; see the README's known weaknesses).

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
just started when the session ended.

Second invocation: ``route_fix`` stops three times
--------------------------------------------------

``make signoff`` was started again at 17:29 UTC in the same clone, after a fast-forward to commit
64798c8 (changes to the hand-off, the suite's later steps, the ``route_fix`` recipe's start and
documents; no input of a finished stage). The bank's step was up to date (4 s). The top's
``route_fix`` stage found one net over the slew limit at SS (``net4549``, driven by the placement
buffer ``place4550``, 31 loads) and one input port without a buffer (``test_mode``), and added a
buffer to each. Its detailed router then stopped three times on DRT-1231, a pin without an access
point, on scan pins of flops that no change touched::

    attempt 1  17:31 to about 18:47   first pass 912 markers; stopped in a later pass
    attempt 2  about 18:47 to 18:51   stopped early
    attempt 3  18:51 to 19:50         passes 938, 812; stopped at the start of the third pass:
      [ERROR DRT-1231] Pin u_normalizer_odd.gen_color\[2\].u_div.triple_3\[3\]$_DFF_P_/SI does not have access point

    pins listed for routing again after attempts 1 and 2:
      u_normalizer_even.gen_color\[1\].u_div.triple_3\[6\]$_DFF_P_/SE
      u_normalizer_odd.alpha_q\[6\]$_SDFF_PP0_/SI
      gen_station\[0\].u_lane0.q\[72\]$_DFF_P_/SE

The logs of attempts 1 and 2 were overwritten by the next attempt (the recipe now keeps each
one); the lines above are from the suite's log, the access list and the third attempt's log.
None of the flops lies near a new buffer (the two buffers are at 98.1, 229.5 um and 83.2,
1.4 um; the flops at 91.5, 63.5; 116.3, 64.8 and 136.6, 263.0 um), and each failing pin has a
stored preferred access point in ``route.odb``. The step ``top`` of the suite failed on it.

The suite went on to its next step: ``make signoff-bank`` gave, on S1's bank::

    SIGNOFF PASS rop_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record
    setup +1.9 ps, hold +7.2 ps (the figures of R6), power 53.2 mW

Its step ``signoff-top`` started ``route_fix`` again; the suite was stopped there, at 20:11.

Counting T6, five of six attempts of ``route_fix`` have stopped on DRT-1231, while no route
stage, at either level, has. The difference: on a routed database the router reuses the access
points that the route stage stored, and runs no pin access (its log has no ``Start pin access``),
while the route stage computes them on the placement that it routes. Clearing the stored access
points in a scratch session on S1's ``route.odb`` made the router run its pin access again.
From commit 48acf5d the stage clears them before the router, and keeps each failed attempt's
log. This is a cure by reasoning on the evidence above, not a proven cause.

Third invocation: the same stops with pin access afresh
-------------------------------------------------------

``make signoff`` was started again at 20:12 UTC in the same clone at commit 48acf5d. The bank's
step was up to date (3 s). The top's ``route_fix`` cleared the stored access points, and its
router ran its own pin access (``#stdCellPinNoAp = 0``), then stopped as in the second
invocation::

    attempt 1  20:13 to about 20:26   stopped in the first pass (30%, 302 markers):
      [ERROR DRT-1231] Pin u_normalizer_even.gen_color\[1\].u_div.triple_3\[6\]$_DFF_P_/SE does not have access point
    attempt 2  about 20:27 to 21:31   passes 912, 812; stopped in the third:
      [ERROR DRT-1231] Pin u_normalizer_odd.alpha_q\[6\]$_SDFF_PP0_/SI does not have access point
      [ERROR DRT-1231] Pin gen_station\[0\].u_lane0.q\[72\]$_DFF_P_/SE does not have access point
    attempt 3  21:31 to 22:35, with the three pins' nets routed again; passes 938, 812;
               stopped in the third, as in the second invocation:
      [ERROR DRT-1231] Pin u_normalizer_odd.gen_color\[2\].u_div.triple_3\[3\]$_DFF_P_/SI does not have access point

The pins are the same as the second invocation's, attempt by attempt, so the stops repeat for
the same list of rerouted nets, and fresh pin access does not cure them (design review, LR-24).
In a scratch session on S1's ``route.odb``, the incremental global route changed the guides of no
net but the two that got a buffer, so changed guides are not the cause either. From commit
81a00e5 the pin access is no longer cleared, and the recipe keeps the logs of failed
attempts beside the routed database, so that an invocation goes on with every pin that earlier
attempts named, up to six attempts, failing when an attempt names no new pin.

The suite went on to ``make signoff-bank`` and was stopped there at 22:36, since its next step
would have started ``route_fix`` again with the old recipe.

Fourth invocation
-----------------

``make signoff`` was started again at 22:35 UTC in the same clone at commit 749371d (the recipe
of 81a00e5; the other changes are records). The bank's step was up to date (4 s). The top's
``route_fix`` read the three kept attempt logs and routes the nets of all four pins again in its
first attempt.

Its first attempt (22:38 to about 23:50; passes 941, 811) stopped at the start of the third pass
on a fifth pin, and the second attempt started with the five pins' nets::

    [ERROR DRT-1231] Pin gen_station\[3\].u_lane1.q\[10\]$_DFF_P_/SE does not have access point
    route_fix attempt 1 stopped on 1 new pins without access point, again with their nets

So far each rerouted list has moved the stop to other scan pins rather than ending it; whether
the list converges is not yet known.

The second attempt got past the third pass, where the earlier attempts had stopped. At 01:06 UTC
it was in its fifth pass::

    markers by pass: 957, 811, 801, 25, 9, 9; the seventh pass was running at 01:16 UTC

The session ended during the seventh pass (its log's last line, at 01:18 UTC, reads 60 % done
with 9 violations), and the stop ended the suite. The attempt left no log of its own, since only a
failed attempt keeps one, so the fifth invocation starts again from the same five pins.

Fifth invocation
----------------

``make signoff`` was started again at 01:52 UTC 12-25 in the same clone, fast-forwarded to commit
6bcc3b8 (records only since 749371d, so no stage input changed). The bank's step was up to date
(5 s). The top extracts the routed database again and then runs ``route_fix`` with the five pins'
nets routed again from its first attempt.

The attempt ended with no marker, and no pin without access point, at 03:30 UTC::

    route_extract 60 s
    markers by pass: 957, 811, 801, 25, 9, 9, 0 (the same counts as the fourth invocation's
                     second attempt, pass for pass, with the same five pins' nets)
    route_fix 5505 s, attempt 1, pins rerouted for access: 5
    nets over the slew limit (SS) 1 (net4549), input ports without a buffer 1 (test_mode)
    buffers added 2, nets routed again 9, router violations 0

The ECO stage and the final stage followed::

    eco 211 s, on the extracted routes:  setup SS -35.2 ps (TNS -374.8 ps), hold SS +14.3 ps,
                                         hold FF +11.3 ps
      pass 0: 78 paths under 10 ps, 546 cells swapped, slack 17.8 ps at SS; 0 swaps taken back
    final 265 s:   setup SS +17.8 ps, hold SS +14.4 ps, setup FF +228.9 ps, hold FF +10.0 ps
                   47,020 standard cells (taps aside), 79.5% utilization, SLVT 1.2%

    --- top passed in 6087 s

The suite went on to the bank's sign-off at 03:33 UTC.

Sign-off
--------

``make signoff-bank SIGNOFF_FLAGS=--record`` passed again (1,295 s) on the same bank layout::

    SIGNOFF PASS rop_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record
    setup +1.862 ps, hold +7.199 ps, 53.205 mW, 10,358 um2, 18,943 synthesized cells

``make signoff-top SIGNOFF_FLAGS="--record -j 12"`` passed (3,220 s; the drc check is the last,
at 3,198 s)::

    SIGNOFF PASS mielec_rop: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults,
    record
    setup SS +17.847 ps, hold FF +9.997 ps (hold SS +14.359 ps), setup FF +227.253 ps
    router violations 0, DRC violations 0 (129 of 644 windows), LVS traced clean
    IR drop 2.48% (17.37 mV), power 228.4 mW (212.8 mW of it in the macros), clock slew 38.1 ps,
    clock skew 85.7 ps, 47,020 placed cells, 79.5% utilization, cell area 6,654.9 um2
    lines 100%, branches 99.7%, mutants 90% (control 95%), 107,224 cells at all levels

With ``--record``, both runs wrote their figures to the clone's ``runs/signoff.csv`` and the
record check was not applicable. The commit that follows this record takes that file.

The release bars were run beside the suite, each level in a folder of its own. The bank's
(``--release -j 6``, on the second invocation's bank, which is the same layout) passed with 28
checks. The top's first run with ``--release -j 6`` started at 03:33, before the suite's
``signoff-top`` had written its record, so it compared with T6's figures and failed on that
alone::

    FAIL  record       26 of 27 items passed, 0 s
            fail cell_area_um2: 6654.9, recorded as 6468.4 (within 129)
    SIGNOFF FAIL mielec_rop (not signed off): 28 passed; failed: record; not applicable: lock,
    frozen, antenna, rebuilt, faults

S1's top has 2.9% more cell area than T6's: its placement read the bank views of S1, whose
layout is not a copy of R6's (LR-23), and its ECO swapped 546 cells. The top's release run was
started again at 04:58, after the record was written (``--release -j 8``, beside the suite's own
checks), and passed::

    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS mielec_rop: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

No file that the bank's sign-off reads (``signoff/``, ``designs/``, ``constraints/``, ``rtl/``,
``tb/`` and the bank's flow) changed between the commit of the bank's release run (64798c8) and
6bcc3b8, and the bank's layout is the one built in the first invocation.

Layout pictures
---------------

The final stages of S1 wrote the layout pictures, committed as ``s1_top_gds.png`` (the merged
GDS of the top with the four bank copies), ``s1_top_final.png`` (the top's final database),
``s1_pin_zone.png`` (the cells under the north pin zone) and ``s1_bank_final.png`` (the bank's
final database).

.. image:: s1_top_gds.png
   :width: 360

.. image:: s1_pin_zone.png
   :width: 600

.. image:: s1_bank_final.png
   :width: 300

Own checks
----------

The suite's own checks ran on S1's final layouts, one after the other:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - ``make flat-timing``
     - 323 s
     - FLAT TIMING PASS: ``func`` setup +17.8 ps at SS (top; +1.9 ps in every bank copy),
       hold +10.0 ps at FF at the top and +1.0 ps in ``u_bank_se`` (``rreq_index_q[6]``), +7.2 ps
       in the other copies; ``shift`` passes at SS and FF
   * - ``make flat-timing-fault``
     - 315 s
     - fails as expected on ``u_bank_sw`` without SPEF and on a 900 ps period
   * - ``make scan-shift-bank``
     - 159 s
     - SCAN SHIFT PASS: 4 chains of 882, 2,662 shift cycles, 6 macros without an enable at 1
   * - ``make scan-shift-top``
     - 3,647 s
     - SCAN SHIFT PASS: 8 chains (2,711 on chains 0 to 4, inverting; 2,710 on 5 to 7), 8,149
       shift cycles, 24 macros without an enable at 1
   * - ``make scan-shift-fault``
     - 123 s
     - passes (the check fails on its bad input)
   * - ``make idle-power POWER_STAGE=final``
     - 1,361 s
     - IDLE POWER PASS: 5.891 mW idle against 68.859 mW in the workload (standard cells), 8.55%
   * - ``make idle-power-fault POWER_STAGE=final``
     - 513 s
     - passes (the workload window fails as idle)
   * - ``make check-vt`` and its fault case
     - 1 s
     - PASS: bank SLVT 4,699 of 28,962 cells (16.2%), top 565 of 47,020 (1.2%)
   * - ``make check-floorplan-bank``
     - 5 s
     - passes (3,528 scan flops, none with its scan enable off ``scan_en``)
   * - ``make check-floorplan-top`` on ``final.odb``
     - 38 s
     - passes: 79.5% utilization, 0 cells within 1.08 um of a bank, 745 north and 181 south
       pins in the zone, 0 supply shapes at the pin zone's edges
   * - ``make prove-fold-bank``
     - 377 s
     - passes
   * - ``make prove-fold-top``
     - 3,648 s
     - passes: 34,607 equivalence cells proven, 14,473 by ``equiv_simple`` (291 s) and the rest
       by one induction step of ``equiv_induct`` (3,348 s); the first time the top's proof was
       timed
   * - ``make fourstate``
     - 15 s
     - FOURSTATE PASS (1,024 beats)
   * - ``make prove-reset-bypass``
     - 0 s
     - passes: ``rst_sync_n`` equals ``rst_n`` with ``test_mode`` high
   * - ``make handoff``
     - 8 s
     - passes; the views and their read-back were up to date (see below)
   * - ``make handoff-read-back-fault``, ``make handoff-read-back-slack-fault``
     - 3 s, 149 s
     - pass (the read-back fails on the truncated Liberty and on the 900 ps clock)

The fifth invocation ended at 07:47 UTC 12-25::

    wall time 21292 s
    sign-off suite: 22 passed, 0 failed

Its wall time adds to those of the earlier invocations, read from their start times and from
the last writes of their logs and databases: the first ran from 10:53 until the session ended
after the top's route stage (``route.odb`` at 16:54; the second started at 17:29), about 6 h;
the second from 17:29 to about 20:11 and the third from 20:12 to 22:36, each to its three
``route_fix`` stops and the bank's sign-off; the fourth from 22:35 until the session ended in
``route_fix`` at about 01:20. S1 thus took about 20 h of wall time in all. Of it, the top's
detailed routing took about 12 h 40 min: the route stage (13,863 s) and nine ``route_fix``
attempts (8,112 s and 8,421 s of the second and third invocations' top steps, about 2 h 45 min
in the fourth, 5,505 s in the fifth).

Hand-off, run by hand beside the proof
--------------------------------------

Since the proof held the suite, ``make handoff HANDOFF_THREADS=4`` was run by hand in the same
clone and build folder at 07:14 UTC, beside the proof (the hand-off's targets read the final
files of both levels and no stage's stamp). It wrote all nine views of each level in
``build/handoff/`` and read them back in about ten minutes; 35 of 35 lines pass::

    PASS rop_bank   lef+liberty SS/TT/FF   79.92 x 129.6 um, 444 signal pins in both
    PASS rop_bank   slack func SS          setup WNS 1.9 ps, hold WNS 16.0 ps
    PASS rop_bank   slack shift SS         setup WNS 4510.6 ps, hold WNS 27.7 ps
    PASS mielec_rop lef+liberty SS/TT/FF   225.828 x 273.24 um, 926 signal pins in both
    PASS mielec_rop corner order           slowest clock-to-output SS 667.4 ps, TT 507.5 ps, FF 414.1 ps
    PASS mielec_rop netlist+spef+sdc func  382610 instances, 4 rop_bank, parasitics on every driver
    PASS mielec_rop slack func SS          setup WNS 17.8 ps, hold WNS 14.4 ps
    PASS mielec_rop slack shift SS         setup WNS 5470.3 ps, hold WNS 32.8 ps
    PASS mielec_rop gds instances          382610 DEF components, as many instances of each master
    PASS mielec_rop gds u_bank_ne/nw/se/sw r0, m90, m0 and r180 at their DEF places (N, FN, FS, S)
    HANDOFF READ-BACK PASS

The two fault cases, run by hand after it, failed the read-back as they must::

    FAIL mielec_rop lef+liberty SS   ... line 13323, syntax error   (the truncated Liberty)
    FAIL mielec_rop slack func SS    setup WNS -123.9 ps            (the 900 ps clock)

The suite's own ``make handoff`` step found the views up to date (8 s).
