C2: the landing checks from a clean checkout
============================================

``bash tests/check.sh`` ran in a fresh clone of commit 4d8bc89 with an empty ``HOME`` and no
environment beyond ``PATH``, in 881 s of steps, while the top's sign-off run shared the machine::

    checks: 17 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - model tests
     - 16 s
   * - lock, design, bench, mutants and coverage, top
     - 183 s
   * - the same, bank
     - 88 s
   * - four-state check and its fault case
     - 8 s
   * - reset bypass proof and its fault case
     - 0 s
   * - bank placement, early sign-off, floorplan check and its fault case
     - 258 s
   * - top placement on views of the bank's placement
     - 271 s
   * - bump feed points against the grid, and the fault case
     - 2 s
   * - top floorplan check and its fault case
     - 11 s
   * - early sign-off of the placed top
     - 44 s

The commits after 4d8bc89 up to this record change only the pending list and run records.
