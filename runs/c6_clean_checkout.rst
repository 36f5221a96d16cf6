C6: the landing checks from a clean checkout, during run T6
===========================================================

``.ci/run`` ran in a fresh clone of commit 97d377d with an empty ``HOME`` and no environment
beyond ``PATH``, beside run T6's ``route_fix`` stage (ten router threads), in 1,842 s of wall
time::

    checks: 19 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - model tests
     - 37 s
   * - lock, design, bench, mutants and coverage, top
     - 317 s
   * - the same, bank
     - 136 s
   * - four-state check and its fault case
     - 13 s
   * - one-minus-alpha enumeration and its fault case
     - 36 s
   * - reset bypass proof and its fault case
     - 0 s
   * - bank placement, early sign-off, floorplan check and its fault case
     - 569 s
   * - top placement on views of the bank's placement
     - 624 s
   * - bump feed points against the grid, and the fault case
     - 4 s
   * - top floorplan check and its fault case
     - 19 s
   * - early sign-off of the top
     - 79 s

The commits after 97d377d change the flavour-swap and final stages' reading of the SDC, which
``make check`` does not run, and records and documents.
