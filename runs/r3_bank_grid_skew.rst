R3: the bank with denser M5 straps and split clock gates
========================================================

Run R2 had left the bank's static drop at the cells between the macro columns and its port skew
over the limit. Run R3 (commit aecb54c with the hold repair limit of 9c06c77) put the M5 straps
every 1.35 um and split the clock gates with more than 64 registers by location ahead of the tree.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS SS / FF
     - other
   * - clock tree, repaired
     - -2.8 ps
     - +12.9 / +6.5 ps
     - 4,478 hold buffers, 52.3%
   * - final, extracted
     - -5.0 ps
     - +16.1 / +7.0 ps
     - 0 router markers, 52.6%

Sign-off (``build/signoff/rop_bank``) passed 25 checks. The static drop and the port skew now pass,
and the drop's pending row was removed. Setup failed by 5 ps on two paths from
``l4_partial_reveal`` to ``l5_reveal`` in lane 0, twenty cells deep and already all SLVT::

    slack  setup -5.0 ps at SS, g_lane[0].u_lane.l5_reveal[14]$_SDFF_PP0_/D

Two ECOs on the routed database were tried and dropped. Resizing with an incremental reroute made
the detailed router start over on every net (271,000 markers at 30% of its first pass). Vt swaps
alone found nothing to swap on the path, and the resizer then crashed (signal 11). The route stage
now repairs setup to a 10 ps margin on the global routes instead (run R4).
