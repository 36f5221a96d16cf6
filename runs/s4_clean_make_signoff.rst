S4: a clean ``make signoff`` with a 35% slew margin on the global routes
========================================================================

Run S4 started ``make signoff`` at commit 4f36be4 in a fresh clone with an empty build folder at
17:19:19 UTC on 2026-12-26, with nothing else running on the machine. Commit 4f36be4 differs from
S3's a449dcd in the top's global-route stage, whose slew and capacitance repair takes a margin of
35% in place of 20% (S3's ``route_fix`` nets read 1.33 and 1.34 times their estimate once
extracted), and in documents. The suite was stopped by hand at 20:28, in the second session of
the top's ``route_fix`` stage, after the cause of that stage's one net had been found (below); the
top's later stages and sign-off did not run.

Bank
----

The bank step passed in 2,750 s (S3: 3,542 s, with other work on the machine)::

    synth 22 s, floorplan 7 s, pdn 14 s, place 267 s, scan 0 s, cts 250 s, route 2,064 s,
    eco_extract 7 s, eco 46 s, final 45 s, views 47 s

    tree stage      port flops 304.8 ps, output registers 337.6 ps at SS, register mean 321.6 ps;
                    hold cells 1,148
    global route    setup -29.8 ps at SS; after repair +2.7 ps, hold +10.0 ps at FF, 263 cells
    detailed route  markers by pass 6,379, 851, 634, 21, 1, 0
    extracted       setup -5.2 ps at SS
    flavour swap    2 passes, 75 cells swapped in flavour, setup +5.7 ps at SS

Its sign-off steps in the suite::

    signoff run signoff/rop_bank.toml -j 4 --record                       (650 s)
    SIGNOFF PASS rop_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record
    signoff run signoff/rop_bank.toml -j 4 --release --out build/signoff_release/rop_bank   (646 s)
    SIGNOFF PASS rop_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    setup +9.0 ps at SS, hold +6.8 ps at FF, 52.368 mW, cell area 3,209.8 um2, 18,943 cells
    synthesized

The lock check is not applicable in a clone outside the working tree; ``signoff lock`` in the
working tree passes. The bank's scan shift and its fault case, the fold proofs of both levels
(bank 133 s, top 1,241 s), the four-state run, the reset bypass proof, the Vt fault case and the
bank's floorplan check passed.

Top, to the routed layout
-------------------------

The top-route step passed in 6,019 s (S3: 7,372 s)::

    synth 48 s, floorplan 7 s, pdn 2 s, place 155 s, scan 27 s, cts 251 s, groute 439 s,
    route 5,112 s (10 threads), route_extract 19 s

    tree stage      setup -237.9 ps at SS before repair, +0.2 ps after; hold +2.1 ps at FF
                    hold endpoints under the 16 ps margin at FF before repair: 2,738
                    (748 port registers, 1,200 scan hops, 58 macro outputs, 732 others)
                    hold cells 2,445, repair 2,731, port buffers 911, clock tree 1,291
    global route    setup -65.3 ps at SS; 168 repeaters on nets into the banks over 80 um;
                    after repair +6.6 ps, hold +11.6 ps at FF; hold cells 2,678, repair 2,935
    detailed route  markers by pass 30,772, 11,632, 10,300, 1,164, 251, 70, 10, 5, 5, 0:
                    0 markers on the tenth of 14 passes, in 5,112 s

With the 35% margin the global-route repair added 2,935 repair cells against S3's 2,859.

``route_fix`` and its cause
---------------------------

On the extracted routes ``route_fix`` found no bare port, no marker and one net over the slew
limit at SS::

    slew: net5775, driver wire5783/Y

``net5775`` runs from ``wire5783``, a ``BUFx16f_ASAP7_75t_SL`` beside the ``scan_in[1]`` port at
the south edge, to ``u_bank_ne/scan_in[2]``, 186 um away, and reads 283.8 ps extracted against
the bank's 150 ps input limit (``runs/s4_top_slew_nets.txt``). The stage added a buffer beside the
driver, routed the two changed nets globally, and ran the detailed router on the layout from
19:46. Its first pass left 1,005 markers and its second 779, and in its third pass, at 20:19, it
stopped::

    [ERROR DRT-1231] Pin u_normalizer_odd.gen_color\[0\].u_div.triple_4\[6\]$_DFF_P_/D does not have access point

again at a divider flop, as in S1, T7, S2 and S3. Its second session, with that pin's net routed
afresh, was in its first pass when the suite was stopped.

The global-route stage had placed a repeater halfway on this net (``u_bank_ne/scan_in[2]``,
185.9 um, in ``build/mielec_rop/groute.rpt``), and on ``u_bank_nw/scan_in[2]``. Read from the
databases (a short script over ``cts.odb``, ``groute.odb`` and ``route.odb`` in an OpenROAD
session), the net has only the driver and the bank pin in the global-route stage's database, and
that database holds 166 of the 168 repeaters: the setup repair that follows the slew repair
(``RSZ-0059 Removed 3 buffers``, its buffer-removal move) took out the two repeaters on the north
banks' scan inputs, and no later step checks slew again. On the correlation's estimate the net
read 193.0 ps, already over the limit before routing, so the miss did not come from the margin.

Commit 865b335 runs that setup repair with ``-skip_buffer_removal`` and writes the count of pins
over the slew limit on the estimate after repair into ``groute.rpt``. The stage run again with
that commit on S4's tree-stage database (at four threads) kept all 168 repeaters and reported 0
pins over the slew limit, with setup +12.5 ps at SS and hold +11.6 ps at FF after repair, and
2,935 repair cells.

Correlation on the routed top
-----------------------------

``make correlate-top`` and ``make correlate-slew-top`` ran on S4's routed top (``route.odb``
and ``route_extracted.spef``; ``runs/s4_top_correlation.txt``). The extraction reads setup -26.7
ps at SS and hold +3.6 ps at FF, where the flow's estimate read +11.0 and +4.6 ps on the same
routes. Over the 889 bank input pins with an estimate above 40 ps the slew ratio, extracted to
estimate, is 0.91 at the median, 1.38 at the 99th percentile and 1.52 at most.

Suite
-----

The suite was stopped with a signal, so it printed no table. Its log, as written up to the stop::

    bank-synth 23 s, top-synth 48 s, fold-bank 133 s, fold-top 1,241 s, bank 2,750 s,
    scan-shift-bank 44 s, scan-shift-fault 40 s, signoff-bank 650 s, signoff-bank-release 646 s,
    floorplan-bank 1 s, top-route 6,019 s, reset-bypass, vt-fault and fourstate 5 s: passed
    top: stopped at 20:28 (11,330 s after the start), in route_fix's second session
    the steps behind the top: not run

Pictures
--------

The bank's final layout (``runs/s4_bank_final.png``, written by its final stage) and the top's
placement (``runs/s4_top_place.png``, written by its placement stage), both from S4. As in S2 and
S3 the spine's cells crowd its north third, under the quad pins, and its south part.

.. image:: s4_bank_final.png

.. image:: s4_top_place.png
