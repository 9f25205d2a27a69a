R21: coefficient commands no longer wait behind hits, both levels rebuilt
=========================================================================

A coefficient command entered a lane's pipeline only at an advance with no
decoded hit. At the link ceiling with a slow output (``out_ready`` high one
cycle in twelve, three hits and an error word in every four link words),
the FIFO filled and then held only hits, since every error word found it
full. The decoder then held a hit at every advance, the command never
entered while the lane kept moving, its credit did not come back, and the
next write to that lane was answered with error 4 after 4,096 cycles.

The fix (e945f3b) pauses the FIFO read and the decoder's take for one
advance while a command waits with a decoded hit ahead of it. The hit
issues at that advance and the command at the next one, so a command
enters at the first or second cycle in which the lane is not stalled,
whatever the FIFO holds. The bench test ``command_starvation`` (498438e)
drives this case at the top's ports over 16 offsets of the link pattern
against the ``out_ready`` pattern. On 22451e6's RTL it fails at offset 2:

.. code-block:: text

   BENCH FAIL at 657612.195 ns: offset 2: write to lane 0 pixel 602 answered with error 4 after 4099 cycles, while 688 hits of lane 0 came out; the write to pixel 277 ahead of it did not return its credit

On the new RTL it passes at every offset, the decoder taking the command
76 to 119 cycles after the second write, and the other bench runs pass.

The same run also took the lane's setup goal. R19 and R20 left one
shift-mode path at +0.083 ns against the goal of +0.100 ns: ``core_rst_n``,
which test mode takes past the reset synchronizer, into
``u_fifo/read_bin[0]``'s recovery check under the 5.0 ns reset bound. The
functional SDC holds ``test_mode`` at 0, so the back end never timed that
path. It now leaves ``test_mode`` free, with its own paths false, when
``SDC_TEST_MODE_FREE`` is set, which the back end's session does for every
stage after placement and the view and hand-off scripts undo (a7258c4).
On R20's lane database the flow then read the same path at +0.08 ns.

Both levels were built again in R20's build folder, from synthesis on, at
four threads (a7258c4 for the stages; the later commits up to 896dcac
change only the bench, documents and ``signoff/pending``). ``make
signoff`` at 896dcac then ran sign-off on the top and the top after its
antenna ECO, and the own checks. The lane's sign-off had run at the same
inputs just before and was kept.

Results
-------

Sign-off (``runs/signoff/NAME_r21.txt``), one run of each configuration:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - ``power_mw``, cell area, setup, hold
   * - ``hcu_lane``
     - ``SIGNOFF PASS``, 29 checks pass
     - 17.801 mW, 535,595 um2, +0.246349 ns (shift mode), +0.050618 ns
   * - ``hcu_top``
     - ``SIGNOFF PASS``, 30 checks pass
     - 98.079 mW, 409,211 um2, +0.297621 ns, +0.050224 ns
   * - ``hcu_top_antenna``
     - ``SIGNOFF PASS``, 31 checks pass
     - 98.078 mW, 409,374 um2, +0.297712 ns, +0.050187 ns

Against R20:

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
     - R21
   * - Lane setup slack, goal +0.100 ns
     - +0.083 ns (shift mode)
     - +0.246 ns (shift mode, ``core_rst_n`` to ``u_energy/valid[10]``)
   * - Lane hold slack
     - +0.041 ns
     - +0.051 ns
   * - Lane cells after synthesis
     - 19,271
     - 19,328
   * - Lane cell area
     - 537,454 um2
     - 535,595 um2
   * - Lane ``power_mw``
     - 17.858
     - 17.801
   * - Top setup and hold slack
     - +0.307 and +0.063 ns
     - +0.298 and +0.050 ns
   * - Top cell area, after the antenna ECO
     - 407,922 um2
     - 409,374 um2
   * - Top ``power_mw``
     - 98.270
     - 98.078
   * - Antenna ECO diodes on lane-driven nets
     - 23
     - 30

The mutants surviving are the same as R20's: lane 7 and 29, top 6.

Back end
--------

The lane's LEF changed only in the antenna gate areas of some pins, and its
Liberty views with its timing, so the top was built again from its
floorplan. The lane's detailed route took 32 minutes. The top's took 78
minutes against 31 in R20: after the first antenna round (34 diodes) the
router's third iteration worked on guide tiles with 76 violations, and one
worker ran alone for about an hour before it ended with none. The cause
inside the router was not looked into. The top's first ECO left setup at
-0.074 ns on the core reset tree (``_09_``, a NAND2 driving 0.278 pF), and
the second ECO's drive step brought it to +0.295 ns, as in R20.

Stage times at four threads: lane synthesis to views 54 minutes, top
synthesis to GDS 146 minutes (ECO 30 and 31), antenna ECO 8 minutes.

Own checks
----------

``make signoff`` ran the own checks after sign-off
(``runs/signoff/own_checks_r21.txt``). All pass but the stricter antenna
deck, which fails at one gate of the top:

.. code-block:: text

   own logic  Ant.b_Metal2 ratio 233.1 at (3541.97, 2003.99) in hcu_top, gate of u_port3/hold10330 (sg13g2_dlygate4sd1_1)
   FAIL strict antenna hcu_top: 48 markers, 12 at gates of the project's own logic, 36 inside kit SRAM layouts
   PASS strict antenna hcu_lane: 36 markers, 0 at gates of the project's own logic, 36 inside kit SRAM layouts

The gate is a hold delay cell of the top's second ECO, on the lane-driven
net ``lane_hit_data[241]``. The antenna ECO gave it a diode of its own
(``antenna_eco_diode_16``, about 5 um away) on a stub that is meant to
join the gate at Metal2 or below, yet the deck still counts 233.1 from
Metal2 up, as if the diode joined above. How the stub was routed was not
looked into. One attempt to list the gate for a second diode in the ECO's
first round (7e397a1) stopped the ECO, since that diode went onto the stub
of the first, which then routed no wire, and it was reverted (81ef6cc);
the antenna ECO was run again at 81ef6cc. Its database is byte-identical
to the one signed off and checked before. Its GDS has another hash; the
first GDS was gone by then, so the difference was not looked at (the GDS
writer stamps the time of writing, which would give one). Sign-off ran
again on ``hcu_top_antenna`` with the new GDS and passed again with the same figures (31 checks, ``runs/signoff/hcu_top_antenna_r21.txt`` is this run's).
The own checks were not run again on it. The kit's deck and sign-off's
antenna check pass the gate. The miss stays listed.

The structure report gives the same ties as R19 (616 and 431, pending)
and meets the rest: 876 lane clock buffers, ``core_clk`` insertion mean
2.083 ns and spread 0.307 ns, ``link_clk`` 1.179 and 0.109 ns, 23
balancing buffers at the top. Flat timing: +0.298 and +0.094 ns at the
slow corner, +1.745 and +0.022 ns at the fast one.

Not run for R21: the power report and the hand-off views with their
comparison against release 1.2, and no second build has shown that R21's
layouts repeat.
