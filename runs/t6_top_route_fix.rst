T6: buffers on T5's routed layout for the electrical misses
===========================================================

Run T6 starts from run T5's routed database (``route.odb``, commits cb4f558 to 8c3b64a) and adds the
``route_fix`` stage (``flow/top/eco_route.tcl``, commit 97d377d), which buffers the nets that the
flavour swap cannot mend (design review, LR-19 and LR-20). The flavour-swap and final stages
now read the SDC again on the extracted parasitics (LR-21). Every stage before ``route_fix`` is
T5's, unchanged.

On T5's extracted routes the stage found::

    nets over the slew limit (SS)         2
    input ports without a buffer          2
      slew: _02783_, driver gen_station\[0\].u_response.q\[5\]$_DFF_P_/QN
      slew: _02202_, driver u_crossbar.lane_data\[589\]$_DFF_P_/QN
      port: quad1_data[184]
      port: test_mode
      eco_slew11883                BUFx4_ASAP7_75t_L      at 139.86 228.15
      eco_slew11884                BUFx4_ASAP7_75t_L      at 110.43 254.88
      eco_port11885                BUFx2_ASAP7_75t_R      at 134.082 271.35
      eco_port11886                BUFx2_ASAP7_75t_R      at 83.16 1.35

The legalizer moved the four buffers by at most 1.9 um, with every other cell locked. The
incremental global route and the detailed router then took the nets of the buffers.

First start
-----------

The detailed router took the whole layout again from the global routes, keeping what it could
of the existing wires: its first pass ended at 877 markers after 31.6 minutes at ten threads
(T5's first pass from no wires: 32,592 after 37 minutes), its second at 776. Early in the third
pass it stopped::

    [ERROR DRT-1231] Pin u_output.resolve_data\[105\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_normalizer_odd.gen_color\[0\].u_div.exponent_3\[6\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_normalizer_odd.gen_color\[2\].u_div.nan_4$_DFF_P_/SI does not have access point
    Error: eco_route.tcl, 140 DRT-1231

None of the three flops lies near a new buffer (``nan_4`` of ``gen_color[2]`` is at
116.3, 95.6 um), and every pin in T5's routed database has a preferred access point. The
stage's make recipe now adds the pins that such a log names to ``route_fix_access.txt``, and
the next attempt routes their nets again too, at most three attempts. The stage now runs the
router at 14 threads, since it runs alone.

Second start
------------

With the three pins' nets routed again as well (11 nets in all), the router ran alone at 14
threads and reached no marker on its seventh pass, in 83 minutes (5,347 s for the stage)::

    markers by pass: 907, 777, 776, 11, 7, 7, 0
    router violations                     0

The flavour swap then ran on the extracted routes, now on the budgets that sign-off uses::

    routed, extracted
    setup WNS (SS)                -59.0 ps   TNS    -1473.7 ps
    hold WNS (FF)                   2.4 ps   TNS        0.0 ps
    pass 0: 121 paths under 10 ps, 718 cells swapped, slack 17.2 ps at SS
    swaps taken back (hold)           1
    slew violations left              0
    cells swapped in flavour        717

.. list-table::
   :header-rows: 1

   * - figure (final stage)
     - T5
     - T6
   * - setup WNS at SS
     - +7.0 ps (sign-off's reading; the stage read +15.0)
     - +17.2 ps
   * - hold WNS at SS / FF
     - +11.2 / +2.6 ps (sign-off's reading; the stage read -7.3 / -0.9)
     - +18.4 / +2.5 ps
   * - pins over the slew limit, scan enable free
     - 4
     - 0
   * - input ports meeting logic unbuffered
     - 2
     - 0
   * - router markers
     - 0
     - 0
   * - cells, taps aside; utilization
     - 44,472; 79.1%
     - 44,476; 79.1%
   * - SLVT cells
     - 747 (1.7%)
     - 758 (1.7%)

The layout pictures ``runs/top_gds.png``, ``runs/top_final.png`` and ``runs/pin_zone_t6.png``
are from this run. ``make handoff`` was not run on T6.

Sign-off (``make signoff-top SIGNOFF_FLAGS="--record -j 12"``, with the electrical pending row
removed beforehand) ran in about 58 minutes::

    SIGNOFF PASS mielec_rop: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its electrical check now passes (worst slew at SS 0.1338 ns at ``u_bank_ne/frag_data[132]``
against the bank pin's 0.15 ns), setup is +16.4 ps at SS (``quad1_valid`` to a clock gate copy's
enable), hold +2.5 ps at FF, static drop 2.48% on VDD, and DRC, LVS and routing are clean.

Own checks on T6: SLVT 758 of 44,476 cells (1.7%, passes), top floorplan check passes, idle power
8.67% of full load (passes), scan shift passes on 8 chains in 8,149 shift cycles (2,515 s, beside
sign-off). Flat timing (``make flat-timing``, on sign-off's netlists and parasitics) passes in both modes
at SS and FF: top setup +16.4 ps at SS and hold +2.5 ps at FF, every bank copy +1.9 ps setup and
+7.2 ps hold at FF::

    FLAT TIMING PASS
