B1 to B4: the bank's hold buffers at their cause
================================================

A clean rebuild of release 1.0 added 5,210 hold buffers in the bank's tree stage, for 2,593
endpoints, and the bank is placed four times. Trials B1 to B4 ran the tree stage
(``flow/bank/cts.tcl``) in folders of their own, on the placement that run R7 also made (the
databases are byte-identical), with the hold endpoints reported by group before repair. B4 also
ran its own placement.

B1: where the misses are
------------------------

The release flow's tree stage, with the new report::

    hold endpoints under 10 ps (FF): 2578
      port      273   worst   -95.9 ps at frag_data_q[42]$_DFF_P_/D
      scan     2213   worst   -57.1 ps at cfg_clear_reveal_q[15]$_DFF_P_/SI
      rest       92   worst    -7.3 ps at g_lane[1].u_lane.l3_color[11]$_DFF_P_/D

The worst port path at SS reads 105 ps short. The budget counts from a register near the mean
(313 ps on its early path), while the port flop ``frag_data_q[66]`` captures at 397 ps: the tree
builder put 15 delay buffers (``delaybuf_44`` to ``_58``) ahead of the ungated port flops, to match
them to the deepest gated registers, 60 ps after the mean. The worst scan hop runs from a gated
register clocked at 166 ps (FF) to a port flop at 240 ps. Scan hops, not the ports, hold most of
the endpoints: the chains were stitched by location before the tree, and they hop between leaves
whose clocks arrive up to 70 ps apart.

B2: port flops on time
----------------------

The delay chain ahead of the port flops is cut, one buffer from its end at a time, until their
mean is 15 ps ahead of the registers' mean at SS: 11 of 15 buffers stay, and the port flops move
from 367.8 to 306.1 ps (registers 326.5 ps). The worst port hold goes from -112.0 to -54.0 ps at
SS, and the hold buffers from 5,210 to 4,253. The scan hops stay at 2,211.

B3: scan order by clock arrival
-------------------------------

Each chain is cut into windows of 96 flops in its placement order, and each window is walked
again by leaf, latest leaf first (``flow/bank/scan_order.tcl``). Scan hops under the margin at FF
fall from 2,211 to 608 and the hold buffers to 2,492. The chains' wire grows from 5,345 to
15,536 um. The worst endpoint is now the first flop of chain 2, an output register on a branch
that the tree builder delays by 14 buffers, fed from ``scan_in[2]``; each chain has one such hop.
Run R7 then ran the same tree stage in the flow and gave the same figures.

B4: placement without the timing-driven buffers
-----------------------------------------------

R7's placement kept 4,281 buffers that the timing-driven passes of global placement insert
(``place*`` cells, 15% of the bank's cells). With ``-keep_resize_below_overflow 0`` they are
undone, and the ``repair_design`` after placement buffers what the placed netlist needs.

=================================  ===========  ===========
figure                             R7           B4
=================================  ===========  ===========
placement: setup WNS / TNS (SS)    -7.1 / -178  -11.7 / -113
placement: standard cells          22,364       19,964
placement: SLVT share              11.7%        20.2%
tree stage: cells                  25,957       23,401
tree stage: hold buffers           2,492        2,309
tree stage: setup WNS (SS)         -3.9 ps      -2.3 ps
tree stage: utilization            50.8%        49.2%
=================================  ===========  ===========

Run R8 takes B3 and B4 together and lets hold repair use the kit's delay cells (``HB1xp67`` to
``HB4xp67``, which the platform's ``*xp*`` pattern bars from every repair). Its tree stage adds
1,140 hold cells, against 5,210 in B1, at 48.6% utilization and setup -2.2 ps at SS.

Not covered here: the routed figures of each trial, and flat timing across the levels, which
need the bank routed and placed at the top.
