P1: first placement of the bank
===============================

The first synthesis of the full-size bank (two lanes, six macros) gave 19,006 standard cells, against
the 21,000 planned, so ``LANES_PER_BANK`` stays at 2. The outline came out of the sizing rule at
79.92 x 129.60 um, a little above the planned 75.6 x 120.96 um because the scan netlist was
2,700.7 um2 of cells rather than the 2,646 um2 that the planned outline allows.

Placement met the floorplan targets and came close on timing::

    setup WNS (SS)                -10.3 ps
    setup TNS (SS)               -318.8 ps
    utilization                    46.7 %
    SLVT                                 2260   10.1%

Every failing path lies in the lanes' FP16 stages (one minus alpha into L3, the forwarding select into
the L4 partial sum, the revealage multiply into L5). A wire-less check on RVT cells alone had shown
those stages missing by up to 767 ps, which had suggested a redesign of the datapath. The flow's
mix of LVT and RVT at mapping and about 2,400 Vt swaps in ``repair_timing`` recovered all but 10 ps,
so we kept the RTL and judged the bank at placement within the target of -52 ps.

Not checked in this run: clock tree, routing, hold and the fast corner.
