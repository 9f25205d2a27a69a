R23: antenna joins at both levels, SRAM gates in the stricter deck
===================================================================

R22's layouts gave ``SIGNOFF PASS`` at all three configurations and passed
the stricter antenna deck as the project ran it, yet both levels broke the
kit's antenna rule in the GDS:

- the lane at ``u_banks/u_bank3/u_macro/A_ADDR[7]`` (net
  ``u_banks/net7320``), 236 on Metal2 against 200, a gate inside the SRAM;
- the top before its ECO at ``u_port3/hold10330/A`` (net
  ``lane_hit_data[241]``), 234 on Metal2.

Both passed every test in CI, and the own check missed them for two
reasons. It let every marker inside a kit SRAM layout pass as the kit's
drawing, while the deck marks no gate at all on either SRAM master run
alone, so each such marker is the project's wire on an SRAM input. And it
read only the top after its ECO, while ``hcu_top`` signs off the top's own
final GDS, whose hold buffers on lane-driven nets had no diode.

Cause
-----

An SRAM input's own wire takes up to 41% of the limit
(``ANTENNAMAXAREACAR`` 62.7 on the lane's bank, 82.4 on the top's), which
``check_antennas`` does not add, so the router's repair left SRAM inputs at
up to 173 of its own count that the deck read as 236. The top's hold
buffers were added after global routing had put the lane diodes in, and
only the ECO gave them diodes. And the router's count at ordinary gates can
come out under the deck's: on this run's lane, before the new stage, the
deck found 201.9 at ``u_banks/_205_/A1`` (a mux on ``captured[252]``),
which ``check_antennas`` passed.

Mend
----

Global routing puts a diode in line with each SRAM input that logic drives
(612 in the lane, 440 at the top) and, at the top, beside each gate that an
input port drives (the lane already had them). Each level then ends with a
new stage after fill, the antenna joins (``flow/backend/antenna_joins.tcl``,
the top ECO's machinery made level-neutral), which judges every gate and
every SRAM input layer by layer as the stricter deck does and draws a
diode onto the Metal2 of each one that needs it. The design plan
(*Antenna protection*) gives the rule. The top's antenna ECO runs the same
stage once more on the top's final database. The stricter deck now fails
a marker inside an SRAM unless the SRAM's own layout has it, and reads the
top before its ECO as well as after it. The estimate runs a little over
the deck: 206.6 against the deck's 201.9 at ``u_banks/_205_/A1``.

The mutant that the issue also named (``pieces_left != 3'd1`` in
``lane_ctrl``) is caught by a new sequence in ``coef_update``: three
coefficient writes in a row to one lane's hot pixels, at each of the six
phases of the link's hit pattern. CI's known-mutant check applies the
fault to a copy of the design and passes only if ``coef_update`` fails
(it does, in 72 s; a comment-only patch fails the check).

What the run met on the way
---------------------------

The build ran from a clean build folder, with back-end sessions at eight
threads (``BACKEND_THREADS``; ``build/stage_times.txt`` prints
``NUM_CORES``, 4, in its thread column). Each fault below stopped or
failed a stage, was mended in the scripts and the stage run again:

- Judging only SRAM inputs, ports and block outputs, the lane's joins gave
  5 diodes and the deck still found ``u_banks/_205_/A1`` at 201.9. Every
  gate is now a target.
- With the target's own gate area as the divisor, 129 of the lane's gates
  came out over 150; divided by all the gates that the metal joins, as the
  deck does, 58.
- Pieces were found by comparing every pair of boxes, and an upright
  corridor trunk has thousands: a diode took up to 25 s. The boxes are now
  swept along the longer side of the net's extent.
- ``corridor_entry_372_1/A`` (150.7) found no place for a diode within
  80 um in the corridor. A target up to 180 may now be left, and is listed.
- The router's repair left the second join of a round on ``u_banks/_028_``
  and ``corridor_trunk_125``, and at the top on ``lane_hit_data[65]``,
  unjoined (DRT-0206). All three joins met a wire within its end
  extension; joins now meet a wire on its centre line, and a net takes one
  diode a round. A net that the router still leaves unjoined loses its
  wire and is routed again once (not needed in this run).
- A fill cell already taken by a diode was read again and crashed the
  session at the top. Taken fill cells are now skipped.
- The lane's first sign-off run failed ``clocks``: 155.42 ps of slew at
  ``u_energy/side[13].q[42]$_DFF_P_/CLK`` at the typical corner, against
  150. That register lay at x 358 um, clustered with six of its gate's
  registers at x 800 um, so its first-level clock net had 440 um of wire.
  A first-level register cluster now spans at most 150 um, and the lane
  was built again from its clock tree.
- The top's joins found 234 gates that reach a port or a lane pin with no
  diffusion, 211 of them the top's own input gates, and no place for a
  diode beside ``port_buffer_cfg_in_data_5_``. The top's global routing now
  puts a diode beside each of them, and the top was built again from its
  global routing.
- With those diodes, four gates of the top's ports (``cfg_in_data`` 12,
  15, 16 and 21) still joined their port through Metal4 with no diffusion
  and found no place for a diode within 80 um. The wire beyond a top port
  is the chip's and lies in no layout here, so such a gate is now left and
  listed (53ccd91). A lane port's gates must still have one.
