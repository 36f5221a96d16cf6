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
