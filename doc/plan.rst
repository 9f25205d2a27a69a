Leopon-HCU design plan
======================

Leopon-HCU is the hit decoder and per-pixel calibration unit of a
timing-layer concentrator. Four front-end links of 1,024 pixels each deliver
40-bit hit words at 80 MHz. Every hit is decoded, given a 32-bit timestamp,
calibrated to an energy and corrected for time walk, and the calibrated hits
leave two per 120 MHz cycle towards the frame builder. The block is built in
IHP SG13G2 on a restricted cell set as a two-level hierarchy: the lane
partition ``hcu_lane`` (four single-port 512x64 SRAMs) is placed four times
inside the top ``hcu_top`` (four two-port 512x32 SRAMs). Ports, formats and
behaviour are specified in *Leopon-HCU interface and behaviour*.

Data flow
---------

A lane is one in-order pipeline. The link FIFO moves words from the link
clock to the core clock. The decoder converts the Gray coarse time, the epoch
tracker unwraps it into a 32-bit timestamp, and the pixel address reads the
energy word. The energy unit solves the ToT surrogate with a pipelined square
root, the walk word is read two stages before E is ready, and the walk unit
computes p0/(E − p1) + p2 with a seed table and one Newton step. The
corrected hit leaves through the lane's output register.

At the top, the merge takes up to two hits a cycle from four lane queues and
packs them into 128-bit beats. The output buffer holds 512 beats in four
two-port SRAMs, and the output stage feeds the pins through a prefetch FIFO
and a two-entry skid register. The configuration decoder turns packets into
coefficient commands, register accesses and BIST starts.

Lane pipeline and latency
-------------------------

Every product wider than 12x12 gets two register stages, because a 16x16
multiply nearly fills the period at the slow corner. The latency is counted
from the FIFO read to the lane's output register.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - FIFO read, decode, epoch unwrap
     - 2
   * - Issue, energy bank read and capture
     - 2
   * - Discriminant (a·t and a·c, square, sum)
     - 6
   * - Square root, two result bits a stage
     - ``SQRT_WIDTH``/2 = 8
   * - Energy scale
     - 3
   * - Walk: E − p1, seed lookup (walk bank read lands here)
     - 2
   * - Newton step (two multiplies)
     - 4
   * - p0·r + p2 and time correction
     - 3
   * - Output register
     - 1
   * - Total at ``SQRT_WIDTH`` = 16
     - 31

The limit is 40 cycles, so nine cycles are left for stages that placement may
ask for. ``tests/lane_latency`` measures the count in simulation.

``SQRT_WIDTH`` sets the size of the lane more than any other parameter. The
first synthesis of the lane (ORFS, restricted set, before the scan swap) gave
these counts, so the design uses 16, the width that comes nearest the planned
19,000 cells:

.. list-table::
   :header-rows: 1

   * - ``SQRT_WIDTH``
     - Cells
     - Without synthesis buffers
   * - 12
     - 17,411
     - 16,454
   * - 14
     - 18,382
     - 17,164
   * - 16
     - 19,022
     - 17,762

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 8.333 ns
     - 40 ns
     - 0.25 ns (3%)
     - 0.05 ns
   * - ``link_clk`` (lane), ``link0_clk`` to ``link3_clk`` (top)
     - 12.5 ns
     - 40 ns
     - 0.375 ns (3%)
     - 0.05 ns

Every timing run applies 5% OCV derates, early and late, on cells and nets.
The link clocks are asynchronous to the core clock and to each other. The
only crossings are each lane's link FIFO (Gray pointers and the Gray drop
count through two-flop synchronizers) and the reset synchronizers.

The port budgets follow from the specification's input and output delays:

.. list-table::
   :header-rows: 1

   * - Interface
     - Delay outside
     - Left inside, after uncertainty
   * - Link inputs, on the link clock
     - 5.6 ns
     - 6.5 ns from pin to the lane's FIFO write register
   * - Configuration in and out
     - 3.3 ns
     - 4.8 ns
   * - ``out_data``, ``out_valid``
     - 5.4 ns
     - 2.7 ns from the clock to the pin
   * - ``out_ready``
     - 5.4 ns
     - 2.7 ns to the skid register's enables

``out_ready`` is the tightest path in the design. It drives only the enables
of the skid register next to the pins, and the buffer's read control uses a
registered copy. The prefetch FIFO covers that extra cycle and the SRAM read.

