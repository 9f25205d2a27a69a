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

Lane clock tree
---------------

The lane has 4,437 registers. ``core_clk`` enters on the north edge and
clocks 3,736 of them, ``link_clk`` enters on the south edge and clocks the
701 of the link FIFO. After placement (release 1.2's placement, run R17)
they sit by region as follows.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - ``core_clk`` registers
     - ``link_clk`` registers
   * - 0, FIFO (south)
     - FIFO entries
     - 0
     - 681
   * - 1, energy
     - energy unit, decoder, epoch tracker, read and capture stages, banks 0
       and 1
     - 2,229
     - 20
   * - 2, walk
     - walk unit, energy unit's last stages, banks 2 and 3
     - 1,070
     - 0
   * - 3, output (north)
     - output register, control, BIST, the walk unit's last stages
     - 437
     - 0

Nearly every register sits behind one of 64 clock gates, one per pipeline
stage or register group, and the four bank gates clock only the SRAMs. A
gate's registers spread over its whole region: the 155 registers of the
energy unit's first stage cover about 700 x 430 um. A cluster of eight
sinks within 60 um, as the generic tree builder makes them, then holds four
or five registers, and its binary branching adds about one buffer per leaf.
Release 1.2's tree had 1,712 buffers (886 leaves, 504 branch points, 322
single-load stages) and 3.04 ns of insertion at the slow corner (run R09).

We build the tree ourselves in ``flow/backend/cts.tcl``, with the same
stages above every register:

#. the port buffer (``sg13g2_buf_16``) beside the pin,
#. a trunk tap (``sg13g2_buf_16``) in the corridor of each region away from
   the port, so that the trunk passes the banks where Metal2 and Metal4 are
   free,
#. one distribution level in the region, eight heads a buffer at most,
#. the head: the clock gate, or a buffer for a region's ungated registers,
#. the head's driver (``sg13g2_buf_8``) beside it, because the gate cell
   drives little,
#. two levels of clusters of at most eight, made by halving a group along
   its longer side until each part holds eight or fewer. Halving keeps the
   clusters full and compact even when a group is spread out.

A gate whose registers lie on both sides of a bank gets a clone in each far
region (14 clones), so that no gated branch crosses a bank. The clone shares
the gate's enable and test enable, which cross in the corridor like any
other signal. The expected count is one leaf per eight registers of a group
(4,437 / 8 plus about half a leaf for each of the 83 groups, so about 600),
one mid-level buffer per eight leaves (about 105), 83 drivers, about 14
distribution buffers, three taps and two port buffers: about 810 before
balancing.

The stages cost about 0.13 ns for the port buffer, 0.35 to 0.5 ns for each
trunk tap and 0.5 ns for the distribution buffer with the corridor wire
ahead of it, 0.2 ns for the gate, 0.16 ns for the driver and 0.25 to 0.3 ns
for each cluster level, at the slow corner on placement estimates. Region 1,
two taps from the port, then sees about 2.5 ns, and region 3, at the port,
about 1.5 ns. The nearer regions get delay stages of about 0.12 ns ahead of
their distribution buffers, and small heads, which are early, get stages
ahead of their driver up to the 80th percentile of the heads. We expect
about 50 delay stages and so about 860 buffers, a mean insertion near
2.3 ns at the clock tree stage and about 2 ns once routed, and a spread of
0.35 ns. Repeaters every 300 um on the trunk were tried and added 0.3 ns,
since the stages cost more than the wire they shortened.

The trunk's long corridor wires are what the estimates get wrong. The
platform's clock wire estimate has about four times Metal4's resistance,
where these wires are routed, and with it the first routed lane (R18) had
its north region 0.28 ns late. The tree stage therefore estimates clock
wires at Metal4's resistance. Even so, one trunk net of 730 um took 0.62 ns
in one route and 0.33 ns in another, so the lane's ECO sets each region's
delay stages again from the extracted arrivals. Only the new delay cells
are legalized there, so that no trunk net is routed again. On the second
lane of R18 that gave 2.26 ns of mean insertion and 0.37 ns of spread. The
mean is set by region 1's path, which the balance cannot shorten.

Each bank's clock gate hangs on its region's distribution input, and moves
up the trunk a buffer stage at a time until the bank is clocked at least
0.8 ns ahead of its capture registers at the slow corner. The lead covers
the bank's input hold of about 1 ns together with the hold margin of its
input registers. The flow stops if a lead leaves 0.6 to 2.2 ns.

Top clock tree
--------------

