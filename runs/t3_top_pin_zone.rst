T3: the top with the early entry clock and an open band under the pins
======================================================================

Run T3 rebuilt the top from synthesis on the bank views of run R5 (commit 4933b44), to GDS and through a whole sign-off run (``signoff run
signoff/mielec_rop.toml -j 6 --record``)::

    SIGNOFF FAIL mielec_rop (not signed off): 19 passed; failed: gatesim, power, ir; open: rtl,
    routing, drc, lvs, slack, clocks, electrical

gatesim, power and ir failed only on their pending rows, which the run found passing. Those rows
and equiv's are removed.

What changed against T2
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - T2
     - T3
   * - equiv, gatesim, power, ir
     - all fail (shorted netlist)
     - pass
   * - static drop, limit 2.5%
     - not computed
     - 2.48%
   * - power at full load
     - not computed
     - 227.0 mW
   * - router markers
     - 2,502 after six passes
     - 42 after eight
   * - DRC markers
     - 220, under the quad pins
     - 27, most on the trunk rule
   * - LVS
     - bank copies misplaced
     - copies on their places; 8 shorts at markers, 1,580 untapped n-wells
   * - setup WNS at SS
     - -51.2 ps, 228 endpoints
     - -80.4 ps, 244 endpoints
   * - hold WNS at FF
     - +7.2 ps
     - +2.4 ps
   * - clock slew at TT
     - 127.6 ps, 27 pins
     - 128.6 ps, 30 pins
   * - hold buffers at the tree stage
     - 4,696 cells of repair
     - 3,262 cells of repair
   * - die area (goal at most 61,710 um2)
     - 61,705 um2
     - 61,705 um2

The tree stage put the 1,464 entry registers at 327.9 ps at SS against a spine mean of 357.6 ps
(370.5 ps before the move). The band under the pins held 4 to 15% of cell area after placement,
against 66 to 87% in T2 (pictures ``pin_zone_t2.png`` and ``pin_zone_t3.png``). Global route
had no overflow and -1.4 ps after repair. The equivalence gate passed on the tree stage.

Routing
-------

Left to its own end, the router went from 32,459 markers after the first pass to 13,001, 11,558,
1,586, 403, 155, 67 and 42, and held at 42 on the ninth pass at eight minutes a pass. The run was
stopped there and the route stage rerun with ``-droute_end_iter 7``, which repeated the same passes
at ten threads in 80 minutes. Of the 42, 17 lie beside the trunk nets that carry the double-width
rule (``clkbuf_spine_delay_1_out``, x 120 to 130 um, y 200 to 210 um), and the drc check explains
them::

    M4.W.3: 12 of 'M4 vertical width may not be an even integer multiple of its minimum width'
    M5.AUX.3: 6 of 'M5 may not bend'

A width of twice the minimum is illegal on ASAP7's M4 and M5. The next run keeps the trunk's
double spacing at the default width. Only a few markers remain under the quad pins.

Timing
------

The worst path starts at an entry register that the tree now clocks early, but the register is an
``SDFHx1`` driving six loads at 134 ps of slew (122 ps clock to output), and the data reaches
``u_crossbar.lane_data[171]`` at 110 ps of slew. Nothing repairs setup after global route, and the
routed paths read 79 ps worse than there. Sizing the entry registers and the crossbar's first
stage, in the flow or by a scripted ECO on the routed database, is the next step.

Clock slew at TT is still over its limit at 30 pins (``u_sequencer.tag_bank_request[2]``), so the
tighter clustering did not reach its cause; the clock gates' SE pins also fail the data slew limit
(0.428 ns at ``_62544__split7/SE``), since ``scan_en`` reaches the gates through a long tree.

Not judged yet
--------------

The rtl check finds 234 of 7,541 registers (``u_normalizer_even`` dividers) different from the RTL,
while equivalence with the synthesized netlist and every bench run on the final netlist pass. The
difference therefore lies between the RTL and the top's synthesis and was not analysed in this run.
The n-wells without a tap lie at x = 167.634 um in the east bank copies' region and were not
analysed either.

Own checks on the final layouts
-------------------------------

- Flat timing (``make flat-timing``, both netlists and each copy's SPEF) fails on setup only:
  -80.4 ps at the top and -31.6 ps in ``u_bank_ne`` at ``frag_data_q[86]/SI``, the first flop of
  that bank's chain, which now takes ``scan_in[0]`` straight from the south pins. Hold is met in
  both modes at FF: +2.4 ps at the top and +7.2 ps in every bank copy, where T2 read -2.5 ps on
  11 bank input registers. The other three bank copies read +1.9 ps at SS, as the bank alone.
- Idle power on the final netlists (``make idle-power POWER_STAGE=final``): 5.489 mW idle against
  67.508 mW at full load in standard cells, 8.13% (limit 15%)::

      idle_power_pct 8.13 (limit 15), 486 s
      IDLE POWER PASS

- The scan shift flush of the top's final netlist (``make scan-shift-top``) passed with the new
  chain order: ``SCAN SHIFT PASS: 8 chains, 7906 shift cycles``, in 1,059 s.
