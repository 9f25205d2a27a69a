R04: lane detailed route
========================

The lane's global route (R03) was taken through detailed routing with
``make route-lane`` (four threads; the stage took 93 minutes). The first
routing converged from 14,152 violations after the first pass to none in
eight passes. Antenna repair then needed two rounds of diodes, and each round
was routed again (2,528 and 331 violations after their first passes, both
down to none)::

   router violations 0, antenna violations 0 after 2 repair rounds

Timing on the routed database, with parasitics extracted from it:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
     - Hold TNS
   * - slow
     - +1.015 ns
     - -0.396 ns
     - -17.922 ns
   * - fast
     - +3.363 ns
     - -0.179 ns
     - -11.097 ns

Hold buffers are 1.52% of the cell area. The hold misses appeared with the
routed parasitics and are left for the ECO stage on the routed database. Fill,
GDS, the lane's views and sign-off were not run in this record.
