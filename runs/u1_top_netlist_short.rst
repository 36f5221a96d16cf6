U1: the top's trial on the bank views of R4, and the port-named nets
====================================================================

Trial U1 (``build/top_u1``, bank views of run R4) took the top through placement and the tree
stage with the changes for the quad pin zone, to judge them ahead of the real run. It found the
fault behind run T2's failed netlist checks instead.

Equivalence before routing
--------------------------

The new gate (sign-off's ``equiv`` on the tree stage's database, ``-D stage=cts``) failed on U1
with the scan reorder already fixed. Run on each stage of U1 and on databases written between the
steps of the placement script, it read:

.. list-table::
   :header-rows: 1

   * - database
     - registers that differ
   * - grid stage (the synthesized netlist)
     - 0
   * - after the scan flop swap
     - 0
   * - after global placement, with its timing-driven buffers
     - 0
   * - after the placement's scan stitching
     - 207, and one bank input
   * - the same with every SI pin disconnected again
     - 207
   * - the same with the 8 nets named ``scan_out[0]`` to ``[7]`` renamed
     - 0

The stitching moves each ``scan_out`` port to the last flop's net, and the net that the port
leaves keeps the name ``scan_out[k]``. ``write_verilog`` then writes that net as the port's bit
and adds the port's own assign, so every reader of the netlist shorts the two::

    .Y(scan_out[0]));
    assign scan_out[0] = _04859_;

The flop net ``_04859_`` also feeds logic, so its loads took the bank's scan output. Which
registers differ follows the chains' order, which is why every stage gave another set (207 after
placement, 56 after the scan stage, 18 after the tree in U1; 20 in ``u_normalizer_even`` in T2).
The scan reorder fault named in T2's record was real, but this one alone explains its gatesim,
equiv, rtl, power and ir failures.

Every stage that moves ports now renames a net that keeps a port's name without carrying the port
(``release_port_names``), to a name no other net has, and stops if one is left. The first version
reused one name, so the rename of a second orphan failed quietly and the tree stage of T3 failed
the gate on 220 registers; the gate stopped that run before routing.

Chain order
-----------

The bank chain inputs differed too (8 of 1,112 macro inputs), since the layout put a spine segment
between ``scan_in[c]`` and the bank, where the RTL wires the port to the bank. ``[[inserted]]``
names only ports (``u_bank_*/scan_in*`` matches no port of the final netlist), so each top chain
now runs through its bank chains first and then through the spine segment to ``scan_out[c]``.

Clock and pin zone
------------------

The first early clock fed each of the 32 entry gates from the nearest tree net whose arrival fitted,
through a buffer of its own, and most of them came out later, not earlier (``_62546__split4`` from
370.6 to 398.0 ps), since a score of new buffers on one leaf net slowed it. Hold repair then began
at -93.3 ps on ``u_quad_input0.entry_slots[441]``. One
root buffer amid the gates, with its feed moved until the registers sat where they should, took
them from 377.7 to 345.0 ps at SS against a spine mean of 369.6 ps.

The density cap under the pins left the band at 4 to 15% after global placement. As a placement
blockage it made the legalizer fail every tap and end cap in its rows (``DPL-0004``, 97 cells), so
it is removed after global placement.

U1 was stopped at the gate and not routed.
