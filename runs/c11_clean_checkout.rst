C11: the landing checks from a clean checkout after run S2
==========================================================

``.ci/run`` ran in a fresh clone of commit 475f0b0 with an empty ``HOME``, beside run S2's
``route_fix`` stage (ten threads), from 02:43 to about 03:05 UTC on 2026-12-26 (the steps' own
times add to 1,198 s)::

    checks: 20 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - model tests
     - 17 s
   * - lock, design, bench, mutants and coverage, top
     - 218 s
   * - the same, bank
     - 97 s
   * - four-state check and its fault case
     - 7 s
   * - one-minus-alpha enumeration and its fault case
     - 21 s
   * - reset bypass proof and its fault case
     - 0 s
   * - bank placement, early sign-off, floorplan check and its fault case
     - 448 s
   * - top placement on views of the bank's placement, from the committed pin plan
     - 289 s
   * - the floorplan stopped by five bad pin plans
     - 37 s
   * - bump feed points against the grid, and the fault case
     - 3 s
   * - top floorplan check and its fault case
     - 12 s
   * - early sign-off of the top
     - 49 s

Since C10 (03a71a6) the commits change the suite's sign-off steps, ``route_fix`` (its retry
within one invocation), the correlation reports, the top's hold-by-port report, the pending list
and the records. Later commits than 475f0b0 change the slew correlation report and the records;
CI does not reach those.
