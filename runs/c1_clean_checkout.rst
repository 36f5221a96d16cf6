C1: both levels placed from a clean checkout
============================================

``make check`` ran in a fresh clone of commit 5d97110 with an empty ``HOME`` and no environment
beyond ``PATH``, in 13 minutes 47 seconds::

    checks: 9 passed, 0 failed

It passed the model tests, lock, design, bench and mutants at both levels, the bank flow through
placement, the floorplan check and its fault case, the top flow through placement, and the early
sign-off of both placed levels (SIGNOFF PARTIAL, with lock, placement, exceptions, constrained and sdc
passing).

.. list-table::
   :header-rows: 1

   * - figure
     - rop_bank
     - mielec_rop (spine)
   * - cells at synthesis
     - 19,154
     - 36,535
   * - cells after placement
     - 22,624 and 2,046 taps
     - 38,919
   * - setup WNS / TNS at SS
     - -9.3 ps / -253 ps
     - +15.8 ps / 0
   * - SLVT share
     - 10.7%
     - 0%
   * - outline
     - 79.92 x 129.60 um, 46.9%
     - die 205.254 x 273.240 um

The bank's worst paths are still in the FP16 stages (``l4_partial_sum`` into ``l5_rgba``, and the
revealage multiply into ``l5_reveal``). The top's worst path runs between two divider stages in the
normalizer.

The spine synthesizes to twice the 18,000 cells planned. Most of it is storage and routing that the
specification asks for: the four 370-bit skid entries, the crossbar from sixteen slots into eight
lanes of 88 bits, the wire stations on every bank bus, six correctly rounded dividers and a 13-beat
output buffer. The size check's bar is 1.5 times the 36,000 in the limits, so this passes, but the
spine column is dense, and its routing is the next risk.

Not checked in this run: clock tree, routing, hold, the fast corner, and the top's scan chains
through the banks.

.. image:: bank_place.png
   :width: 250

.. image:: top_place.png
   :width: 300