Inside the hierarchy every lane port except the link input is registered on
both sides, so the lane's own budgets are 40% of the period for the top side
of each port. The link input runs from the top's pins straight to the lane's
FIFO write register. The lane's link pins sit right above the top's pins, so
the lane takes 6.1 ns of outside delay and keeps 6.0 ns for itself.

The SRAM read path binds inside the lane: clock to DOUT is about 6.5 ns at
the slow corner, so DOUT is captured in registers right at the pins, with no
logic in between, and the SRAM clock pins are clocked ahead of their capture
registers.

Output budget
-------------

At the link ceiling the lanes deliver 240 Mhit/s, one full beat per core
cycle. With ``out_ready`` low, the 512-beat buffer fills in 512 cycles
(4.27 us). The four-hit lane queues, the lane pipelines and the 16-word FIFOs
add about 0.5 us more, less the merge's stopping margin, so the specification
allows 4.0 us of ``out_ready`` low at the ceiling without loss. The margin
matters for half-loaded links too, which is why the merge writes one-hit
beats only into an empty buffer.

Floorplan
---------

The flow runs south to north. Links enter on the south edge, each below its
own lane, and calibrated hits leave from the north edge.

The lane is a column with its four SRAM strips (784.5 x 191.3 um) across it,
flush with the west edge, and a routing corridor on the east side. From
south to north it holds the FIFO and decode region, bank 0 (mirrored, pins
up), the energy region, bank 1 (pins down), bank 2 (mirrored, pins up) back to
back with bank 1, the walk region, bank 3 (pins down) and the output region.
Banks 0 and 1 face the energy region, and banks 2 and 3 face the walk region.
The strips block Metal1 to Metal4, so every net that passes a strip uses the
corridor on Metal2 and Metal4: the hit word (about 65 nets), the coefficient
pieces (about 35) and stall, clock, reset, status and scan (about 15). At
the 0.48 um pitch of the routing tracks, a 60 um corridor gives about 125
tracks on each of Metal2 and Metal4 for about 115 nets. Power straps, blocked
tracks near the strips and detours take part of that, so 60 um is the least
width and the global route of the lane confirms it.

The top has the four lanes side by side along the south edge, lane 0 to the
west, with channels of at most 40 um. A band along the north edge holds the
four output SRAMs in a row, pins facing south. The merge and the buffer's
write logic sit between the lanes' north edges and the SRAMs, the output
stage and the ``out_*`` pins in a gap at the centre of the north edge, and
the configuration decoder and register file at the west end beside their
pins.

Utilization is standard-cell area over the core area less every macro's and
partition's footprint grown by its halo. It starts at 53% in the lane and 52%
at the top, counted on the netlist after the scan swap, with the scan-enable
and reset buffer trees. The lane width comes from the corridor, the lane
height from 53%, and the band height from 52% and the 1.6:1 outline.

Power
-----

The lane routes signals on Metal1 to Metal5. Its grid has Metal1 rails,
Metal5 straps that cross the SRAMs' Metal4 supply pins, and TopMetal1 straps,
which are the lane's supply pins. The top routes up to TopMetal1 and leaves
TopMetal2 to the chip. Its TopMetal1 straps use the lanes' pitch and offset,
so they run through the lanes' pins. The drops of the two levels add, so the
3% static IR budget is split into 2.0% in the lane and 1.0% at the top, on
each rail.

Restricted cell set
-------------------

The product is qualified on part of the SG13G2 library only. A script builds
the restricted set-up from the installed kit at build time. It removes the
drive-1 version of every function that has a stronger drive, every cell with
four series transistors, flops with asynchronous set and standalone latches.
Fill, decap, tie and antenna cells are sized by width and stay. Clock nets use
only buffers and inverters of drive 4 and up, besides the clock gates. A
per-stage cell-usage report shows that no removed cell is used, from
synthesis through ECO. The set has no lockup latch, so no scan chain crosses
a clock domain.

Scan
----

Every flop is a scan flop. The lane has four core chains and one link chain.
At the top, core chain j passes through the top's own registers and through
chain j of each lane, and the link chain of lane k has its own port pair.
Clock gates take ``scan_en`` on their test pin. In ``shift`` mode
``test_mode`` is held at 1, which bypasses the reset synchronizers, and
``scan_en`` is timed with an input delay at 25 MHz.
