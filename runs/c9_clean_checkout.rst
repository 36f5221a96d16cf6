C9: the landing checks from a clean checkout, beside the clean run's own checks
================================================================================

``.ci/run`` ran in a fresh clone of commit c36c152 with an empty ``HOME`` and no environment
beyond ``PATH``, at the lowest scheduling priority, beside the clean sign-off run's scan shift
simulation and the top's release sign-off run (8 threads), from 05:21 to 06:00 UTC on
2026-12-25 (the steps' own times add to 2,299 s)::

    checks: 19 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - model tests
     - 52 s
   * - lock, design, bench, mutants and coverage, top
     - 335 s
   * - the same, bank
     - 173 s
   * - four-state check and its fault case
     - 23 s
   * - one-minus-alpha enumeration and its fault case
     - 47 s
   * - reset bypass proof and its fault case
     - 0 s
   * - bank placement, early sign-off, floorplan check and its fault case
     - 741 s
   * - top placement on views of the bank's placement
     - 815 s
   * - bump feed points against the grid, and the fault case
     - 4 s
   * - top floorplan check and its fault case
     - 27 s
   * - early sign-off of the top
     - 82 s

Since commit 81a00e5 (run C8) only records, pictures and the recorded sign-off figures
(``runs/signoff.csv``, as run S1 recorded them, which this clone held) changed.
