C3: the landing checks from a clean checkout
============================================

``bash tests/check.sh`` ran in a fresh clone of commit af8ffc2 with an empty ``HOME`` and no
environment beyond ``PATH``, at low priority beside the top's detailed route, in 742 s of steps
(12 min 23 s of wall time)::

    checks: 19 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - model tests
     - 13 s
   * - lock, design, bench, mutants and coverage, top
     - 172 s
   * - the same, bank
     - 82 s
   * - four-state check and its fault case
     - 5 s
   * - one-minus-alpha enumeration and its fault case
     - 19 s
   * - reset bypass proof and its fault case
     - 0 s
   * - bank placement, early sign-off, floorplan check and its fault case
     - 208 s
   * - top placement on views of the bank's placement, with the pin band and the port-name
       release
     - 200 s
   * - bump feed points against the grid, and the fault case
     - 2 s
   * - top floorplan check and its fault case
     - 9 s
   * - early sign-off of the top
     - 33 s

The two new steps are the enumeration of the bank's surviving mutant over all 65,536 alpha values
and its fault case, a caught mutant of the same rounding that differs in one value. The probe bench
(``make bench-probes-fault``, about six minutes) stays outside CI.
