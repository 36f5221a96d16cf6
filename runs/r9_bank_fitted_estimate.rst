R9: the bank with the fitted estimate and a flavour swap after routing
======================================================================

Run R9 built the bank in a clean clone of commit 808b0f7 with ``make views-bank``. Its first tree
stage stopped because the new output-register step found no output register (the registers drive
their ports through an inverter); the fix (commit 02cc50f) was pulled into the clone and the same
command went on from the tree stage. The placement, the tree stage and the route stage read the
layer RC fitted to run R8's extraction. After the route stage, the bank's flavour swap, the final
stage and the views were run by hand in the same folder with the scripts of commit fbfe79b
(``flow/common/extract_routes.tcl``, ``flow/bank/eco.tcl`` with a margin of 5 ps, then
``flow/bank/final.tcl`` and ``flow/bank/views.tcl`` for each view), since the make recipe of that
commit would have routed the bank again; the sign-off run followed by hand as well
(``signoff run signoff/rop_bank.toml -j 4``).

::

    synth 18 s, floorplan 6 s, pdn 12 s, place 302 s, scan 1 s, cts 315 s, route 2,730 s,
    flavour swap about 3 min, final 55 s, views 68 s (beside run T7's route stage)

    tree stage      port flops 304.8 ps, output registers 337.6 ps at SS, register mean 321.6 ps
                    hold cells 1,148; setup -6.9 ps at SS after repair
    global route    setup -29.8 ps at SS; after repair +2.7 ps, 263 cells
    detailed route  markers 4,570, 679, 485, 4, 0
    extracted       setup -5.2 ps at SS, hold +5.4 ps at FF
    flavour swap    2 passes, 75 cells, setup +5.6 ps at SS, hold unchanged

Sign-off
--------

::

    SIGNOFF FAIL rop_bank (not signed off): 27 passed; failed: record; not applicable: lock,
    frozen, antenna, rebuilt, levels, faults
        fail cell_area_um2: 3209.8, recorded as 3619.1 (within 72.4)
        fail wire_length_um: 1.409e+05, recorded as 1.3346e+05 (within 2.67e+03)
    setup +9.0 ps at SS, hold +6.9 ps at FF, 52.4 mW

Every check but ``record`` passes. ``record`` compares the run with release 1.0's figures in
``runs/signoff.csv``: the bank's cell area is 11% smaller and its wire 5.6% longer (the chains
walked by clock arrival). The release run will record its own figures. Against run R8, the port
skew (R8: 61.3 ps over the 52.1 ps limit at the output registers), the scan enable's slew at two
clock gates (R8: 0.325 ns against 0.32) and setup (R8: -1.7 ps) now pass.

============================================  ===============  ===============
figure                                        run S1           run R9
============================================  ===============  ===============
cells, routed (taps aside)                    28,962           22,593
hold cells added in the tree stage            5,210 (B1)       1,148
utilization                                   53.2%            49.1%
SLVT share                                    16.2%            21.5%
setup at SS / hold at FF (sign-off)           +1.9 / +7.2 ps   +9.0 / +6.9 ps
power at full load (sign-off)                 53.2 mW          52.4 mW
bank step of the suite (wall time)            6,005 s          about 3,700 s
============================================  ===============  ===============

Not run on R9: the bank's scan shift simulation, fold proof and floorplan check, and flat timing
with a top; the release run runs them.
