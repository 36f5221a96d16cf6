P3: the top's global route overflows under the quad pins
========================================================

The top went from placement through scan stitching and the clock tree, and stopped in global
routing (commit bb211fa). The bank's timing came from views written from its database after its
clock tree, because its routed views were not ready when the run started.

Scan: eight chains of 2,634 and 2,635 flops (spread 0.04%), each a spine segment of 865 or 866 flops
and two bank chains, traced port to port through the database. The reset synchronizer is off the
chains.

Clock tree: the spine's tree was balanced to the banks' port-flop latency (221.9 ps at SS, 125.8 ps
at FF), since every path across a bank edge starts or ends at a port flop on the bank's ungated
clock. A first try aimed at the banks' register mean (340 ps) overshot to 548 ps and gave -99 ns of
hold TNS, so it was stopped.

.. list-table::
   :header-rows: 1

   * - after the tree
     - before repair
     - after repair
   * - setup SS
     - -160.4 ps
     - +1.1 ps
   * - hold SS, scan hops left out
     - -119.7 ps
     - +10.7 ps
   * - hold FF, scan hops left out
     - -75.2 ps
     - +3.8 ps

Hold on the scan hops (QN to SI) stays open: repairing them too ran out of buffers (RSZ-0060 at
8,186). The spine's clock skew is 287 ps, because the tree builder does not balance the branches
behind the 72 clock gates from synthesis (up to 433 ps against 146 ps for ungated registers).

Global route stopped with GRT-0116 after 50 iterations::

    total overflow 3,696 (M2 639, M3 1,424, M4 722, M5 464, M6 300, M7 147)

Every overflow lies in the top 33 um of the die. The top 23 um of the spine holds the 745-pin quad
zone with its 744 port buffers, 2,240 hold buffers, 535 flops and 2,538 other cells. The hold
buffers sit on quad inputs whose capturing flops are behind the late gated branches, so the skew is
also what crowds the pin zone.

Next run: balance the gated branches of the spine's tree, keep hold buffers out of the pin zone, and
give the spine more width or a placement density limit under the pins. Detailed routing, GDS and the
top's sign-off run are not reached.
