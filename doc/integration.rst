Integration notes
=================

``hcu_top`` is delivered as a hard block with its GDS, LEF abstract, Liberty
views at the slow, typical and fast corners, the final netlists, SPEF and the
SDC of each mode. The notes below are what the chip needs to know beyond
*Leopon-HCU interface and behaviour*. Figures name the run that gave them
(see the run table). The hand-off views are release 1.2's (run R16):
release 1.0's top after an antenna ECO that changes nothing at the ports
and keeps release 1.0's wires but for the nets it touches, as the section
*Release 1.2 against release 1.0* says. Figures from R12 are those of
release 1.0's top, and still hold for release 1.2's wherever that section
does not say otherwise.

Release 1.2 has six lane faults that main repairs (*Design review*,
section Lane repairs): sparse links get wrong timestamps, a link reset can
lose or falsify the word in the FIFO's read register and the drop marks of
the words it discards, a link reset asserted near a link edge can leave
the write pointer's copies apart, and a coefficient command can wait for
ever behind a FIFO of hits. The repaired design was built and signed off
as R21, a development build of release 1.3, whose views differ from
release 1.2's at every level, so a chip must take new GDS, LVS netlists and
timing models at both levels from release 1.3. On main, the top's layout is
the final layout of the top's own flow, which ends with its antenna joins;
no ECO follows it.

Placement and orientation
-------------------------

The outline is 3657.60 x 2286.00 um (1.6:1), with its origin at the lower
left corner. The block was built in orientation R0 (N). The four lanes sit
side by side along the south edge, lane 0 at the west end, and the output
buffer SRAMs along the north edge. The LEF blocks every layer from Metal1 to
TopMetal1 over the whole outline, so the chip routes across the block only
on TopMetal2.

A flip (MX, MY or R180) keeps the TopMetal1 straps upright and is allowed,
provided the neighbours move with the edges their pins are then on. A
rotation by 90 degrees is not allowed, because the straps would then run
parallel with the chip's TopMetal2, which is horizontal in the kit. We
recommend a placement halo of 10 um around the block, the one it uses
around its own macros, so that the chip's router can reach the pins.

Pins
----

Every signal pin is a 0.20 x 1.00 um rectangle on the die edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Position
   * - South
     - ``link<k>_clk``, ``link<k>_rst_n``, ``link<k>_data``,
       ``link<k>_valid``
     - 172
     - Metal2
     - Straight below the matching pins of lane k, in the middle half of
       the lane's width
   * - North
     - ``out_data``, ``out_valid``, ``out_ready``
     - 130
     - Metal2
     - x = 1707.0 to 1950.6 um, the centre of the edge
   * - West
     - ``core_clk``, ``core_rst_n``, ``cfg_in_*``, ``cfg_out_*``
     - 70
     - Metal3
     - y = 1988.8 to 2263.1 um, the north end of the edge
   * - East
     - ``scan_en``, ``test_mode``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - 10
     - Metal3
     - y = 1988.8 to 2263.1 um
   * - East
     - ``scan_in[7:4]``, ``scan_out[7:4]``
     - 8
     - Metal3
     - y = 9.1 to 22.9 um, beside the south-east corner

The pins of each group are spread evenly over their span on the 0.48 um
(Metal2) or 0.42 um (Metal3) grid. The LEF abstract gives each pin's exact
place.

Power
-----

The block's supply pins are its TopMetal1 straps, ``VDD`` and ``VSS``. They
are 2.20 um wide and run upright over the full height of the core, the two
nets alternating 37.62 um apart (a pitch of 75.24 um for each net). The
lanes' straps are the same straps, so the chip sees one regular grid.
TopMetal2 is left free for the chip, whose horizontal TopMetal2 straps join
the block's straps with TopVia2 wherever they cross. The chip's grid should
cross every strap of both nets, so that the current enters along the whole
width.

