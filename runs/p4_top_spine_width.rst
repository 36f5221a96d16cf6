P4: the top's clock tree, scan order and spine width
=====================================================

Run P3 overflowed in global routing under the quad pins. Its tree had been built with
``-no_insertion_delay``, which left the 72 gated branches 150 ps behind the free registers, and hold
repair then put 7,419 buffers into the spine, 2,240 of them under the pins. Three changes were tried
at global route, on the bank views of run R1:

- The tree builder counts each gate's subtree again. In a probe on the scan database, register
  arrivals at SS spread 329 to 405 ps instead of 146 to 433 ps.
- Each spine scan segment is walked leaf by leaf, the latest clock leaf first, so that no chain hop
  runs from an early leaf to a late one. Hold endpoints before repair fell from 5,639 to 2,073 and
  hold buffers from 7,419 to 2,714.
- Gates with more than 64 registers are split by location (44 gates, 102 copies). In the probe
  the arrivals spread 309 to 362 ps.

.. list-table::
   :header-rows: 1

   * - variant
     - spine, die
     - hold buffers
     - global route
   * - A: north pins at two tracks, tree and scan order
     - 43.2 um, 205.3 x 273.2 um
     - 2,714
     - still overflowing after 31 of 50 extra iterations, stopped
   * - B: north pins at three tracks, tree and scan order
     - 63.8 um, 225.8 x 273.2 um
     - 2,486
     - no overflow after 5 extra iterations, 44 s
   * - B with gates split and no rows in the channels (commit 4f4d29f)
     - 63.8 um, 225.8 x 273.2 um
     - 2,848
     - no overflow, setup -45.1 ps before and +0.8 ps after repair on the routes

The quad inputs still take about two hold buffers each: their registers sit on the latest leaves,
about 30 ps after the mean arrival from which the port budgets count. Splitting the gates did not
change that. The wider spine holds them without overflow, so the flow keeps three-track pins.
