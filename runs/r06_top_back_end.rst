R06: top back end on the lane's final views
===========================================

The top was rebuilt from its floorplan on the routed lane's views (R05) and
taken through scan stitching, its clock tree, routing, an ECO and GDS. This
record covers what each step found and what was changed for it.

Placement
---------

With the lane's final views the first placement of the top came out at
-3.832 ns of setup slack with ideal clocks (u_regs/merge_discard into
u_merge). The global placer had spread merge, port and register cells into
the rows below the lanes and the 29 um column east of lane 3, up to 2 mm
from the rest of their logic, where weak gates drove 0.1 to 0.5 pF of wire.
Both areas are now blocked during global placement only, so that diodes and
repair buffers can still use them.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS, ideal clocks
     - Cell area
   * - without keep-outs
     - -3.832 ns
     - 373,881 um2 (54.3%)
   * - with keep-outs
     - +0.104 ns
     - 364,373 um2 (52.9%)

Scan chains
-----------

The top's 3,270 flops are stitched by location into four stretches of 817 or
818 flops, each ahead of lane 0 on its core chain, so each core chain holds
4,553 or 4,554 flops through the four lanes. The link chains run through
their lane alone (701 flops).

Output stage
------------

The first clock tree put the output stage's slgcp_1 gate clock pins 1 to
2 ns ahead of their registers. out_ready arrives 5.4 ns into the cycle and
fed both gates' enables, so the enable setup failed by 1.2 ns at the slow
corner, and still by 0.39 ns with each gate split into clones beside its
registers. The RTL now gates those registers on data being there and lets
out_ready choose between loading and holding at their D inputs (commit
53db21b). Behaviour is unchanged and the bench passes.

Clock tree
----------

The lanes and the buffer SRAMs are taken off the core clock before the tree
is built. The lanes get chains of clock buffers from the port, padded to the
latest lane, and buffers between the port and the tree's root line the top's
registers up with the lanes' registers (pin arrival plus the views'
insertion delay). The SRAM clock pins hang on the nearest ungated leaf of
the tree.

The tree builder's result on this long, narrow band of registers was poor in
every setting tried. Registers beside the clock port were clocked through
the tree's centre and back, and the branches behind clock gates came out
several nanoseconds apart:

.. list-table::
   :header-rows: 1

   * - Builder options (buffers every ...)
     - Register arrivals, slow corner
   * - 150 um, insertion delays, long-wire repair
     - 4.32 to 9.96 ns
   * - 150 um, insertion delays
     - 5.46 to 13.70 ns
   * - 100 um, no insertion delays
     - 2.93 to 8.39 ns
   * - 150 um, no insertion delays, long-wire repair, level balancing
     - 2.68 to 9.01 ns

After the tree is built, every branch head (each clock gate, and each
buffer of the ungated tree that drives registers) is brought to the median
of the heads' mean arrivals: early heads get buffers ahead of them, late
ones are moved up the tree.

The builder's long branches toward the west end of the band were the main
cause: single buffers there drove 0.28 to 0.33 pF of wire, about 1 ns a
stage, while the east branches had a buffer every 100 um. The SRAMs and the
configuration logic sit at that end, next to the clock port.

With the builder at 100 um, without insertion delays, and the heads
balanced, the tree as it stood after the stage (``make cts-top``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Built
     - Heads balanced, after repair
   * - Register arrivals, slow
     - 2.929 to 7.799 ns
     - 4.570 to 7.053 ns
   * - Register arrivals, fast
     - 1.439 to 4.763 ns
     - 2.105 to 4.212 ns
   * - Clock buffers
     - 1,277
     - 2,992 (70,573 um2)
   * - Setup WNS, slow
     - -1.383 ns (before repair)
     - -4.645 ns
   * - Hold WNS, slow / fast
     - -2.091 / -1.962 ns (before repair)
     - -0.777 / -1.211 ns
   * - Hold buffers
     - 0
     - 11.61% of cell area

The lanes' registers came out 0.30 ns (slow) and 0.39 ns (fast) ahead of
the top's mean, after padding the feeds of lanes 0 to 2 to lane 3's arrival.
A spread of 2.5 ns leaves the top far from timing closure: the repair that
followed traded setup for hold and left both failing, and the hold buffers
broke the 10% limit. This tree is not good enough for sign-off, and a tree
of the project's own along the band (a balanced trunk from the band's
middle, with local trees per segment) is the next step.

Own checks on the top, run on its placed and clock-tree databases:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-channels`` (5_place)
     - pass: three channels of 11.52 um, outline 3657.60 x 2286.00 um (1.6000:1)
   * - ``make check-clock-cells LEVEL=hcu_top`` (7_cts)
     - pass: 3,045 cells on clock nets, all buf_8 or slgcp_1
   * - ``make check-hold-buffers LEVEL=hcu_top`` (7_cts)
     - fail: 11.61% of cell area, limit 10%

Global route
------------

The first global route of this tree stopped with overflow after 50 rounds,
all of it in the merge logic beside lanes 2 and 3 (x 2,000 to 2,900 um, just
north of the lanes) and on the horizontal layers::

   Metal3   212892  113738  53.43%   3 /  0 /  53
   Metal5   356606  120872  33.90%   4 /  0 / 136
   Total   1050917  331455  31.54%   7 /  2 / 193

An earlier attempt had spent its rounds taking the clock nets' double-spacing
rule off one net at a time; the rule is now removed before routing. The top
now derates Metal3 by 0.2 and Metal5 by 0.05 instead of the lane's 0.3 and
0.1.

With those settings the first global route of the top converged with no
overflow::

   Metal3   248412  124491  50.11%   0 /  0 /  0
   Metal5   379841  116381  30.64%   0 /  0 /  0
   Total   1109672  330138  29.75%   0 /  0 /  0

Repair on the global routes, antenna repair, detailed routing, the ECO, the
GDS and the top's sign-off had not run when this record was written. No
figure after global routing exists for the top yet.
