R20: diodes at the two lane gates over the stricter antenna deck
================================================================

R19's own checks failed only the stricter antenna deck, at two lane flops
(``u_walk/hold[6].p0_q[6]`` at 201.1 and ``u_energy/side[13].q[24]`` at
200.2, against 200). The kit's deck and the router count a driver that
only a higher metal joins as protection, and the stricter deck does not.
The lane's hold ECO stage now puts a diode beside each gate listed in
``flow/hcu_lane/antenna_gates.txt``, with every other cell locked, and
routes only those nets again (4bd4519). The marker lies between the D and
scan-data pins of each flop, so both pins got one: four diodes.

The stricter deck then passes on the lane's GDS even with the four diodes
taken out of it (``flow/checks/strip_diodes.py``), so it was the new
routes of the four nets, not the diodes' diffusion, that brought the two
gates under 200. The diodes stay, as the stage that made those routes
placed them.

R20 ran in R19's build folder at 4bd4519, from the lane's hold ECO on.
The stage placed the four diodes with 0 router and 0 antenna violations.
The lane's LEF did not change, but its Liberty views moved by about
0.03 ps (the slow view's area by 0.125 um2), and the top's stages depend on
them by date, so the top was built again from its floorplan. Its detailed
route gave the same summary as R19's (setup -0.714 ns and hold -0.277 ns
before the ECOs, 0 violations).

Results
-------

Sign-off (``runs/signoff/NAME_r20.txt``), one run of each configuration
on the final layouts:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - ``power_mw``, cell area, setup, hold
   * - ``hcu_lane``
     - ``SIGNOFF OPEN``, 28 checks pass, the setup goal pending
     - 17.858 mW, 537,454 um2, +0.083256 ns (shift mode), +0.04095 ns
   * - ``hcu_top``
     - ``SIGNOFF OPEN``, 29 checks pass, ``levels`` open through the lane
     - 98.270 mW, 407,797 um2, +0.307202 ns, +0.062872 ns
   * - ``hcu_top_antenna``
     - ``SIGNOFF OPEN``, 30 checks pass, ``levels`` open through the lane
     - 98.270 mW, 407,922 um2, +0.307202 ns, +0.062877 ns

The top's figures, its ECO reports and its antenna ECO (23 diodes, 26 nets
rerouted) are R19's to the last digit, so the rebuilt top landed on R19's
layout. The lane gained 21 um2.

``make signoff`` at the end, with every stage and sign-off run up to
date, ran the own checks (``runs/signoff/own_checks_r20.txt``). Every one
passes, the stricter antenna deck included:

.. code-block:: text

   PASS  strict antenna hcu_lane: 36 markers, 0 at gates of the project's own logic, 36 inside kit SRAM layouts
   PASS  strict antenna hcu_top: 56 markers, 0 at gates of the project's own logic, 56 inside kit SRAM layouts
   PASS  strict antenna self-test: the lane's GDS without its port diodes fails at gates of own logic:
   FAIL  strict antenna hcu_lane: 179 markers, 143 at gates of the project's own logic, 36 inside kit SRAM layouts

The power and structure reports were not run again for R20. The structure
report ran within the own checks (ties 616 and 431, pending, the rest
met). The power report's figures are R19's, from layouts that differ from
R20's by the four diodes and routes.

Self-test of the stricter deck
------------------------------

Its failing input was the top before its antenna ECO, written for release
1.0's two hold buffers. In R19 that GDS failed only through the lane's two
gates, and with them mended it would pass. The self-test now strips the
93 diodes that global routing puts beside the gates of the lane's input
ports from a copy of the lane's GDS (e3f9e58). That copy fails at 143
markers on own logic (179 in all), and the lane's own GDS passes.

