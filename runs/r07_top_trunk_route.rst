R07: top clock trunk, routing and GDS
=====================================

The top's clock tree was rebuilt as a trunk of the project's own (commit
fd1e66a), and the top was taken from there through global and detailed
routing. This record gives what each step of ``make cts-top``,
``make grt-top`` and ``make route-top`` reported; figures are at the slow
corner unless marked fast.

Clock trunk
-----------

Record R06 left the top with OpenROAD's tree builder, whose registers came
out 2.5 ns apart even after its branch heads were balanced. The top's logic
lies in a band about 115 um high north of the lanes and below the buffer
SRAMs, 3.6 mm long, with wider ends west and east of the SRAMs and in the
gap between them. flow/backend/top_cts.tcl now builds:

- a chain of clock buffers from the core_clk port, down the west edge and
  along the band, to a root point midway between the pins of lane 0 and
  lane 3, every 200 um or less;
- from the root, a balanced binary tree to the four lanes' core_clk pins;
  every node's two arms have the same length and number of buffers;
- from the root, a feed to the band's middle and a balanced binary tree to
  sixteen taps, one in the middle of each 228 um segment of the band;
- each clock gate cloned once for every segment that holds some of its
  registers, so that no gated net leaves its segment (97 clones of 51
  gates; the clones share the gate's enable and test enable);
- local trees by the builder below each tap and each gate, and nothing
  above them (``clock_tree_synthesis -clk_nets``).

The branch heads (every clock gate, and every buffer that drives registers
itself) are then brought up to the 90th percentile of their mean arrivals
by delay buffers placed at the head. A buffer's delay goes between it and
its own registers only, since a buffer that drives registers can also drive
a gate or another buffer: a first version that delayed the buffer's input
delayed those branches twice and left the spread at 0.90 ns. Moving late
heads up the tree, as R06 did, was dropped, since each move loaded the
trunk and shifted every branch below it.

Buffers between the root and the register tree's feed then line the top's
registers up with the lanes' registers (pin arrival plus the lane view's
insertion delay); their number is the one that leaves the smallest gap at
either corner. Each buffer SRAM gets a clock buffer of its own, hung on the
ungated net whose arrival comes closest to the planned 1.2 ns lead ahead of
its DOUT capture registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06 (builder, heads balanced)
     - R07 (trunk)
   * - Register arrivals, slow, as built
     - 2.929 to 7.799 ns
     - 3.538 to 4.523 ns (spread 0.985)
   * - Register arrivals, slow, after the heads
     - 4.570 to 7.053 ns
     - 4.249 to 4.521 ns (spread 0.272)
   * - Register arrivals, fast, after the heads
     - 2.105 to 4.212 ns
     - 1.696 to 1.830 ns (spread 0.134)
   * - Trunk buffers / delay buffers at heads / delay ahead of the feed
     - -
     - 88 / 974 / 13
   * - Lanes against the top's mean, slow / fast
     - -0.30 / -0.39 ns
     - -0.14 / +0.12 ns
   * - SRAM clock lead, slow (planned 1.2, 0.6 to 2.2 ns)
     - not measured
     - 1.248 to 1.324 ns
   * - Clock cells
     - 2,992 (70,573 um2)
     - 2,085 buf_8 and 148 slgcp_1 (49,179 um2 of buffers)
   * - Setup WNS before / after repair
     - -1.383 / -4.645 ns
     - -1.277 / -0.196 ns
   * - Hold WNS after repair, slow / fast
     - -0.777 / -1.211 ns
     - +0.113 / +0.050 ns
   * - Hold buffers
     - 11.61%
     - 1.59%

The worst setup path after the tree was out_ready into the output data
registers (-0.196 ns): out_ready arrives 5.4 ns into the cycle by its port
budget and fans out to 129 registers.

The delay buffers at the heads (974 buf_8) are the price of a tree whose
local parts the builder sizes freely; they add about 23,000 um2 and clock
power, and a tree with fewer of them is left for later.

Global route
------------

``make grt-top`` on this tree: the first global route had no overflow
(Metal3 39.97%, Metal5 24.12% of their capacity used), and repair on the
global routes and antenna repair followed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS / TNS
     - -0.225 / -2.645 ns
     - +0.049 / 0 ns
   * - Hold WNS, slow / fast
     - -0.066 / +0.010 ns
     - +0.086 / +0.050 ns
   * - Hold buffers
     - 1.59%
     - 1.79%
   * - Register arrivals, slow
     - -
     - 5.856 to 6.156 ns (spread 0.300)
   * - Antenna violations on the global routes
     - 30
     - 0

Own checks on 8_grt.odb: ``make check-hold-buffers LEVEL=hcu_top
CHECK_DB=build/pnr/hcu_top/8_grt.odb`` passes (1.79%, 473 delay cells), and
``make check-clock-cells`` on the same database passes (2,233 cells on
clock nets, all buf_8 or slgcp_1).

``signoff run signoff/hcu_top.toml --early build/pnr/hcu_top/8_grt.odb``:
SIGNOFF PARTIAL with lock, exceptions, constrained and sdc passed (the
reset ports are timed by set_max_delay alone, as a note says).
