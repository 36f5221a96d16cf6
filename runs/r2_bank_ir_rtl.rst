R2: the bank again, with a macro grid and names kept in synthesis
==================================================================

The bank was rebuilt from synthesis to views at commit f63faf7 and signed off in full. Two changes
went in against run R1's open items:

- Synthesis maps memories to flops before its coarse passes and leaves FSM encodings alone. In R1,
  ``opt_mem`` had dropped the constant bit 84 of each lane FIFO entry and ``memory_map`` renumbered
  the bits above it, and the FSM pass recoded ``l2_forward`` to one-hot. Registers of the netlist
  then carried other RTL bits' names, which is what the ``rtl`` check reported.
- Each macro got M5 straps of its own every 1.08 um a net, joined to its M4 bars and the M6 straps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS SS / FF
     - other
   * - synthesis
     - not timed
     - not timed
     - 18,943 cells, 3,528 flops
   * - clock tree, repaired
     - -3.9 ps
     - not read
     - 
   * - final, extracted
     - +2.5 ps
     - +20.5 / +4.6 ps
     - 0 router markers, 52.6%, 28,432 cells, SLVT 16.4%

Sign-off (``build/signoff/rop_bank``, 11 minutes at -j 4) passed 25 checks, ``rtl`` among them, and
failed two::

    clocks port_skew/func/SS/clk: 0.054271 ns (at most 0.052085), cfg_clear_reveal_q[15]$_DFF_P_/CLK
           at 0.3772, mean 0.3229; 18 of 434 port registers over
    ir     drop/VDD: 0.61743 % (at most 0.5), 4.32 mV at clkbuf_macro_5 (67.77, 75.33)
           drop/VSS: 0.68557 % (at most 0.5), 4.8 mV at _26049_ (57.294, 75.06)

The macros no longer set the drop. The worst cells now stand at the edges of the channel between
the macro columns, 3.6 to 4.1 um along their M2 rails from the nearest M5 strap of their net, since
the core's M5 straps alternate every 2.7 um and stop at the macro halos. The port registers over
the skew limit sit behind clock gates whose subtrees run late.

Next run (R3): M5 straps every 1.35 um, M6 unchanged, and the clock gates with more than 64
registers split by location ahead of the tree, as at the top.
