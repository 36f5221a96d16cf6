Runs
====

One row per run that reached a stage and was read. Timing is setup at SS (0.63 V, 100 C) with 5%
derates, 30 ps uncertainty and ideal clocks, unless the row says otherwise. Placement reports no
hold, overflow or DRC figures, so those columns are empty until a run reaches routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells, utilization
     - record
   * - P1
     - RTL of 75d129c
     - rop_bank
     - placement
     - -10.3
     - -319
     -
     -
     -
     - 22,394, 46.7%
     - :doc:`p1_bank_first_placement`
   * - P2
     - RTL of 75d129c, early bank view
     - mielec_rop
     - placement
     - -177
     - -100,400
     -
     -
     -
     - 45,267 with taps
     - :doc:`p2_top_normalizer`
   * - C1
     - 5d97110
     - rop_bank
     - placement
     - -9.3
     - -253
     -
     -
     -
     - 22,624, 46.9%
     - :doc:`c1_clean_checkout`
   * - C1
     - 5d97110
     - mielec_rop
     - placement
     - +15.8
     - 0
     -
     -
     -
     - 38,919 (spine)
     - :doc:`c1_clean_checkout`
   * - R1
     - 4455442
     - rop_bank
     - GDS, whole sign-off run
     - +7.4 (SS, extracted)
     - 0
     - +22.8 SS, +8.2 FF
     - 0
     - 0
     - 28,548, 52.6%
     - :doc:`r1_bank_routed`
   * - P3
     - bb211fa
     - mielec_rop
     - global route, failed
     - +1.1 (after the tree)
     - 0
     - -119.7 SS on scan hops
     - 3,696
     -
     - 41,628, spine 86%
     - :doc:`p3_top_route_overflow`
   * - P4
     - 4f4d29f, bank views of R1
     - mielec_rop
     - global route
     - +0.8 (repaired on the routes)
     - 0
     - +23.7 SS, +4.5 FF (estimated)
     - 0
     -
     - 44,319 with taps, 78.4%
     - :doc:`p4_top_spine_width`
   * - R2
     - f63faf7
     - rop_bank
     - GDS, whole sign-off run
     - +2.5 (SS, extracted)
     - 0
     - +20.5 SS, +4.6 FF
     - 0
     - 0
     - 28,432, 52.6%
     - :doc:`r2_bank_ir_rtl`
   * - T1
     - 991c399, bank views of R2
     - mielec_rop
     - detailed route, stopped
     - 0.0 (repaired on the routes)
     - 0
     - +12.9 SS, +3.0 FF (global routes)
     - 0
     - 147 markers after 13 passes
     - 44,001 with taps, 78.3%
     - :doc:`t1_top_first_route`
   * - R3
     - aecb54c
     - rop_bank
     - GDS, whole sign-off run
     - -5.0 (SS, extracted)
     - -6.4
     - +16.1 SS, +7.0 FF
     - 0
     - 0
     - 52.6%
     - :doc:`r3_bank_grid_skew`
   * - R4
     - 9c06c77
     - rop_bank
     - GDS, whole sign-off run
     - -3.8 (SS, extracted)
     - -4.3
     - +15.8 SS, +4.8 FF
     - 0
     - 0
     - 28,274, 52.7%
     - :doc:`r4_bank_route_margin`
   * - R5
     - f526029
     - rop_bank
     - GDS, whole sign-off run, SIGNOFF PASS
     - +1.9 (SS, extracted)
     - 0
     - +16.0 SS, +7.2 FF
     - 0
     - 0
     - 28,962, 53.2%
     - :doc:`r5_bank_signed_off`
   * - T2
     - f97e6ea, bank views of R3 (R4 at sign-off)
     - mielec_rop
     - GDS, whole sign-off run
     - -51.2 (SS, extracted)
     - -3,898
     - +22.7 SS, +7.2 FF
     - 0
     - 2,502 router markers
     - 43,281, 78.6%
     - :doc:`t2_top_first_signoff`
   * - U1
     - f526029, bank views of R4
     - mielec_rop
     - tree stage, equivalence gate
     - +0.2 (SS, placement estimate)
     - 0
     - +30.0 SS, +15.8 FF
     -
     -
     - 41,425, 78.4%
     - :doc:`u1_top_netlist_short`
   * - T3
     - 4933b44, bank views of R5
     - mielec_rop
     - GDS, whole sign-off run
     - -80.4 (SS, extracted)
     - -5,892
     - +21.7 SS, +2.4 FF
     - 0
     - 42 router markers, 27 DRC
     - 41,233, 78.3%
     - :doc:`t3_top_pin_zone`
   * - E1
     - 20dca79 (eco stage), on T3's routed database
     - mielec_rop
     - repair trials after routing
     - -11.9 (SS, extracted, after the swap)
     - -34
     - +21.1 SS, +2.4 FF
     -
     -
     - 1,745 cells swapped in flavour
     - :doc:`e1_top_routed_repair`
   * - T4
     - 20dca79 and 546f3fa, bank views of R5 with the input slew limit
     - mielec_rop
     - GDS, whole sign-off run
     - +11.6 (SS, sign-off)
     - 0
     - +20.0 SS, +9.4 FF
     - 0
     - 121 router markers, 1 DRC
     - 46,386, 79.4%
     - :doc:`t4_top_routed_swap`
   * - C2
     - 4d8bc89
     - both
     - ``make check``, 17 steps
     -
     -
     -
     -
     -
     -
     - :doc:`c2_clean_checkout`
   * - C3
     - af8ffc2
     - both
     - ``make check``, 19 steps
     -
     -
     -
     -
     -
     -
     - :doc:`c3_clean_checkout`
   * - C4
     - 0e93f53
     - both
     - ``make check``, 19 steps
     -
     -
     -
     -
     -
     -
     - :doc:`c4_clean_checkout`
   * - C5
     - 255cf46
     - both
     - ``make check``, 19 steps
     -
     -
     -
     -
     -
     -
     - :doc:`c5_clean_checkout`
   * - R6
     - b43ee17 (layout), cb4f558 (sign-off)
     - rop_bank
     - GDS from an empty build folder, whole sign-off run, SIGNOFF PASS
     - +1.9 (SS, extracted)
     - 0
     - +7.2 FF
     - 0
     - 0
     - as R5
     - :doc:`r6_bank_rebuilt`
   * - T5
     - cb4f558 to 8c3b64a, bank views of R6
     - mielec_rop
     - GDS, sign-off run (see record)
     - +7.0 (SS, sign-off); the final stage read +15.0 on another budget reference (LR-21)
     - 0
     - +2.6 FF (sign-off); the final stage read -0.9
     - 0
     - 0 router markers
     - 44,472, 79.1%
     - :doc:`t5_top_router_passes`
   * - C6
     - 97d377d
     - both
     - ``make check``, 19 steps
     -
     -
     -
     -
     -
     -
     - :doc:`c6_clean_checkout`
   * - T6
     - 97d377d to this record, on T5's routed layout and R6's views
     - mielec_rop
     - route_fix, GDS, whole sign-off run, SIGNOFF PASS
     - +16.4 (SS, sign-off)
     - 0
     - +2.5 FF
     - 0
     - 0 router markers
     - 44,476, 79.1%
     - :doc:`t6_top_route_fix`
   * - H1
     - 89a04ff and this record, on R6 and T6
     - both
     - hand-off views and read-back
     - +16.4 (top ``func`` SDC at SS, after the change)
     -
     - +18.4 SS
     -
     -
     -
     - :doc:`h1_handoff_t6`
   * - C7
     - 1f48069
     - both
     - ``make check``, 19 steps
     -
     -
     -
     -
     -
     -
     - :doc:`c7_clean_checkout`
   * - C8
     - 81a00e5
     - both
     - ``make check``, 19 steps
     -
     -
     -
     -
     -
     -
     - :doc:`c8_clean_checkout`
   * - C9
     - c36c152
     - both
     - ``make check``, 19 steps
     -
     -
     -
     -
     -
     -
     - :doc:`c9_clean_checkout`
   * - S1
     - b479273, clean clone; continued at 64798c8, 48acf5d, 749371d and 6bcc3b8
     - both
     - ``make signoff``, 22 of 22 steps: sign-off at both levels (SIGNOFF PASS, also with --release), own checks, hand-off; release 1.0
     - +1.9 (bank), +17.8 (top, sign-off)
     - 0
     - +7.2 FF (bank), +10.0 FF (top)
     -
     - 0 router markers, DRC and LVS clean
     - 47,020 cells, 79.5% (top)
     - :doc:`s1_clean_signoff`
   * - P5
     - 0027eaa with the pin plan generator
     - mielec_rop
     - placement, from which the committed pin plan was written
     - -30.8
     - -98
     -
     -
     -
     - 40,844 cells
     - flow notes of the top (pin plan)
   * - B1 to B4
     - 0027eaa to 9a7d450 (trials)
     - rop_bank
     - tree stage, on R7's placement (B4 its own placement)
     - -2.8 to -3.9 (tree)
     -
     - hold cells 5,210 (B1), 4,253, 2,492, 2,309 (B4)
     -
     -
     - 25,957 (R7 tree), 23,401 (B4 tree)
     - :doc:`b1_bank_hold_trials`
   * - R7
     - 6ad6a43
     - rop_bank
     - route stage, stopped once R8 started
     - -3.9 (tree)
     -
     -
     -
     -
     - 25,957, 50.8% (tree)
     - :doc:`b1_bank_hold_trials`
   * - R8
     - 9a7d450
     - rop_bank
     - views; sign-off 24 passed (failed slack, clocks, electrical, record)
     - -1.7
     - -1.7
     - +8.6 FF
     - 0
     - 0 router markers
     - 22,603, 49.1%
     - :doc:`r8_bank_hold_at_cause`
   * - R9
     - 808b0f7 and 02cc50f; flavour swap, final and views by hand at fbfe79b
     - rop_bank
     - views; sign-off 27 passed (record fails against release 1.0)
     - +9.0 (sign-off)
     - 0
     - +6.9 FF
     - 0
     - 0 router markers, DRC and LVS clean
     - 22,593, 49.1%
     - :doc:`r9_bank_fitted_estimate`
   * - T7
     - 6ad6a43 with later flow files copied in, to e7b5fbf (trial)
     - mielec_rop
     - detailed route, on bank views from R7's placement and tree stage
     - +14.0 (global route, after repair)
     - 0
     - +3.4 FF (global route)
     - 0 (full reroute after repair)
     - see the record
     - hold cells 946, 78.7% (tree)
     - :doc:`t7_top_hold_and_route`
   * - C10
     - 03a71a6
     - both
     - ``make check``, 20 steps
     -
     -
     -
     -
     -
     -
     - :doc:`c10_clean_checkout`
   * - S2
     - 91da7d1 (clean ``make signoff``); sign-off runs and ``route_fix`` by hand after
     - both
     - bank signed off with the release bars (28 passed); top routed, ``route_fix`` stopped on
       DRT-1231 in the suite (see the record for the rest)
     - bank +8.3 (sign-off); top +0.8 (global route, after repair), -31.0 extracted
     - 0
     - bank +5.3 FF; top +11.0 FF (global route)
     - 0
     - bank 0 router markers, DRC and LVS clean; top 0 markers on pass 10 of 14
     - bank 22,583, 49.1%; top hold cells 2,321 (tree)
     - :doc:`s2_clean_make_signoff`
   * - C11
     - 475f0b0
     - both
     - ``make check``, 20 steps
     -
     -
     -
     -
     -
     -
     - :doc:`c11_clean_checkout`
   * - C12
     - 2462965
     - both
     - ``make check``, 20 steps
     -
     -
     -
     -
     -
     -
     - :doc:`c12_clean_checkout`
   * - C13
     - 558f22c
     - both
     - ``make check``, 20 steps
     -
     -
     -
     -
     -
     -
     - :doc:`c13_clean_checkout`
   * - S3
     - a449dcd (clean ``make signoff``)
     - both
     - bank signed off in the suite, with and without the release bars (28 passed); top routed,
       ``route_fix`` stopped on DRT-1231 twice and was stopped by hand in its third session
       (see the record)
     - bank +9.3 (sign-off); top +9.5 (global route, after repair)
     - 0
     - bank +6.8 FF; top +15.8 FF (global route)
     - 0
     - bank 0 router markers, DRC and LVS clean; top 0 markers on pass 9 of 14
     - bank 22,593, 49.1%; top hold cells 2,471 (tree), 2,761 (global route)
     - :doc:`s3_clean_make_signoff`
   * - S4
     - 4f36be4 (clean ``make signoff``)
     - both
     - bank signed off in the suite, with and without the release bars (28 passed); top routed,
       ``route_fix`` stopped on DRT-1231 in its first session, and the suite was stopped by hand
       in its second (see the record)
     - bank +9.0 (sign-off); top +6.6 (global route, after repair)
     - 0
     - bank +6.8 FF; top +11.6 FF (global route)
     - 0
     - bank 0 router markers, DRC and LVS clean; top 0 markers on pass 10 of 14
     - bank 22,593, 49.1%; top hold cells 2,445 (tree), 2,678 (global route)
     - :doc:`s4_clean_make_signoff`
   * - S5
     - 865b335 (S4's build from the global-route stage)
     - mielec_rop
     - routed; ``route_fix`` found one net over the slew limit, stopped on DRT-1231 in two
       sessions and was stopped by hand in its third (see the record)
     - +12.5 (global route, after repair); -28.2 extracted
     - 0
     - +11.6 FF (global route); +3.6 FF extracted
     - 0
     - 0 markers on pass 14 of 14
     - hold cells 2,445 (tree), 2,679 (global route)
     - :doc:`s5_top_from_s4_groute`
