C5: the landing checks from a clean checkout, after run T4
=========================================================

``bash tests/check.sh`` ran in a fresh clone of commit 255cf46 with an empty ``HOME`` and no
environment beyond ``PATH``, beside the bank's repeated sign-off run, in 1,024 s of wall time::

    checks: 19 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - model tests
     - 15 s
   * - lock, design, bench, mutants and coverage, top
     - 193 s
   * - the same, bank
     - 93 s
   * - four-state check and its fault case
     - 7 s
   * - one-minus-alpha enumeration and its fault case
     - 20 s
   * - reset bypass proof and its fault case
     - 0 s
   * - bank placement, early sign-off, floorplan check and its fault case
     - 314 s
   * - top placement on views of the bank's placement
     - 317 s
   * - bump feed points against the grid, and the fault case
     - 2 s
   * - top floorplan check and its fault case
     - 12 s
   * - early sign-off of the top
     - 51 s

The commits after 255cf46 change only records and the README.
