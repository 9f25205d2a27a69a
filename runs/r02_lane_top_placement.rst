R02: first placement of lane and top
====================================

The lane was synthesized at ``SQRT_WIDTH`` 16 and both levels were taken
through floorplan, scan swap, grid and placement with ``make place-lane
abstract-lane place-top`` (commit afc67e8 holds the scripts). Clocks are ideal
at this stage; the SDC carries 5% OCV and 3% setup uncertainty.

The first cut of the plan (a lane of about 860 um) could not close. At 860 um
wide the lane needs about 1,920 um of height for 53%, and a 1.6:1 top could
then reach 52% only with empty columns beside the lanes. The lane was widened
to 891.36 um, which also gives a 97 um corridor, and the lane stride became 12
strap pitches of 75.24 um with 11.52 um channels. The outlines follow:

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization at start
     - After placement
     - Worst setup slack
   * - ``hcu_lane``
     - 891.36 x 1897.56
     - 53.0%
     - 51.8%
     - +0.976 ns
   * - ``hcu_top``
     - 3657.60 x 2286.00
     - 51.7%
     - 52.0%
     - +0.818 ns

Report lines::

   start utilization 53.0% (cells 517969 um2, estimated trees 9841 um2, free core 996183 um2)
   placed utilization 51.8% (cells 516001 um2, free core 996183 um2)
   start utilization 51.7% (cells 347771 um2, estimated trees 8564 um2, free core 689044 um2)
   wns max 0.000
   tns max 0.000

The lane's worst path starts at an SRAM bank, and the top's runs from the
BIST controller to a merge queue. Both meet the issue's bar (WNS no worse
than -0.42 ns) with margin. Timing-driven placement was kept, because the
lane reached only +0.665 ns without it.

Open points from this run: the flow ties the reset pin of every flop without
a reset to its own tie cell (about 4,770 in the lane), which costs about 3
points of utilization. Hold, routing and IR drop were not checked here.
