R6: the bank rebuilt from committed files on an empty build folder
==================================================================

The build folder was empty at the start of this run, so the bank was rebuilt from synthesis to its
hand-off views with ``make views-bank`` (eight threads) from commit b43ee17, and then signed off with
``make signoff-bank SIGNOFF_FLAGS=--record`` on commit cb4f558. The commit between the two changed
``flow/common/synth.tcl``, which both levels read. Its synthesis was run again for the bank, and
its netlist came out byte-identical to the one the layout was built from (``cmp``), so no later
stage of the bank ran again.

Sign-off, 870 s for the timing group::

    SIGNOFF PASS rop_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - synthesis
     - 43 s
   * - floorplan and grid
     - 40 s
   * - placement
     - 365 s
   * - tree
     - 481 s
   * - global and detailed route
     - 4,297 s (0 markers)
   * - final and views
     - 179 s

Every figure that sign-off writes to ``runs/signoff.csv`` came out as in run R5 (the file is
unchanged): setup +1.9 ps at SS, hold +7.2 ps at FF, 18,943 synthesized cells, 133,455 um of
wire, 53.2 mW. The top of run T5 reads these views.

The scan shift simulation (``make scan-shift-bank``) was run on R6's final netlist afterwards and
passed::

    SCAN SHIFT PASS: 4 chains, 2662 shift cycles