The supply current comes from sign-off's power analysis, at the typical
corner (1.20 V, 25 C) with the activity of the testbench's workload run, in
which all four links run at their ceiling:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power of the whole block
     - 123.21 mW, with each lane counted at the 21.3 mW of its own sign-off run
     - R12
   * - Mean current in ``VDD``, out of ``VSS``
     - 102.7 mA (the power over 1.20 V)
     - R12

Power at the slow and fast corners was not analysed, and glitch power is
left out, since the activity comes from a simulation without cell delays.

The specification allows 3% of static IR drop on each rail inside the
block, shared as 2.0% in the lane and 1.0% at the top, both counted from
the TopMetal1 straps with the straps held at the supply. Measured drops
(``make check-ir-split``, R12):

.. list-table::
   :header-rows: 1

   * - Level
     - ``VDD``
     - ``VSS``
     - Share
   * - ``hcu_lane``
     - 0.087%
     - 0.076%
     - 2.0%
   * - ``hcu_top``
     - 0.270%
     - 0.122%
     - 1.0%

The current density of every supply wire and via is within the kit's DC
limits at both levels (same check). The chip's own drop down to the
TopMetal1 straps is not part of these figures and must be budgeted by the
chip.

Clocks and resets
-----------------

``core_clk`` (120 MHz) and the four link clocks (80 MHz) are asynchronous to
each other. Each link clock must come from its own deserializer.

``core_clk``'s insertion delay inside the top, from its pin to the clock
pins of its registers, averages 5.91 ns at the slow corner, 3.65 ns at the
typical one and 2.43 ns at the fast one (run R12, the reference register's
comment in each corner's hand-off constraints, with the derates: 6.21 ns
late and 5.62 ns early at the slow corner). The port budgets count from
the clock's edge at the pin, with this delay already in their numbers, so
the chip's clock tree balances the block as one sink at its ``core_clk``
pin, and the chip's registers that talk to the block's ports meet the
hand-off constraints' numbers as written. A chip that times the block with
its Liberty view gets the same result, since the models' arcs start at the
clock pin.

Each link clock drives only its own lane, and no top register. The link
inputs' budgets count from the link clock's edge at the block's pin, and
the lane's own clock tree is inside the models' setup and hold times, so
the deserializer's clock needs no balancing against the block beyond those
numbers.

Every reset is asserted asynchronously and released inside the block
through a synchronizer in its own domain, so the chip may release the resets
in any order and needs no reset synchronizer of its own for them. A core
reset also holds the link inputs off, so the deserializers can run during
it. A link reset closes its lane's writes two link edges after it asserts,
so words that the deserializer sends at those edges are discarded with the
rest. After a core reset or a link reset is released, a link input takes
words from the sixth rising edge of its link clock on (see *Leopon-HCU
interface and behaviour*, section Clocks and resets). In test mode the
reset synchronizers are bypassed and the reset pins act directly.

The epoch tracker's late window lasts 1,024 link cycles after each epoch
word. The order and delays in which the front end must send hits and epoch
words, so that every hit gets its own epoch, are given in *Leopon-HCU
interface and behaviour*, section Epoch tracking, in link cycles and for a
coarse tick of one link cycle.

A lone hit takes 31 core cycles in a lane, from the link FIFO's read
register to the lane's output register (``tests/lane_latency``, the lane
alone). The testbench counts 34 (``lane_latency_cycles``, which sign-off
records as ``bench_lane_latency_cycles``, R16) from the first core edge
after the link edge that takes the hit to the edge that loads it into
``out_data``, less the top's seven fixed edges, so its count also takes in
the FIFO's write-pointer synchronizer.

Timing at the ports
-------------------

The budgets below are the specification's, as delay allowed outside the
block. The slacks are the top's own worst slacks on each port group in
functional mode, as compared with its Liberty model (R12).

