T1: the top's first detailed route
==================================

The top went from synthesis to detailed routing with the flow of commit 991c399 and the bank views
of run R2: north pins at three tracks, split clock gates, the scan order by clock arrival, and
repair on the global routes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS SS / FF
     - other
   * - clock tree, repaired
     - -1.7 ps
     - +13.1 / +9.5 ps
     - 2,545 repair cells, 78.3% with the banks
   * - global route, repaired
     - 0.0 ps
     - +12.9 / +3.0 ps
     - no overflow

Detailed routing on eight threads left 34,453 markers after its first pass, most of them M2
end-of-line rules (11,217 eolKeepOut, 3,413 shorts), against 5,814 for the bank. The later passes
brought them down to 2,541, 1,296 and 412 after the eighth pass, then slowly to 147 after the
thirteenth, at five to seven minutes a pass and 16.7 GB. The run was stopped there, without a
database. Larger global-route adjustments on M2 and M3 (0.6 and 0.45, then 0.4 and 0.3) were tried
on the same tree database to leave the router more room, and both left overflow under the quad
pins, so the flow keeps 25% on every layer.

The next top run (T2) stops the router after five passes and takes the markers left to sign-off.
Why the top's M2 crowds so much more than the bank's is not found yet.
