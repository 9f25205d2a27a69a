Integration notes
=================

``hcu_top`` is delivered as a hard block with its GDS, LEF abstract, Liberty
views at the slow, typical and fast corners, the final netlist, SPEF and the
SDC of each mode. The notes below are what the chip needs to know beyond
*Leopon-HCU interface and behaviour*.

Placement and pins
------------------

The outline is a 1.6:1 rectangle. Links enter on the south edge, with the
pins of link k below lane k, lane 0 at the west end. The calibrated-hit port
sits at the centre of the north edge, the configuration port and
``core_clk``/``core_rst_n`` on the west edge, and the test ports on the east
edge. The deserializers should sit against the south edge and the frame
builder's input stage as close as possible to the north edge, because the
output budgets leave 2.7 ns inside the block.

Power
-----

The block's supply pins are its TopMetal1 straps (VDD and VSS). TopMetal2 is
left free for the chip's grid, which joins the straps with vias from
TopMetal2. The block uses 1.0% of static IR drop at its own level and its
lanes 2.0%, so the chip grid must stay within what is left of its budget down
to the TopMetal1 straps.

Clocks and resets
-----------------

``core_clk`` (120 MHz) and the four link clocks (80 MHz) are asynchronous to
each other. Each link clock must come from its own deserializer. Every reset
is asynchronous to assert and is released inside the block through a
synchronizer, so the chip may release resets in any order. A core reset holds
the link inputs off, so the deserializers can run during it.

``core_clk``'s insertion delay inside the top, from its pin to the clock
pins of its registers, averages 5.91 ns at the slow corner, 3.65 ns at the
typical one and 2.43 ns at the fast one (run R11, the reference register's
comment in each corner's hand-off constraints, with the derates: 6.21 ns
late and 5.62 ns early at the slow corner). The port budgets count from
the clock's edge at the pin, with this delay already in their numbers, so
the chip's clock tree balances the block as one sink at its ``core_clk``
pin, and the chip's registers that talk to the block's ports meet the
hand-off constraints' numbers as written.

Timing at the ports
-------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Delay allowed outside the block
   * - ``link<k>_data``, ``link<k>_valid`` (on ``link<k>_clk``)
     - 5.6 ns input
   * - ``cfg_in_*``, ``cfg_out_*``
     - 3.3 ns input and output
   * - ``out_data``, ``out_valid``, ``out_ready``
     - 5.4 ns output and input
   * - every other port
     - 40% of the period

Test
----

In functional operation ``scan_en`` and ``test_mode`` must be held low. Scan
shift runs at 25 MHz with ``test_mode`` high, which bypasses the reset
synchronizers. Chains 0 to 3 run on ``core_clk``, chains 4 to 7 on the link
clocks of lanes 0 to 3.

BIST is started by a configuration packet and covers all 20 SRAMs. It is
destructive: the host reloads the coefficients afterwards and sets
``COEF_VALID``.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/hcu_lane/`` and ``build/handoff/hcu_top/``, and then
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
``-max 11.6066``, which is the 5.4 ns budget plus the 6.2066 ns late clock
arrival at ``u_merge/beat_valid`` (run R11's hand-off views). The numbers differ between corners, so
the constraints of the corner being timed must be read. The link clocks of
the top reach no register of the top's own, and their budgets count from the
clock's edge as written.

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
