R4: the bank with setup repaired to a margin on the global routes
==================================================================

Run R4 (commit 9c06c77) rebuilt the bank from its routing stage with the tree database of run R3,
and setup now repaired to 10 ps on the global routes. The repair stopped at -39.9 ps there
(``RSZ-0062``), and the extracted routes gained 36 ps, one more than in R3.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS SS / FF
     - other
   * - global route, repaired
     - -39.9 ps
     - +13.6 / +7.5 ps
     - 289 cells added, no overflow
   * - final, extracted
     - -3.8 ps
     - +15.8 / +4.8 ps
     - 0 router markers, 52.7%, 28,274 cells, SLVT 18.1%

The whole sign-off run (``build/signoff/rop_bank``, with ``--record``) passed 26 checks and failed
one::

    slack  setup/func/SS: -0.003833 ns, g_lane[0].u_lane.l4_partial_reveal[23]$_DFF_P_/QN to
           g_lane[0].u_lane.l5_reveal[14]$_SDFF_PP0_/D; 2 of 7740 endpoints miss, by 0.004329 ns in all

Its figures: static drop 0.335% (2.35 mV, limit 0.5%), power 53.05 mW, clock skew 70.5 ps, port
skew 45.8 ps, hold +4.8 ps in both modes at FF, lines and branches 100%, mutants 29 of 30 (control
18 of 20), 0 router and 0 DRC markers. ``runs/signoff.csv`` holds the recorded figures. The run's
``record`` check failed only on the pending row that named it, which is removed.

The two missing endpoints are twenty cells deep and all SLVT already, so neither the route stage's
repair nor Vt swaps close them (run R3). What remains is useful skew on the ``l5_reveal`` leaf
(delaying its clock by about 10 ps after the tree, if the paths out of it allow), or a shorter
path in the RTL, which is frozen and would need this report as its reason.

The scan shift flush on the final netlist (``make scan-shift-bank``) passed: four chains of 882,
none inverted, 1,780 bits compared on each, no SRAM enable at 1; its fault case failed as it must.
