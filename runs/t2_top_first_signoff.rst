T2: the top to GDS and its first whole sign-off run
====================================================

The top went from synthesis to GDS with the flow of commit f97e6ea on the bank views of run R3
(the final stage and sign-off read run R4's views and GDS, whose abstract is the same). The hold
repair margin was 16 ps, and the detailed router stopped after six passes with 2,502 markers, as
its stage now does. The final stage was started by hand with the stage's own command line, because
make had begun to redo the scan stage for R4's Liberty.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS SS / FF
     - other
   * - clock tree, repaired
     - -0.2 ps
     - +24.9 / +15.6 ps
     - 4,696 repair cells, 78.6% with the banks
   * - global route, repaired
     - -14.9 ps
     - +21.4 / +15.9 ps
     - no overflow
   * - detailed route
     - 
     - 
     - 2,502 markers after six passes, 86 minutes on 12 threads
   * - final, extracted
     - -51.2 ps
     - +22.7 / +7.2 ps
     - 43,281 cells, SLVT 0.3%, 78.6% with the banks

Wall times: synthesis 45 s, floorplan 6 s, grid 2 s, placement 165 s, scan 21 s, tree 226 s,
global route 455 s, detailed route 5,154 s, final 99 s.

The whole sign-off run (``signoff run signoff/mielec_rop.toml -j 8 --record``) found these misses,
each now a row in ``signoff/pending``::

    gatesim     every bench run fails on the final netlist: ERROR cycle 1775, pair 34 (x 4, y 1, bank 2)
    equiv       20 of 6927 registers' next states differ from the synthesised netlist:
                u_normalizer_even.gen_color[0].u_div.dividend_1[0], ...; 8 bank scan_in pins
    rtl         24 of 7574 registers differ from the RTL, and the same 8 pins
    power, ir   the workload fails on the final netlist
    slack       setup/func/SS -0.051173 ns, u_quad_input0.entry_slots[542] to u_crossbar.lane_data[561],
                228 of 15119 endpoints; output_setup -0.004036 ns at scan_out[4]
    electrical  slew/func/SS: 69 pins over, worst 0.4331 ns (at most 0.32)
    clocks      slew/func/TT: 127.59 ps (at most 60) at u_crossbar.lane_data[331]/CLK, 27 pins over
    routing     Cut_Short and Lef58CutSpacingTable on V2 to V5, at y 264 to 268 um under the quad pins
    lvs         u_bank_nw, u_bank_se and u_bank_sw are not at their places in the GDS

It passed lock, design, bench, size, structure, crossings, coverage, placement, parasitics, grid,
corners, macros, exceptions, constrained, sdc and mutants.

The project's own checks on this layout:

- ``make scan-shift-top`` (Icarus, 1,044 s): eight chains of 2,630 and 2,629 flops, each length as
  the flow reports it, no mismatch and no unknown after fill, no SRAM enable at 1.
- ``make check-floorplan-top`` on ``final.odb``: all 18 rules pass (spine 63.792 um, channels
  11.88 um, 78.6% with the banks, 32.4% of the area outside them).
- ``make check-vt``: SLVT 0.3% at the top and 18.1% in the bank.
- ``make flat-timing``: complete annotation in every mode and corner; func SS setup -51.2 ps at the
  top and -3.8 ps in each bank copy; FF hold -2.5 ps on 11 bank input registers
  (``u_bank_nw/rreq_index_q[5]``), where the bank's views gave +7.2 ps. Shift SS passes.
- ``make idle-power POWER_STAGE=final`` stopped: its idle run fails on the top's final netlist.


The functional misses have one cause, found from the ``equiv`` report. After the tree, each spine
scan segment is walked again, and the chain's end is moved to the segment's new last flop. The
script moved the input of the last buffer ahead of each bank's ``scan_in`` (``last_hop``), and some
of those are repair buffers that also drive functional loads: ``wire5597`` drives
``u_bank_ne/scan_in[2]`` and crossbar data. Those loads were moved to another flop with it. The
script now joins the bank pin to the new last flop directly (commit be42921). The layout of this run
keeps the fault, and the next top run needs the tree stage again.

Trial U1 later showed a second fault behind the same failures, present from the placement stage
on: nets left with the names of the ``scan_out`` ports after the ports moved, which the written
netlist shorts to the ports' own assigns (:doc:`u1_top_netlist_short`).
