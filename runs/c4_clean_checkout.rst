C4: the landing checks from a clean checkout, with the changes of run T4
========================================================================

``bash tests/check.sh`` ran in a fresh clone of commit 0e93f53 with an empty ``HOME`` and no
environment beyond ``PATH``, beside the top's detailed route of run T4 (10 threads), in 1,735 s of
wall time::

    checks: 19 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - model tests
     - 17 s
   * - lock, design, bench, mutants and coverage, top
     - 284 s
   * - the same, bank
     - 113 s
   * - four-state check and its fault case
     - 10 s
   * - one-minus-alpha enumeration and its fault case
     - 28 s
   * - reset bypass proof and its fault case
     - 0 s
   * - bank placement, early sign-off, floorplan check and its fault case
     - 785 s
   * - top placement on views of the bank's placement, with every register kept from merging,
       the bank's tap master and the views' input slew limit
     - 423 s
   * - bump feed points against the grid, and the fault case
     - 4 s
   * - top floorplan check and its fault case
     - 11 s
   * - early sign-off of the top
     - 60 s

The steps took about twice C3's time because the detailed route ran on the same cores.
