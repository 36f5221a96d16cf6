H1: hand-off views of runs R6 and T6
====================================

``make handoff`` ran in the working checkout on the final layouts of run R6 (bank) and run T6
(top), at two threads a session, beside the bank stages of another build. Nothing was rebuilt:
the views were written from ``final.odb``, ``final.spef`` and ``final.gds`` of both levels.

First read-back (commit 89a04ff)
--------------------------------

Every view was read back, and the read-back passed. Its timing lines, which it only noted::

    func at SS: setup WNS 1.9 ps, hold WNS 16.0 ps (bank)
    func at SS: setup WNS -6.0 ps, hold WNS 18.4 ps (top)

Sign-off reads +16.4 ps of setup at SS on the same top layout. The hand-off wrote each mode's
SDC from the final database without its parasitics, so the port budgets' reference register
(the register nearest the mean clock arrival, which the SDC then names as ``-reference_pin``)
came out another one: ``u_normalizer_even.gen_color[1].u_div.triple_3[6]`` with parasitics,
another without. 3,702 lines of the top's functional SDC differ between the two. The bank's
functional SDC, copied from its views stage, also names another register than the one chosen
with parasitics, though its slack reads the same.

Change
------

- The hand-off writes each mode's SDC of both levels on the extracted parasitics
  (``flow/handoff/mode_sdc.tcl`` reads the SPEF before the SDC), the bank's functional one too,
  no longer copied from the views stage.
- The read-back judges each mode's worst setup and hold slack at SS: neither may be negative,
  since the views are those of a signed-off layout. ``make handoff-read-back-slack-fault``
  gives it the top's functional SDC with a 900 ps clock and passes only if it fails there.

Second read-back
----------------

::

    PASS rop_bank   slack func SS          setup WNS 1.9 ps, hold WNS 16.0 ps
    PASS rop_bank   slack shift SS         setup WNS 4510.3 ps, hold WNS 27.7 ps
    PASS mielec_rop slack func SS          setup WNS 16.4 ps, hold WNS 18.4 ps
    PASS mielec_rop slack shift SS         setup WNS 5504.6 ps, hold WNS 36.2 ps
    PASS mielec_rop gds bank_merged        451905 instances in the top's rop_bank, 451905 in the bank's GDS
    HANDOFF READ-BACK PASS

The other rows are as in the first read-back: each LEF with each corner's Liberty (274 setup,
274 hold and 168 clock-to-output arcs at the bank, 754, 754 and 171 at the top; slowest
clock-to-output at SS 527.8 and 670.4 ps, at FF 294.4 and 415.2 ps), the netlists with their
SPEF (166,231 and 386,247 instances, parasitics on every driver), and the top's GDS against its
DEF (155 masters, 386,247 components, the four bank copies at R0, MX, MY and R180 at their DEF
places).

Faults:

- The SDC written the old way, without parasitics, fails the new check, as it must::

      FAIL mielec_rop slack func SS          setup WNS -6.0 ps, hold WNS 18.4 ps: the handed-off views do not time clean
      HANDOFF READ-BACK FAIL (1 of 10 checks), timing only

- ``make handoff-read-back-slack-fault``::

      FAIL mielec_rop slack func SS          setup WNS -125.3 ps, hold WNS 18.4 ps: the handed-off views do not time clean
      the read-back failed the 900 ps clock, as it must

- ``make handoff-read-back-fault`` (a top SS Liberty cut in half) fails on that view, as it must.

Not read: the hand-off was not built from a clean checkout in this run; the views' contents
beyond what the read-back lists were not compared with anything.