- In the top's second round, ``u_out/_3568_/A2``, which ``check_antennas``
  named after the first round's repair, found no place for a drawn diode.
  The repair session now runs the router's own antenna repair, with the
  fill taken out and put back, where ``check_antennas`` still finds a gate
  (671381c).

The later changes to the joins (53ccd91, 671381c) act only on the top's
ports and on gates that ``check_antennas`` names, neither of which the
lane's run met. The lane's final layout from 7b51faa was therefore kept:
its products were marked up to date by hand (``touch``) instead of being
built again, and its sign-off run stands. Its joins folder, with the
report quoted below, was emptied when a later ``make`` started the stage
and was stopped; the lines below are from that report as the run wrote it.

The lane
--------

The lane's antenna joins (``build/pnr/hcu_lane/joins/reports/join.txt``):

.. code-block:: text

   round 1: 58607 targets, every gate and SRAM input
   round 1: 70 of them need a diode, 5 whose metal joins a block's pin or a port with no diffusion and 65 over a ratio of 150.0
   diodes placed 65, widest search 40.0 um; 7 joined by a path on the Metal2 grid where no join of one crossing was free
   round 1, the router's repair on the joined nets: router violations 0, check_antennas violations 0
   round 1: 65 diodes checked, 2 joined to their gates only above Metal2 after the router
   round 1: of 58607 targets, 0 over a ratio of 150.0 or joining a pin or port with no diffusion after the router, 0 of them over 180.0 or at a pin or port
   nets whose wires changed 92: 65 that got 65 diodes, 27 others whose wires the first session took for a join or the repair routed again; 22935 nets keep their starting wires

The five targets left to the next round by the one-diode rule needed none
once their nets were routed, so one round sufficed.