.. list-table::
   :header-rows: 1

   * - Interface
     - Delay allowed outside the block
     - Setup slack inside
     - Hold slack inside
   * - ``link<k>_data``, ``link<k>_valid`` (on ``link<k>_clk``)
     - 5.6 ns input
     - 4.745 ns
     - 0.098 ns
   * - ``cfg_in_*``, ``cfg_out_*``
     - 3.3 ns input and output
     - 1.132 ns
     - 0.112 ns
   * - ``out_data``, ``out_valid``
     - 5.4 ns output
     - 0.924 ns
     - 0.260 ns
   * - ``out_ready``
     - 5.4 ns input
     - 0.285 ns
     - 0.053 ns
   * - every other port
     - 40% of the period
     -
     -

The neighbours follow from these budgets. The deserializers must sit
against the south edge, each below its lane's pins, because the link
inputs run straight from the pins to the lanes' FIFO write registers. The
output budgets leave about 2.7 ns inside the block, and ``out_ready`` has
the least slack of any path in the top, so the chip must deliver
``out_ready`` to the north edge within 5.4 ns of the clock edge and carry
``out_data`` and ``out_valid`` to the frame builder's input registers
within 5.4 ns, its setup time included. Where the frame builder sits
across the die, those nets need the chip's own repeaters, and their delay
must be checked against these numbers in the chip's timing. The
configuration port at the north end of the west edge expects its master
nearby, within 3.3 ns.

Test
----

In functional operation ``scan_en`` and ``test_mode`` must be held low. For
scan, ``test_mode`` is held high for the whole test, ``scan_en`` high
shifts the chains and low captures. Every clock gate (``sg13g2_slgcp_1``)
takes ``scan_en`` on its test enable, so every register is clocked during
shift. The reset pins act directly on the flops in test mode, so they must
be held high (inactive) during shift, and moved only with the clocks
stopped.

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in, scan out
     - Clock
     - Length
   * - 0 to 3
     - ``scan_in[j]``, ``scan_out[j]`` (east edge, north end)
     - ``core_clk``
     - 4,553 or 4,554 flops: the top's own registers and chain j of every lane (934 each)
   * - 4 to 7
     - ``scan_in[4 + k]``, ``scan_out[4 + k]`` (east edge, south end)
     - ``link<k>_clk``
     - 701 flops, the link-side registers of lane k

Shift runs at 25 MHz. The shift constraints time every clock at 40 ns with
the same waveform and no exception between them, so the tester must drive
``core_clk`` and the four link clocks from one 25 MHz source, in phase. No
chain crosses a clock domain, and there are no lockup latches. A shift
through every chain, with every bit checked at ``scan_out`` after the
chain's length, passes at both levels on the final netlists (``make
scan-shift-lane``, ``make scan-shift-top``, R12). No ATPG pattern set is
delivered, and the fault coverage has not been measured.

BIST
----

BIST tests all 20 SRAMs with March C- (about 43 us at 120 MHz) and is
started by a configuration packet. It is destructive, and the host must
follow this order (see *Leopon-HCU interface and behaviour*, sections BIST,
Registers and Configuration packets):

1. Clear every lane enable in ``CTRL`` and wait until the lanes are drained
   and the output buffer is empty.
2. Send the BIST command with the data word 0xB1570001. It is refused with
   error 5 if any lane is enabled or not drained, or the buffer is not
   empty.
3. Poll ``STATUS`` until bit 6 (done) is set. Bit 7 then means that every
   SRAM passed, and ``BIST_FAIL`` names the failing ones (bit 4k + b for
   bank b of lane k, bits 19:16 for the buffer SRAMs). During BIST link
   words are discarded and counted, and register writes and coefficient
   writes are answered with error 4.
4. Reload the coefficients, set ``COEF_VALID`` and enable the lanes again.
   Until then hits carry the COEF flag.

What the chip must still do
---------------------------

