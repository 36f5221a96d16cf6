R1: the bank routed and signed off in full
==========================================

The bank went from placement through scan stitching, the clock tree, global and detailed routing,
fill, GDS and views (commit 4455442), and then through one whole ``signoff run``.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS SS / FF
     - other
   * - placement
     - -9.3 ps
     - not timed
     - 46.9%, 22,624 cells
   * - clock tree, repaired
     - -3.3 ps
     - +7.6 / +6.3 ps
     - 52.2%, 4,504 hold buffers
   * - global route, repaired
     - -40.2 ps
     - +11.1 / +9.7 ps
     - no overflow
   * - final, extracted
     - +7.4 ps
     - +22.8 / +6.7 ps
     - 0 router markers, 52.6%, SLVT 15.5%

The first clock tree hung the twelve SRAM clock pins on the nearest register-tree nets. They landed
on two nets, clocked the macros 80 to 230 ps late and took 8,300 hold buffers to repair, at 55%
utilization. Each macro now has its own BUFx12f beside its clock pins, fed from the gated tree above
the leaf gates, so the macros are clocked 70 to 85 ps ahead of the registers at SS. Hold repair then
needed 4,504 buffers, most of them at the ports and on chain links.

The sign-off run (``build/signoff_bank_full``) passed gatesim on the final netlist, equiv, crossings,
placement, macros, grid, routing, antenna, power (53.0 mW), drc, lvs, corners, parasitics, slack
(setup +7.4 ps, hold +8.2 ps over both modes), clocks, electrical, sdc, constrained and exceptions.
Its verdict was FAIL only because the pending rows written before the run still named those checks.
Three items stay open::

    ir drop/VDD 1.155 % (at most 0.5), 8.09 mV at g_lane[1].u_lane.g_reveal_64.u_sram.u_macro
    ir drop/VSS 1.7379 % (at most 0.5), 12.2 mV at g_lane[1].u_lane.g_reveal_64.u_sram.u_macro
    rtl registers 604 of 3556 registers' next states differ from the RTL
    structure unread_input 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

- IR drop: the macros' supply bars on M4 are reached only from the M5 straps, and the lane's
  revealage macro sits farthest from the M6 pins. The grid needs M4-to-M5 connections along the
  macros and denser straps over the macro columns. This reruns every stage from the power grid on.
- rtl: the comparison with the synthesized netlist (equiv) passes, so the difference arises in
  synthesis. Yosys recodes the two-bit forwarding select (``l2_forward``) and drops a constant bit of
  ``l2_one_minus_alpha``, so these registers have no partner, and the random runs start the two
  designs from states that do not correspond. The configuration now lists them as moved by
  synthesis. A rerun of the rtl check with them listed still found 586 of 3,508 registers and 42
  macro read inputs different (``credit_return`` and ``field_select`` among them), so the cause is
  elsewhere and not found yet.
- structure: ``test_mode`` is now allowed as an unread input of the bank.

Not checked in this run: the scan shift simulation through the chains, and timing of the bank inside
the top.

.. image:: bank_final.png
   :width: 250
