C8: the landing checks from a clean checkout, beside the clean run's route_fix
==============================================================================

``.ci/run`` ran in a fresh clone of commit 81a00e5 with an empty ``HOME`` and no environment
beyond ``PATH``, at the lowest scheduling priority, beside the clean sign-off run's ``route_fix``
router (14 threads), from 21:36 to 22:07 UTC (the steps' own times add to 1,869 s)::

    checks: 19 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - model tests
     - 31 s
   * - lock, design, bench, mutants and coverage, top
     - 281 s
   * - the same, bank
     - 131 s
   * - four-state check and its fault case
     - 13 s
   * - one-minus-alpha enumeration and its fault case
     - 35 s
   * - reset bypass proof and its fault case
     - 0 s
   * - bank placement, early sign-off, floorplan check and its fault case
     - 588 s
   * - top placement on views of the bank's placement
     - 682 s
   * - bump feed points against the grid, and the fault case
     - 4 s
   * - top floorplan check and its fault case
     - 26 s
   * - early sign-off of the top
     - 99 s

Commit 81a00e5 changes the top's ``route_fix`` recipe and script, which ``make check`` does not
run; the clean run S1 runs them.
