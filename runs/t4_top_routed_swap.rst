T4: the top with every register kept, buffered tree leaves and a flavour swap after routing
==========================================================================================

Run T4 rebuilt the top from synthesis on the bank views of run R5, regenerated with a 150 ps input
slew limit (commit 20dca79 for the stages to routing, 546f3fa for the swap and final stages), to
GDS and through a whole sign-off run (``make signoff-top SIGNOFF_FLAGS=--record``, ``-j 4``).

Sign-off, 2,999 s of wall time::

    SIGNOFF FAIL mielec_rop (not signed off): 21 passed; failed: slack, clocks, levels; open: rtl,
    routing, drc, lvs, electrical

slack and clocks failed only on their pending rows, which the run found passing; those rows are
removed. levels failed because the bank's sign-off report predates the comment change in
``rtl/mielec_rop.sv``, which the bank reads too; the bank's run was repeated on the same layout
(see below).

Changes against T3
------------------

- Synthesis keeps every top register from merging (``keep_registers``). In T3, ``opt_merge`` had
  folded the colour dividers' equal divisor registers into one copy (234 registers the rtl check
  could not pair) and the four banks' wire stations of equal data into one set of flops.
  Flops: 6,927 to 7,563.
- The spine's tap cells use the bank's master (``TAPCELL_ASAP7_75t_L``), because sign-off's well
  check counts only taps whose master the top places.
- The bank's timing views carry a 150 ps ``max_transition`` on every input pin (trial E1).
- The tree stage buffers every tree net that reaches over 35 um from its driver (22 nets), splits
  the early clock's root into four buffers, and gives the trunk a spacing-only rule.
- Global route repairs slew with ``scan_en`` and ``test_mode`` released, with 20% slew and 20 ps
  setup margins.
- A new ``eco`` stage after routing: extraction in a session of its own, then cells on the paths
  under 10 ps at SS go one flavour faster, drivers of pins over their slew limit too, and a swap
  that breaks hold is taken back.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 45 s
     - 38,159 cells, 7,563 flops
   * - placement
     - 168 s
     -
   * - tree
     - 268 s
     - 22 long nets buffered; entry registers 413.2 to 360.7 ps at SS against a spine mean of
       407.2 ps; 6,133 cells of repair; equivalence gate passed
   * - global route
     - 609 s
     - no overflow; -92.9 ps at SS before repair, +19.9 ps after
   * - detailed route
     - 6,589 s (7 passes)
     - 32,505 / 34,483 / 14,121 / 11,859 / 308 / 200 / 121 markers, still falling when the pass
       limit stopped it
   * - eco
     - 29 s + 83 s
     - -43.2 ps at SS on the extracted routes; 451 cells swapped in flavour; +14.3 ps after; hold
       +20.0 ps at SS and +9.4 ps at FF
   * - final
     - 177 s
     - +14.2 ps at SS, hold +9.4 ps at FF, 46,386 cells, SLVT 1.0%

The detailed route took 110 minutes, against 83 in T3, and did not reach its end: see the two
runs below.

Two runs in one folder
----------------------

An earlier start of this run (T4a: registers kept only in the normalizers, ``keep_registers
{u_normalizer_*}``) was meant to be stopped when the setting changed, but its ``make final-top``
went on in the same build folder beside T4 from the tree stage on. Its detailed route ended with
one marker after seven passes; its ``eco`` stage took -35.4 ps to +12.3 ps at SS with 858 swaps.
Its sign-off run was read (log kept outside the repository) until the routing check showed 8,700
corner-spacing and end-of-line markers: the first ``eco`` stage had written its database after
``extract_parasitics``, which drops the router's patch wires (fixed in 546f3fa). T4 then
overwrote its route database, so T4a's layout is gone. T4a's sign-off read: equiv, bench, power,
ir and slack passed; rtl 4 registers; clock slew 114.2 ps at 6 pins; electrical 3 pins at
0.3276 ns and 7 ports without a buffer; lvs 6 database wires missing from the GDS. The two
routes ran on the same cores as each other and as run C4, which is why T4's passes took longer.

Sign-off figures against T3
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - T3
     - T4
   * - setup WNS at SS
     - -80.4 ps, 244 endpoints
     - +11.6 ps (sign-off), +14.2 ps (final stage)
   * - hold WNS at FF
     - +2.4 ps
     - +9.4 ps
   * - clock slew at TT (limit 60 ps)
     - 128.6 ps at 30 pins
     - passes
   * - data slew at SS (limit 0.32 ns)
     - 160 pins, up to 0.428 ns
     - 11 pins, up to 0.355 ns (clock gate copies' SE pins)
   * - rtl check
     - 234 registers differ
     - 4 registers differ, behind one constant register
   * - router markers / routing check
     - 42 / 42
     - 121 / 108, at x 115 to 124 um, y 245 to 261 um
   * - DRC markers (129 of 644 windows)
     - 27, most on the trunk's double width
     - 1 (V4 spacing on a clock net)
   * - LVS
     - 8 shorts, 1,580 untapped wells
     - 20 shorts at the router's markers; wells pass
   * - power at full load, static drop
     - 227.0 mW, 2.48%
     - 228.2 mW, 2.48% (VDD) and 1.46% (VSS)
   * - mutants
     - 27 of 30
     - 27 of 30 (90%), 19 of 20 in control logic
   * - cells (final, taps aside)
     - 41,025
     - 46,386, SLVT 1.0%

Own checks on T4's final layout: flat timing passes in both modes at SS and FF (top setup
+11.6 ps, +1.9 ps inside every bank copy, hold +9.4 ps at the top and +7.2 ps in the banks at
FF); scan shift passes on 8 chains in 8,146 shift cycles; idle power 8.50% of full load (limit
15%); SLVT 1.0% at the top; the top floorplan check passes; ``make handoff`` and its read-back
pass on every view of both levels (213 s).

Open, with their causes: the router's pass limit left 121 markers where the band under the quad
pins ends (not analysed further; the picture shows the band fuller than in T3, and the band's
40% cap may push cells just south of it; the detailed route ran 110 minutes for seven passes); the scan enable tree's slew at the
clock gate copies; 7 ports without a buffer; and the constant register in the rtl check. The
layout pictures are ``top_gds.png``, ``pin_zone_t4.png`` and ``top_final.png``.

The bank's sign-off run was repeated on R5's unchanged layout with the current repository
(``make signoff-bank SIGNOFF_FLAGS=--record``, 777 s)::

    SIGNOFF PASS rop_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

after which ``signoff run signoff/mielec_rop.toml --only levels`` (its own output folder) passed:
the top's levels check no longer finds the bank's report older than the RTL it reads. The top's
whole run was not repeated, so its recorded verdict still lists levels as failed.