.. list-table::
   :header-rows: 1

   * - Lane
     - R21
     - R23
   * - Sign-off
     - ``SIGNOFF PASS``, 29 checks
     - ``SIGNOFF PASS``, 29 checks
   * - Setup, hold (ns)
     - +0.271, +0.051
     - +0.332, +0.056
   * - ``power_mw``, ``cell_area_um2``
     - 17.801, 535,595
     - 18.041, 543,740
   * - Stricter deck, markers
     - 36 inside SRAMs (R22's own-check record), which now fail
     - 0
   * - Clock cells
     - 876
     - 984

The top
-------

The top's antenna joins (``build/pnr/hcu_top/joins/reports/join.txt``),
two rounds:

.. code-block:: text

   round 1: 41940 targets, every gate and SRAM input
   round 1: 94 of them need a diode, 28 whose metal joins a block's pin or a port with no diffusion and 66 over a ratio of 150.0
   diodes placed 71, widest search 40.0 um; 15 joined by a path on the Metal2 grid where no join of one crossing was free
   round 1, the router's repair on the joined nets: router violations 0, check_antennas violations 1
   round 1, the router's own antenna repair: router violations 0, check_antennas violations 0
   round 1: of 41940 targets, 6 over a ratio of 150.0 or joining a pin or port with no diffusion after the router, 0 of them over 180.0 or at a pin or port
   round 2: 6 of them need a diode, 4 whose metal joins a block's pin or a port with no diffusion and 2 over a ratio of 150.0
   round 2, the router's repair on the joined nets: router violations 0, check_antennas violations 0
   round 2: of 41940 targets, 4 over a ratio of 150.0 or joining a pin or port with no diffusion after the router, 0 of them over 180.0 or at a pin or port
   nets whose wires changed 173: 72 that got 73 diodes, 101 others whose wires the first session took for a join or the repair routed again; 17201 nets keep their starting wires
   after: worst setup 0.346248 ns, worst hold 0.056808 ns (sign-off's corner capacitance)

The four targets left are the gates of ``cfg_in_data`` 12, 15, 16 and 21,
whose metal joins their port through Metal4 with no diffusion: the chip's
wire into those ports adds to their ratio. Note that the summary line
"targets under a ratio of 180.0 left without a diode" counts these port
gates too. The longest drawn join is a Metal2 path of 187.08 um, and
19 of the 71 first-round diodes have their via more than 10 um from the
gate's pin (largest 64.6 um); 40 nets lost their wires in round 1 for the
paths, and 8 in round 2.

The top's antenna ECO then ran the joins once more on the top's final
database: 4 targets in need (the same port gates), no diode placed, no
wire changed, and the router not run.

Sign-off and the stricter deck
------------------------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Sign-off
     - Setup, hold (ns)
     - ``power_mw``, ``cell_area_um2``
     - Stricter deck
   * - ``hcu_lane``
     - ``SIGNOFF PASS``, 29 checks
     - +0.332, +0.056
     - 18.041, 543,740
     - 0 markers
   * - ``hcu_top``
     - ``SIGNOFF PASS``, 30 checks
     - +0.346, +0.062
     - 99.101, 413,262
     - 0 markers
   * - ``hcu_top_antenna``
     - ``SIGNOFF FAIL``: 29 passed, ``frozen`` and ``goals`` failed
     - +0.346, +0.062
     - 99.101, 413,262
     - 0 markers

``hcu_top_antenna`` fails because its ECO had nothing to do:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 3 s
           error run: frozen.start is the final layout itself
   ERROR goals        7 of 12 items passed, 0 s
           error nets_rerouted: this run measured no figure nets_rerouted; ...

Sign-off refuses a frozen start that is the final layout itself, and the
goals on the ECO's changes read the figures of that check. With the
antenna joins in the top's own flow, the configuration needs a new start
(the top's filled database before its joins, say, with the joins' own
bound on rerouted nets), which was not built. Excerpts:
``runs/signoff/hcu_lane_r23.txt``, ``hcu_top_r23.txt`` and
``hcu_top_antenna_r23.txt``.

The stricter deck ran by ``flow/checks/strict_antenna.sh`` on each final
GDS, side by side with sign-off:

.. code-block:: text

   PASS  strict antenna hcu_lane: 0 markers, 0 at gates of the project's own logic, 0 at SRAM gates over the SRAM's own layout, 0 the kit's own inside SRAM layouts
   PASS  strict antenna hcu_top: 0 markers, 0 at gates of the project's own logic, 0 at SRAM gates over the SRAM's own layout, 0 the kit's own inside SRAM layouts
   PASS  strict antenna hcu_top_antenna: 0 markers, 0 at gates of the project's own logic, 0 at SRAM gates over the SRAM's own layout, 0 the kit's own inside SRAM layouts

Own checks
----------

``make signoff`` went on to the own checks (``runs/signoff/own_checks_r23.txt``),
and ended failing only on ``hcu_top_antenna``'s sign-off. Every own check
passes: flat timing (slow: setup +0.346 ns,
hold +0.149 ns; fast: setup +1.752 ns, hold +0.060 ns), hold buffers
(lane 0.54%, top 4.00%), cells on clock nets, cell usage at every stage,
floorplan and scan, channels, the IR split (lane 0.051% and 0.056%, top
0.063% and 0.060%), lane latency, scan shift at both levels, the
four-state reset simulation and the reset-domain check. The structure
report passes the lane's clock targets (987 clock buffers; ``core_clk``
insertion 1.975 ns mean, 0.326 ns spread) and the top's 20 balancing
buffers, and reads the two tie targets as open on the pending list. The
stricter deck in the own checks gives the same three verdicts as the runs
by hand above, and fails the lane without its port diodes at 258 markers.

Not run
-------

- The antenna margin report, the hand-off views and power reports, and a
  second build to show that R23 repeats.
