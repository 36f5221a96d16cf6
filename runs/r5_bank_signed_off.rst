R5: the bank with useful skew on the revealage registers, signed off
====================================================================

Run R5 rebuilt the bank from synthesis at eight threads (commits 1893cfa to f526029) and passed
its whole sign-off run: ``SIGNOFF PASS rop_bank: 28 passed`` (``make signoff-bank
SIGNOFF_FLAGS=--record``, figures in ``runs/signoff.csv``). It changed three things against R4.

- **Useful skew.** In R4 the two missing endpoints (``l4_partial_reveal`` to ``l5_reveal[14]``
  of lane 0, -3.8 ps at SS) had their capture clock 28 ps ahead of their launch, while every path
  out of ``l5_reveal`` had 70 ps of slack (the worst, ``l5_reveal[7]`` to
  ``l4_partial_reveal[17]`` of lane 1, +70.1 ps) and hold into ``l5_reveal`` had +62 ps at SS.
  The tree stage now puts one BUFx4 on each of the four leaf nets that clock ``l5_reveal`` in
  both lanes (``clkbuf_skew_0`` to ``_3``), ahead of timing repair.
- **Input hold budget.** The spine and test inputs hold -28 ps against the mean arrival
  (``set_input_delay -min``), from run T2's flat timing: a wire station leaf 17.7 ps ahead of the
  bank's port flops, and 9.7 ps of error of the views (-2.5 ps flat where the views gave +7.2).
  Hold repair at the tree stage added 5,210 buffers, and all repair there 5,275 cells (4,576 in R3).
- **Lane count.** ``rop_bank`` stops elaboration at any ``LANES_PER_BANK`` but 2 (Yosys,
  Verilator and Icarus each fail at 1 and pass at 2). The synthesized netlist at 2 lanes is
  byte-identical to R4's (``cmp`` of ``synth.v``), and the equiv and rtl checks pass.

The global route read -110.3 ps before repair and -27.4 ps after it (``RSZ-0062``), the
extracted routes +1.9 ps. The worst path is now another, ``l3_accumulated[42]`` to
``l4_partial_sum[61]`` of lane 1.

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R5
   * - setup WNS at SS (sign-off)
     - -3.8 ps, 2 endpoints
     - +1.9 ps
   * - hold WNS at FF (sign-off)
     - +4.8 ps
     - +7.2 ps
   * - cells, utilization
     - 28,274, 52.7%
     - 28,962, 53.2%
   * - SLVT share
     - 18.1%
     - 16.2%
   * - die area (goal at most 10,360 um2)
     - 10,358 um2
     - 10,358 um2
   * - static drop VDD, limit 0.5%
     - 0.335%
     - 0.335%
   * - power
     - 53.05 mW
     - 53.20 mW
   * - clock slew at TT, port skew at SS
     - 45.4 ps, 45.8 ps
     - 32.6 ps, 45.7 ps
   * - mutants (control)
     - 29 of 30 (18 of 20)
     - 29 of 30 (18 of 20)
   * - router, DRC markers
     - 0, 0
     - 0, 0

A first sign-off run on R5 failed grid and ir::

    fail pins: 8 supply pins are on no net of their kind (global_connect ties cells that were
         added late): clkbuf_skew_09461/VDD, clkbuf_skew_09461/VSS, ...
    error run: the current of clkbuf_skew_09461, ... cannot be counted, since their supply pins
         are on no supply net

The tree stage holds the skew buffers with ``set_dont_touch``, and ``global_connect`` passes over
such cells. The final stage now releases dont_touch before it connects the supplies, and the
final and views stages were run again from the routed database. The views came out with the same
LEF and Liberty (``cmp``). The second run passed every check. Routing took 44 minutes at eight
threads.

The scan shift flush on R5's final netlist (``make scan-shift-bank``) passed: ``SCAN SHIFT PASS: 4
chains, 2662 shift cycles``. Flat timing with the top is in the record of run T3: hold +7.2 ps at
FF in every bank copy, setup +1.9 ps at SS in three copies and -31.6 ps in ``u_bank_ne`` at its
chain input.