The top's 3,270 registers lie in a band about 115 um high and 3.6 mm long,
north of the lanes. Its clock keeps the trunk of release 1.0: a chain from
the ``core_clk`` port down the west edge and along the band to a root
between lanes 1 and 2, a balanced binary tree from the root to the four
lanes' pins, and another from the band's middle to sixteen taps, one in
each 228 um segment. A clock gate whose registers lie in several segments
gets a clone in each (about 95 clones).

Below the taps the branches are built as in the lane. Every clock gate and
a buffer for each segment's ungated registers heads a branch with a driver
and two cluster levels, and one distribution level joins the heads to
their tap. A gate that placement left more than 100 um from its registers
is moved to them first: in the first trial one output-stage gate drove a
0.34 pF wire to its registers and came out 1 ns late. Release 1.2 built
these local trees with the generic builder and then needed 974 delay
buffers to bring its branch heads together.

The delay cells that remain have two causes. The heads below the 80th
percentile of the heads' mean arrival get delay stages ahead of their
driver, mostly small heads whose clusters are light (16 stages in the
first trial). The top's registers and the lanes' registers must line up
for the paths between them. The lanes' registers see the pin arrival plus
the lane's insertion delay from its timing view, and the chain between
the root and the side that comes early is lengthened, one buffer at a
time, until the gap stops shrinking (6 buffers ahead of the register tree
in the first trial, against the new lane). About 20 delay cells then
remain, against the target of 300.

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

Antenna protection
------------------

Sign-off's antenna check and the router's own repair read gate and
diffusion areas from the LEFs. Three kinds of gate escape them. An SRAM's
input drives gates inside the bank through the bank's own wire, which
takes up to 41% of the limit (``ANTENNAMAXAREACAR`` 62.7 on the lane's
bank, 82.4 on the top's) before any wire of ours is added. A port joins the
wire outside the block, which neither level sees: the top's wire at a
lane input, the chip's at a top input. And a gate on a net that a lane
drives at the top is joined to the lane's driver only through the lane's
metal, while both checks count the driver diffusion that the lane's LEF
states. The kit's deck counts a driver that only a higher metal joins, so
it passes most of these too.

Global routing puts a diode in line with each SRAM input that logic drives
(612 in the lane), and at the lane beside every gate that an input port
drives, and at the top beside every lane input and every gate that a lane
drives. The router joins each diode where it likes, often only over Metal3,
and the ECO stages after it add gates (hold buffers among them) without
one. Each level therefore ends with a stage of its own after fill, the
antenna joins, which judges every such gate on the routed database and
draws a diode onto the ones that need it.

Targets
~~~~~~~

Every gate is a target, and every SRAM input. The router's count of a
gate's ratio can come out under the stricter deck's (below), which found
201.9 at a lane gate (``u_banks/_205_``, a mux on ``captured[252]``) that
``check_antennas`` had passed, so the stage judges each target itself, as
the deck does. For each routing layer, the metal of that layer that joins
the gate through the layers up to it is divided by the area of the gates
that it joins, from the LEFs. The figure is zero where a diffusion is
joined the same way: a diode, a standard cell's output, or an SRAM output,
whose LEF puts its diffusion on Metal2. An SRAM input adds its own ratio
from the LEF at Metal2. The figures add up the layers, as the deck's
cumulative rule does. The estimate runs a little over the deck's figure,
since overlapping wire boxes are counted twice (206.6 against the deck's
201.9 at that gate).

A target needs a diode where the sum passes 150, three quarters of the
kit's limit of 200, or where the metal up to some layer joins the gate to a
port or a block's pin with no diffusion, since the wire outside then adds
an amount that no level knows. A target up to 180 that finds no place for
a diode is left standing and listed, and so is a gate at one of the top's
own ports, whose wire outside is the chip's and lies in no layout here.
Any other target without one stops the stage.

Diodes
~~~~~~

Each target that needs a diode gets an ``sg13g2_antennanp``. The diode guards
the gate only where Metal1 and Metal2 alone join it to the gate, so it
goes where its own join, drawn by the stage, reaches the piece of the
gate's net below Metal3 (the gate's pin and the Metal1, Via1 and Metal2
joined to it there).

The diode goes on fill cells, at any site of a run of them, searched within
10 um of the gate, then 20, 40 and 80 um. What it leaves of the fill cells
is filled again, widest cell first. No other cell is moved, resized or
removed. The targets are taken in order of name, because a database handle
is an address and its order changes between runs.

Joins
~~~~~

