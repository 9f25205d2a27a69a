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
