C10: the landing checks from a clean checkout of the release 1.1 flow
=====================================================================

``.ci/run`` ran in a fresh clone of commit 03a71a6 with an empty ``HOME``, beside the top's trial
route stage (run T7, ten threads), from 19:53 to about 20:17 UTC on 2026-12-25 (the steps' own
times add to 1,298 s)::

    checks: 20 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - model tests
     - 24 s
   * - lock, design, bench, mutants and coverage, top
     - 207 s
   * - the same, bank
     - 99 s
   * - four-state check and its fault case
     - 8 s
   * - one-minus-alpha enumeration and its fault case
     - 27 s
   * - reset bypass proof and its fault case
     - 0 s
   * - bank placement (without the timing-driven buffers, fitted estimate), early sign-off,
       floorplan check and its fault case
     - 467 s
   * - top placement on views of the bank's placement, from the committed pin plan
     - 353 s
   * - the floorplan stopped by five bad pin plans (new step)
     - 42 s
   * - bump feed points against the grid, and the fault case
     - 2 s
   * - top floorplan check and its fault case
     - 15 s
   * - early sign-off of the top
     - 54 s

Later commits change the top's route and ``route_fix`` scripts and the records; CI does not reach
those stages.
