C7: the landing checks from a clean checkout, beside the clean sign-off run
=========================================================================

``.ci/run`` ran in a fresh clone of commit 1f48069 with an empty ``HOME`` and no environment
beyond ``PATH``, beside the clean ``make signoff`` run's top detailed router (ten threads), in
about 2,100 s of wall time (the steps' own times add to 2,102 s)::

    checks: 19 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - model tests
     - 30 s
   * - lock, design, bench, mutants and coverage, top
     - 284 s
   * - the same, bank
     - 143 s
   * - four-state check and its fault case
     - 11 s
   * - one-minus-alpha enumeration and its fault case
     - 40 s
   * - reset bypass proof and its fault case
     - 0 s
   * - bank placement, early sign-off, floorplan check and its fault case
     - 719 s
   * - top placement on views of the bank's placement
     - 729 s
   * - bump feed points against the grid, and the fault case
     - 4 s
   * - top floorplan check and its fault case
     - 34 s
   * - early sign-off of the top
     - 108 s

The commits after 1f48069 change records and documents only. ``make check`` does not run the
hand-off, so its change in 1f48069 was run by ``make handoff`` and its fault targets (run H1).
