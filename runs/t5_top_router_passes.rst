T5: the top with fourteen router passes, constant registers kept and buffered ports
==================================================================================

Run T5 rebuilt the top from synthesis in an empty build folder on the bank views of run R6
(commits cb4f558 and 60e8934 for the stages to routing), with the changes listed in the design
review (section "Review of run T4", LR-14 to LR-17).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - result
   * - synthesis
     - 82 s
     - 38,077 cells, 7,575 flops (T4: 38,159 and 7,563); ``u_alpha.larger_q[13]`` of both
       normalizers is a flop again
   * - placement
     - 363 s
     - the first start stopped at the dangling-tie removal, which took a TIEHI cell's pin by the
       TIELO's name (fixed in 60e8934)
   * - tree
     - 474 s
     - 14 quad input buffers kept for logic loads, 728 removed; 46 gates split into 116 copies;
       no delay chain (spine mean 418.6 ps at SS, bank port flops 406.7 ps); entry registers
       385.2 ps; 4,082 hold buffers; +0.1 ps at SS after repair; equivalence gate passed
   * - global route
     - 960 s
     - no overflow; -54.1 ps at SS before repair, +20.2 ps after; hold +15.8 ps at FF
   * - detailed route
     - 11,343 s (13 passes)
     - 0 markers
   * - eco, first start
     - crashed
     - -58.4 ps at SS and hold -0.9 ps at FF on the extracted routes, then an assertion in the
       timer's graph (``TableBlock<sta::Edge>``, Signal 6) during the flavour swap

The detailed router's markers by pass were 32,592, 12,194, 11,112, 1,897, 361, 117, 47, 24, 13,
12, 1, 1 and 0 (T4: 32,505, 34,483, 14,121, 11,859, 308, 200 and 121 when its seven-pass limit
stopped it). The route ran alone on the machine at ten threads and took 189 minutes, against 110
minutes for T4's seven passes beside another route.

The extracted routes read 78.6 ps worse than the global-route estimate at SS, as in T3 and T4,
and hold now fails by 0.9 ps at FF and 7.3 ps at SS before the swap. The ``eco`` stage, which
changes only flavours, cannot repair hold; it only takes back a swap that breaks it.

The first start of the ``eco`` stage stopped in the timer. The kit's RVT libraries at SS and FF
differ in the timing arcs of HA, XOR2 and XNOR2 (``STA-1111`` while reading them), and the swap
of such a cell is the likely cause, since T4's stage ran the same commands; it was not proved.
These cells now keep their flavour, and the stage was started again on the same routed
database.

The quad inputs still carry about 1,420 hold buffers just south of the pin band (1,419 of the
tree stage's 4,082, counted by the endpoint they feed). A timing session on the tree database
shows why: the input delay counts from a reference register's clock path with the early derate
(264.6 ps at FF), and the entry register captures on its late path (289.7 ps at FF for
``entry_slots[463]``), so the 5% derates and the 8 ps uncertainty leave each port about 17 ps
short at FF before the repair's 16 ps margin. The entry registers' lead of 33 ps at SS does not
cover that.

The second start stopped again, after the first swap pass, while it walked the pins of a failing
hold path from a quad input port: such a path starts at the budget's reference register, and the
walk hit the same assertion. That stage now takes the cells of such paths from the endpoint's
fan-in (commit 8c3b64a), and the third start ran through::

    pass 0: 118 paths under 10 ps, 721 cells swapped, slack 5.2 ps at SS
    pass 1: 2 paths under 10 ps, 12 cells swapped, slack 15.0 ps at SS
    swaps taken back (hold)          66
    drivers swapped (slew)            0
    slew violations left              4
    cells swapped in flavour        667

The final stage read +15.0 ps at SS and hold -7.3 ps at SS and -0.9 ps at FF, at two quad input
registers (``quad1_data[184]`` to ``u_quad_input1.entry_slots[182]``, ``quad0_data[368]`` to
``u_quad_input0.entry_type[0]``), which no flavour swap can repair.

Own checks on T5's final layout: scan shift passes on 8 chains in 8,149 shift cycles; idle power
8.67% of full load (limit 15%); SLVT 747 of 44,472 cells (1.7%); the top floorplan check passes.
Flat timing was first started before sign-off had written the netlist and SPEF that it reads,
and stopped on the missing input; started again once they were written, it passes in both modes
at SS and FF (top setup +7.0 ps, +1.9 ps in every bank copy; hold +2.6 ps at the top and +7.2 ps in
the banks at FF). ``make handoff`` was not run on T5.

Sign-off (``make signoff-top SIGNOFF_FLAGS=--record``) had passed rtl, routing, lvs, slack,
clocks, equiv, bench, gatesim, power, ir, coverage, placement, crossings, grid and macros, with
electrical open (4 slew pins, one port), when this record was written; rtl, routing and lvs failed
only on their pending rows, which were removed. Mutants passed later; its drc and levels checks had not
reported.

The sign-off run then ended, 5,356 s for its DRC group::

    SIGNOFF FAIL mielec_rop (not signed off): 24 passed; failed: rtl, routing, drc, lvs; open:
    electrical; not applicable: frozen, antenna, rebuilt, faults, record

rtl, routing, drc and lvs failed only because their pending rows found nothing to fail ("remove
the row"); the rows are removed. levels and mutants passed. The one miss left is electrical.