Each level passes the kit's DRC deck, LVS and the antenna check on its own
(sign-off, R12; release 1.2's top, R16). The top's run reads the lanes
and the SRAMs as black boxes,
checked in the lane's own run and by the kit, and holds only the spacing
and shorts of the top's shapes to their metal. The chip must still do the
following:

- **Density fill.** The GDS contains filler cells but no metal or active
  fill, and the kit's density rules were not run on the block. The chip's
  fill must take the block's shapes into account on every layer, and the
  chip's density check must run with the block in place.
- **Antennas.** The LEF gives every signal pin's gate area
  (``ANTENNAGATEAREA``) and diffusion area (``ANTENNADIFFAREA``), so the
  chip's router can protect the nets that it routes to the pins. Inside
  each level, a last stage judges every gate and every SRAM input as the
  stricter copy of the kit's deck does, which counts a diffusion only at
  the layers that join it to the gate, and draws a diode onto each gate
  that needs one (design plan, *Antenna protection*). The gates of the
  top's input ports have a diode joined to them below the port's layer,
  so that the chip's wire into a port adds to no gate's ratio, except at
  ``cfg_in_data`` 12, 15, 16 and 21, where no place was found (R23): the
  chip's wire into those four ports counts against their port buffers'
  gates. The chip's antenna check must still run over the whole die with
  the block's GDS in it.
- **DRC and LVS.** The chip's DRC must run with the block's GDS in place,
  since the spacing between the block's pins and edge shapes and the
  chip's wires is only known there. LVS uses ``hcu_top_lvs.v`` and the
  lanes' ``hcu_lane_lvs.v``, which hold every cell and the supply pins.
- **Seal ring, pads and supplies.** The block has none. The chip provides
  the TopMetal2 grid and its connection to the pads.

Release 1.1 against release 1.0
-------------------------------

Release 1.1 changes only the top's layout, by an ECO on release 1.0's
final top (``flow/backend/top_antenna_eco.tcl``, signed off as
``signoff/hcu_top_antenna.toml``). The lane, the RTL, the constraints and
every earlier stage are release 1.0's.

- **What changed.** Every gate of the top's logic on a net that a lane's
  output drives, with no antenna diode within 10 um, got an
  ``sg13g2_antennanp`` on fill cells beside it: 133 diodes on 133 nets in the release run (R13). The fill
  cells under them were removed and the rest of their width filled again.
  The wires of those nets were destroyed and routed again, and the router
  moved the wires of 23 other nets beside the new diodes, to make room
  for the diodes' pins. No logic cell was added, removed, resized or moved,
  and the ports, pins, pin order, outline, logic, clock tree and placement
  are release 1.0's: sign-off's ``frozen`` check compares them with
  release 1.0's final database from the same build (R13: 0 changes in
  each; 0 logic cells added, removed, resized or moved; 156 nets
  rerouted, the ECO's own count).
- **Ports.** The LEF's pins (names, directions, uses and shapes), the
  outline and the constraints are release 1.0's, so the chip's floorplan
  and routing to the block stand.
- **Timing models.** The Liberty models have release 1.0's pins and arcs,
  but values moved, because the ECO routed nets again and the router moved
  others beside the new diodes. At the slow corner in R13
  (``runs/handoff/hcu_top_r13_release_compare.txt``): up to 523 ps on
  ``scan_out[6]``, 84 ps on ``scan_in[4]``, 78 ps on ``scan_en``, 21 ps on
  ``core_rst_n``, 10.6 ps on ``core_clk``'s own arcs and 8.0 to 8.4 ps on
  every other ``core_clk`` port, 2.5 ps on ``link3_data`` and under 0.1 ps
  on the other link ports; at the fast corner a third of that. The
  model still agrees with the top's own timing within 0.061 ns on every
  port group (``runs/handoff/hcu_top_r13_liberty_compare.txt``, limit
  0.167 ns). The chip must time the
  block with release 1.1's models. The causes, traced on the first run of
  the ECO (on R12's databases): the input net of a scan output's port
  buffer is driven by a lane, so it got a diode and was routed again, on
  other tracks with other neighbours (``port_buffer_scan_out_6__net``:
  250 fF before, 102 fF after, at the slow corner), which moved that scan
  output's clock-to-output by up to 0.52 ns; and the clock nets beside
  the rerouted nets gained or lost up to 6 fF of coupling, which moved the
  mean clock arrival of ``core_clk`` by 6.5 ps and with it every
  ``core_clk`` port arc by up to about 10 ps. The scan inputs' and
  ``scan_en``'s checks moved by up to 84 ps; their paths were not traced.
- **What the chip must redo.** Take the new GDS (``hcu_top.gds``), the new
  LVS netlist (``hcu_top_lvs.v``, which lists the diodes), the new SPEF
  and the new timing models, and run its DRC, LVS, antenna check and
  timing again with the block in place. Placement, pins, abstract and
  constraints stay as they were.

Release 1.2 against release 1.0
-------------------------------

Release 1.2 makes the same ECO on release 1.0's final top, but keeps every
net's released wire and joins each diode to its gate by a short stub,
routed on its own and merged into the gate's net; the router then repairs
what the stubs break. Against release 1.0, in R16:

- **What changed.** 134 diodes on 133 nets in two rounds ``sg13g2_antennanp`` diodes on 133
  lane-driven nets, on fill cells as in release 1.1. 172 nets have
  changed wires: the 133, which keep their released wire and gain
  the stub, and 39 others that the repair routed again beside the
  stubs, where a stub broke a spacing or cut rule (one clock net,
  ``clknet_0_gated_clock_58``, among them). Sign-off's ``frozen`` check:
  0 changes in ports, pins, pin order, outline, logic, clock tree and
  placement; 0 logic cells added, removed, resized or moved; 171
  nets rerouted by its own count.
- **Ports.** The LEF's pins, the outline and the constraints are release
  1.0's.
- **Timing models.** Release 1.0's pins and arcs; values moved by at most
  9.1 ps at the slow corner (``scan_en``'s setup against ``core_clk``), 5.3 ps at the typical
  and 3.0 ps at the fast corner
  (``runs/handoff/hcu_top_r16_release_compare.txt``). The largest moves
  follow the clock: the clock trunk's nets keep their wires but gained
  0.9 to 2.4 fF of coupling from the stubs and the rerouted nets beside
  them, and the lanes' clock pins are reached 7 ps later at the slow
  corner (traced in R15), which moves the ``core_clk`` clock-tree arcs and
  the port arcs timed against that clock. The model agrees with the top's
  own timing within 0.061 ns on every port group
  (``runs/handoff/hcu_top_r16_liberty_compare.txt``).
- **What the chip must redo.** A chip that integrates release 1.0 or 1.1
  takes the new GDS, LVS netlist (which lists the diodes), SPEF and timing
  models, and runs its DRC, LVS, antenna check and timing again with the
  block in place. Placement, pins, abstract and constraints stay as they
  were.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
(in releases 1.1 and 1.2 the top's was the antenna ECO's; on main it is the
top's own final database) into
``build/handoff/hcu_lane/`` and ``build/handoff/hcu_top/``, and then
reads every view back with the tool that consumes it. Each level's folder
contains:

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Notes
   * - Layout
     - ``LEVEL.gds``
     - The top's GDS contains the lanes' layouts.
   * - Abstract
     - ``LEVEL.lef``
     - Every layer the block uses is blocked whole. Signal pins carry
       ``ANTENNAGATEAREA`` (inputs) and ``ANTENNADIFFAREA`` (outputs), and
       ``VDD`` and ``VSS`` are the TopMetal1 straps. The lane leaves
       TopMetal1 unblocked, because it carries only the straps.
   * - Timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Each corner is written in a session of its own, so the fast model
       keeps its own clock-to-output times. The setup and hold values of
       the inputs are computed again with the constraints' 5% derates,
       which ``write_timing_model`` leaves out, because the chip derates
       a model's delay arcs but never its checks.
   * - Netlists
     - ``LEVEL.v``, ``LEVEL_lvs.v``
     - The logical netlist has no fill, decap or antenna cells. The LVS
       netlist has every cell and the supply pins.
   * - Parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - One extraction, with the capacitance unit scaled by 1.12, 1.0 and
       0.88 as sign-off scales it.
   * - Constraints
     - ``LEVEL_MODE_CORNER.sdc``, ``LEVEL_MODE_inner.sdc``
     - One file for each mode (``func``, ``shift``) and corner, and the
       exceptions on pins inside the block for each mode.

The corners are those of the kit's Liberty: slow at 1.08 V and 125 C,
typical at 1.20 V and 25 C, fast at 1.32 V and -40 C (the SRAMs' fast view
is at -55 C).

The project's own constraints count each port budget from the register
whose clock arrives nearest the mean arrival of its clock's registers. The
hand-off constraints give the same budgets as plain numbers that count from
the clock's edge at the block's clock pin, so they need no helper script.
Each number is the budget plus the reference register's clock arrival for
an input, and the budget less it for an output, taking the late arrival for
``-max`` and the early one for ``-min``. A comment above each group gives
the budget, the register and its arrivals. For example, in the top's
functional constraints at the slow corner ``out_ready`` gets
``-max 11.6067``, which is the 5.4 ns budget plus the 6.2067 ns late clock
arrival at ``u_merge/beat_valid`` (run R12's hand-off views). The numbers
differ between corners, so the constraints of the corner being timed must
be read. The link clocks of the top reach no register of the top's own, and
their budgets count from the clock's edge as written.

With the timing models, the corner's constraints are read alone. To time a
netlist, the inner exceptions are read after them. The SPEF names the
antenna diodes, so it belongs to the LVS netlist; OpenSTA then reports the
supply pins of every cell as not found, which is expected.

The read-back fails on any tool error or warning that is not expected, on
a constraint whose object matches nothing, and on a Liberty pin or arc that
the LEF or the netlist lacks. It also times the LVS netlist with the SPEF
and the hand-off constraints and compares every port's worst slack with
the project's own constraints on the final database, which must agree
within 1 ps. ``make handoff-selftest`` shows the read-back failing on a lane
abstract without the pin ``bist_mode`` and on constraints that name a port
``scan_enable``.

The top's timing models are compared with the top's own timing on the port
paths. The slow model is timed alone for setup and the fast one for hold,
with the hand-off constraints, against the top's netlist with the lanes'
timing models, sign-off's parasitics and the project's constraints. Every
group must agree within 2% of its clock's period. The table is written to
``build/handoff/hcu_top/liberty_compare.txt``.

Given the folder of an earlier release's views (``PREVIOUS_VIEWS``), each
level's LEF pins and shapes and Liberty pins, arcs and values are compared
with that release's (``flow/handoff/release_compare.py``). The comparison
fails on any difference in pins, shapes or arcs, and lists every moved
value. ``make handoff-selftest`` also shows it failing on a pin shape moved
by 0.2 um and on a hold constraint moved by 10 ps. In R16 (release 1.2,
whose build also wrote the views of release 1.0's top beside its own) the
views of both levels and their read-back pass, and the top's Liberty is
within 0.061 ns of its own timing on every port group. Against release
1.0's views from the same build, the top's LEF has the same 392 pins and
774 shapes, and each Liberty model the same 392 pins and 614 arcs, with
542 values moved at the slow corner by at most 9.1 ps. Writing both
levels' views and release 1.0's top views took 717 s, and reading them
back 181 s (R16). No views were written on main since R16.

Known weaknesses
----------------

These are the known weaknesses of release 1.2. Each figure names the run
that gave it.

- Density rules and metal fill, power at the slow and fast corners, and
  ATPG or fault coverage were not run. The section *What the chip must
  still do* says what the chip takes over.
- The output rate is exactly 240.00 Mhit/s in the workload run, with no
  margin. One idle output cycle in the 10 us window would read 239.8.
- Four mutants survive the bench in R16's sign-off runs, the same four as
  in R12's, R13's and the runs of 2026-12-21 (the top's two at both tops'
  runs). None of them changes what the top's ports show.

  - Lane 7 changes only what a command code other than 01 and 10 does, and
    the top sends no other code.
  - Lane 29 matters only when a command starts before the last piece of a
    write, and the top sends the five pieces of a write back to back.
  - Top 6 marks a ``COEF_VALID`` write as a flag command in the decoder's
    data state instead of at execution. The mark is read only after
    execution of the same packet, and every header clears it.
  - Top 111 lets the merge take hits during BIST. BIST starts only with
    every lane drained and disabled and the merge idle, and it refuses
    ``CTRL`` writes, so no hit reaches a lane queue.

- Coverage in R16 leaves three points open, as in R12, R13 and the runs of
  2026-12-21. The lane's BIST abort, when ``bist_mode`` falls mid-march,
  and a command piece without its start piece can't be reached from the
  top, which holds ``bist_mode`` until every lane is done and sends whole
  commands. A 16-bit event counter saturating at 65,535 needs about 0.8 ms
  of link words, which is too long for the bench.
- A rebuild of the top lands on one of at least two layouts. Rebuilds from
  a clean checkout gave setup slacks before the ECO of +0.284356 ns (R11, a
  rebuild of 27d7525, R14 and R16) and +0.284745 ns (R12, R13). The ECO
  passes on either layout, and the fourth decimal of a top figure holds
  only for the run that gave it. R12's slacks differ from R11's on the same
  inputs (hold +0.052658 ns against +0.052802 ns, and ``core_clk``'s late
  arrival at the reference register by 0.1 ps), while every other figure,
  the routing's violation counts and the layout picture are the same, and
  the lane rebuilt exactly. Sign-off repeats on one database, so the top's
  layouts differ. The top's second ECO, run twice from the same database
  on one machine at four threads, routed its hold phase's 2 nets with
  different global-route guides (185,033 and 185,029) and wrote different
  layouts with the same final slacks, so that stage does not repeat
  exactly. R11's databases were lost with its machine, and where R11 and
  R12 part was not found. R13 rebuilt release 1.0's layouts from a clean
  checkout and landed on R12's exactly (the same final DEF at both
  levels), while a rebuild of 27d7525 reported with the request for
  release 1.1 landed on R11's slacks. What decides between the two was not
  found. The antenna ECO repeated exactly on R12's databases and R13's
  (the same diodes, nets and slacks). R14 and R16 landed on R11's layout
  (the same final top DEF), and R16's ECO wrote the same final DEF, byte
  for byte, as the same scripts had written by hand on R14's databases.
- The stricter antenna deck stands in for a check that sign-off can't make
  (see *What the chip must still do*). It is the project's own check, not
  sign-off's.
- Release 1.2's ECO keeps every net's wire, but its timing models still
  move against release 1.0's, by at most 9.1 ps at the slow corner
  (``scan_en``'s setup against ``core_clk``), 8.5 ps on the ``core_clk``
  clock-tree arcs and under 6.5 ps elsewhere (R16). A chip that integrates
  release 1.0 or 1.1 must time the block again with release 1.2's models.
  The clock trunk's nets keep their wires but gained 0.9 to 2.4 fF of
  coupling from the stubs and from the nets that the repair routed again
  beside them, so the lanes' clock pins are reached 7 ps later (traced in
  R15). One clock net, ``clknet_0_gated_clock_58``, is among the 39 nets
  routed again. Release 1.1's ECO routed every touched net again, and its
  models moved by up to 0.52 ns (R13).
- The antenna joins' diodes stand where a join below Metal3 could be
  drawn, not always next to their gate: in R23's lane, 11 of the 65 diodes
  have their via more than 10 um from the gate's pin (largest 38.0 um), the
  longest drawn join is 33.7 um of Metal2, and 15 nets lost their wires to
  make room for joins and were routed again (listed in
  ``build/pnr/hcu_lane/joins/reports/join.txt``).
- The antenna joins judge a gate by their own estimate of the stricter
  deck's figure, which ran 2% over the deck where both were read (206.6
  against 201.9). A gate estimated between 150 and 180 that finds no place
  for a diode is left and listed (none in R23's lane). The stricter deck
  on the final GDS stays the judge. The antenna margin report, which gives
  how close the gates come under the deck, was not run on R23.
- Every flop without a reset gets its own tie cell, about 4,770 in the
  lane.
- The rebuilt lane's clock tree takes 1,712 buffers and spreads its
  registers' arrivals over 0.68 ns at the slow corner (R09).
- The rebuilt lane's clock tree reaches its registers 3.04 ns after the pin
  on average at the slow corner (R09), which the top's tree must match
  with its own registers.
- The top's clock trunk balances its branches with 974 delay buffers at
  the branch heads (about 23,000 um2 and their clock power), and the clock
  gates are cloned once per 228 um segment (97 clones), so each gate's
  enable runs the length of its registers' span (R07).
- Flat timing differed from sign-off by about 1 ps a clock stage, and
  failed R08's top at the slow corner (setup -0.054 ns, ``out_ready`` into
  ``u_out/out_data[118]``). The cause was the project's Liberty, cut from
  the kit's own revision, whose pins carry capacitance ranges that OpenSTA
  reads as about 0.5 fF more on late paths and less on early ones, while
  sign-off reads the flow platform's revision (R09). The views are now cut
  from sign-off's Liberty, and on R12 flat timing and sign-off give the
  same worst setup slack, +0.285 ns.
- The top's ``out_ready`` paths have a narrow window. 2.93 ns of the period
  are left after the input budget, less uncertainty, setup time and about
  0.55 ns of derate on unshared clock paths, for the port buffer, a fanout
  of 260 and two or three gates. With the output registers in their region
  at the pins they pass with +0.285 ns (R12), and +0.284 ns after the
  antenna ECO (R13), the top's worst setup path.
- The top's detailed routing spends most of its time in antenna repair
  rounds. On R11's first build one worker's set-up in the first round ran
  on one thread for about 50 minutes, and the cause inside the router was
  not found. On R11's second build (another machine) the whole stage took
  3,269 s, on R12 3,363 s and on R13 3,573 s (beside other runs), with no
  stall.
- The output region's group holds every cell that placement puts in the
  gap between the middle SRAMs, since the detailed placer keeps all others
  out of a region. The region takes only the rows that end at the SRAMs'
  halos and is made after the first legalization. A region cutting through
  the band's full-width rows made the detailed placer fall back to packing
  the group to the region's edges, which left a hole in the gap and slowed
  routing to eleven iterations (R10, with the cause and trials in R11).
- The lane's views get their input checks from ``write_block_model``,
  which leaves input hold up to 0.034 ns optimistic on single ports
  (``link_data[27]``) against the lane's netlist, and the reset inputs
  about 1.3 ns optimistic on setup, since a model can't express their
  ``set_max_delay -ignore_clock_latency`` (R10). Flat timing and sign-off's
  reset checks time those paths in full.
- Wire estimates before routing take the platform's per-layer values with
  sign-off's capacitance factors, not values fitted to the kit's
  extraction.
- The physical stages of both levels share their scripts, so an edit made
  for one level also remakes the other's stages from that script on.