Every net keeps its wire, but for the few that a join must cross (below).
A net that is routed again takes other tracks beside other neighbours, and
the timing moves with it. In run R13, where a top's nets were routed
again, the top's models moved by up to 523 ps at ``scan_out[6]``, whose
port buffer's input net lost 148 fF of coupling.

The stage draws each diode's join into its gate's net itself: a Via1 on the
diode's pin, on a Metal2 track, and Metal2 from there to the piece. Metal2
runs upright and Metal1 is the cells' own, and the router takes any join
that runs along the rows up to Metal3, even inside guides on Metal1 and
Metal2 only, so the join is not left to the router. The cheapest free join
is taken: Metal2 along the diode's track, across at most 16 tracks at one
height, and along the piece's track, where no other net's Metal2 (signal
wires, vias and the supply grid) comes within the Metal2 spacing. The
join meets the piece on a wire's centre line, short of its end
extensions, since the router's repair left joins that met a wire at its
very end unjoined (DRT-0206). The shortest join wins, Metal2 across the
tracks counting four times its length, then the fewest fill cells broken,
then the nearest to the gate. A net takes one diode a round, and its
other targets are judged again in the next round on its routed wire.

Where no such join is free, a path is searched on the Metal2 grid (Metal2
tracks across, Metal1 tracks up) up to 40 um from the gate each way, from
the piece to a diode's via, a step across costing four steps up and a bend
three. A signal net in its way, other than a clock net, a target's net and
a net with a diode, may lose its wire at a cost of 30 steps a grid point.
Those nets keep their route guides, and the repair routes them again. The
stage stops if any target finds no place, or if a drawn join does not join
the diode to its gate below Metal3. Each round lists its diodes, nets and
gates for the repair session's check.

Repair
~~~~~~

The repair runs in a fresh session. The router routes the nets that lost
their wires and repairs what the joins break. Its first three passes leave
routed nets alone. From the fourth on it rips up and routes again the nets
at a violation, only around the violation, which could join a diode to its
gate over Metal3 again. Should the router leave a net unjoined, that net
loses its wire, joins included, and the router runs once more. After the
router, the session lists every diode of every round that Metal1, Via1
and Metal2 no longer join to its gate, and judges every target again. A
target over 180 or at a port or a pin, a target left over from its net's
diode of the round, or a gate that ``check_antennas`` names, gets a diode
of its own in another round of both sessions. After the third round, a
target over 180 or at a port or a pin stops the stage, and the others are
listed. The stage also stops on any router violation and on an unrouted
net. A round that places no diode leaves the wires as they are and does
not run the router.

The repair session reads its constraints before any extraction, so its
port budgets count from estimated clock arrivals. The timing after the
stage is reported by a last session that opens the final database with its
extraction, as the other stages open a routed database.

The stricter antenna deck
~~~~~~~~~~~~~~~~~~~~~~~~~

Since sign-off can't see these gates, the project's own check does. The
stricter copy of the kit's antenna deck, as ``signoff help closing``
derives it, counts a diffusion (a diode or a driver) only at the layers
that join it to the gate. It is made at run time from the installed kit's
deck, and no copy is kept in the repository. The derivation must change
exactly four lines of the kit's deck (the diode flag, the ratio's inputs
and formula, and the deck's own folder). Any other count means that the
kit's deck is not the one it was written for, and the check fails.

The deck runs on the final GDS of the lane and of the top. A marker at a gate of the project's own logic fails the
check. A marker at a gate inside one of the kit's SRAM layouts fails it
too, unless the deck marks the same gate, at the same ratio or higher, on
the SRAM's own layout run alone. It marks none on either master, so every
SRAM marker fails. The check has two bad inputs. The lane's GDS without
the diodes of its input ports must fail at gates of own logic, and a small
case of one SRAM with a 150 um Metal2 wire on ``A_ADDR[7]`` (ratio 257)
must fail there, while the same wire cut to 20 um must pass. The second
runs in CI.

The stricter deck marks only gates at or over the limit, so a pass says
nothing of how close the gates come. The antenna margin report runs the
same deck with the limits of the cumulative metal and via rules (Ant.b and
Ant.d) scaled to a quarter, so every gate at a quarter of a limit or more
is marked with its ratios. The poly and contact rules (Ant.a and Ant.c)
keep the kit's limits, since no diode can guard them and their markers
carry no ratio. The report lists the largest ratios at gates of the
project's own logic and the marked gates that the antenna joins gave a diode. It
fails where a deck or its report can't be made or read, and where an own
gate reaches the kit's limit.
