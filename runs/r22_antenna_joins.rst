R22: the top's antenna ECO joins each diode to its gate below Metal3
====================================================================

R21's top after its antenna ECO failed the stricter antenna deck at one gate
of its own logic, ``u_port3/hold10330/A`` (a hold delay cell on the
lane-driven net ``lane_hit_data[241]``), at ratio 233.1 from Metal2 up,
although the ECO had given it a diode, ``antenna_eco_diode_16``, about 5 um
away. So ``make signoff`` failed in its own checks.

Cause
-----

The ECO joined each diode to its gate by a stub: a net of its own, routed by
the detailed router's first pass with route guides on Metal1 and Metal2
only, then merged into the gate's net, and a second router run repaired what
the merged stubs broke. The diodes sit in the gate's row or beside it, so a
join mostly runs along the rows. Metal2 runs upright here and Metal1 is the
cells' own, and the router left the guides and ran the stub along on Metal3.
The stricter deck then counts no diode at the gate's Metal2 and Metal1.

The check that finds this is new (``flow/backend/low_joins.tcl``): a diode
counts as joined when its pin and the gate's pin lie in one piece of the
net's Metal1, Via1 and Metal2 shapes. On R21's databases, with the diodes
and gates taken from the ECO's log:

- after the stub pass (``stubs_1.odb``), 14 of the 30 diodes were joined to
  their gate only above Metal2;
- in the final database, 23 of the 30, ``antenna_eco_diode_16`` at
  ``u_port3/hold10330/A`` among them (its stub ran on Metal3 from x 3542.88
  to 3547.20 um at y 2004.24 um).

So the check fails on that bad input, and the cause was not this one gate:
the router joined most diodes above Metal2, and the deck failed only the
gate whose Metal2 piece (the lane's 73 um Metal2 run up to the gate) was
large enough.

Two tries that kept the router, on R21's database in a scratch folder, did
not mend it:

- Limiting the stub pass to Metal2 (``set_routing_layers -signal
  Metal2-Metal2``) stops the router: DRT-0415, a net already has routes
  (above the limit).
- A Via2 blockage over each stub's guide box during the stub pass: 6 of
  the 30 diodes still joined only above Metal2, the router leaving the
  box to climb, and the pass counted 514 violations against R21's 204.

Mend
----

The ECO now draws each join itself (73432a9): the diode goes where a Via1
on its pin, on a Metal2 track, can reach the piece of the gate's net below
Metal3 by Metal2 that no other net's Metal2 comes within spacing of, and
that Metal2 is written into the gate's net. No stub net, stub routing pass
or merge is left. Where no join along one track or with one crossing is
free, a path on the Metal2 grid is searched, and a signal net in its way
may lose its wire for the repair to route again. The first session stops on
a join that is not below Metal3, and the repair session, after the router,
checks every diode again and stops on any joined only above Metal2. The
design plan (Antenna protection) describes the stage.

Trials on R21's top in a scratch folder, before the run: with joins along
one track only, 22 of the 30 gates found a place; with one crossing of up
to 16 tracks, 27 (the other three pieces are hemmed in by other nets'
Metal2 on every side within reach); with the grid path and its ripping,
30. The repair session on the 27-diode trial reported 0 router
violations, changed no other net, and left all 27 joins below Metal3.

Run
---

At 73432a9, in R21's build folder (the lane and the top before the ECO are
R21's, unchanged), ``make signoff`` ran the antenna ECO again, signed off
``hcu_top_antenna``, kept the passing sign-off runs of ``hcu_lane`` and
``hcu_top`` on their unchanged inputs, and ran every own check.

The ECO (``build/pnr/hcu_top_antenna/reports/antenna_eco.txt``):

.. code-block:: text

   lane-driven nets: 304 gates, 274 with a diode within 10.0 um, 30 nets given diodes
   diodes placed 30, widest search 40.0 um; 3 joined by a path on the Metal2 grid where no join of one crossing was free
   3 nets lose their wires to make room for those paths, for the repair to route again: hit_data\[237\], net8853, u_out/net9044
   diode's via to gate pin centre: median 5.5 um, largest 41.7 um, 10 over 10 um
   drawn Metal2 from each diode's via to its gate's piece: median 2.90 um, longest 41.58 um
   fill cells removed 40, added 65
   30 diodes joined by this stage's own Metal2 and Via1, 0 of them not below Metal3
   round 1, the router's repair on the joined nets: router violations 0, check_antennas violations 0
   round 1: 30 diodes checked, 0 joined to their gates only above Metal2
   nets whose wires changed 33: 30 that got 30 diodes, 3 others whose wires the first session took for a join or the repair routed again; 17314 nets keep their released wires

R21's ECO changed 41 nets (30 with diodes, 11 that its repair routed again
beside the stubs); R22's changes 33. The ECO's two sessions took 1 and 4
minutes at four threads.

Results
-------

Sign-off (``runs/signoff/hcu_top_antenna_r22.txt``), one run:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - ``power_mw``, cell area, setup, hold
   * - ``hcu_lane``
     - ``SIGNOFF PASS``, kept from R21 (inputs unchanged)
     - as R21
   * - ``hcu_top``
     - ``SIGNOFF PASS``, kept from R21 (inputs unchanged)
     - as R21
   * - ``hcu_top_antenna``
     - ``SIGNOFF PASS``, 31 checks pass
     - 98.079 mW, 409,374 um2, +0.297621 ns, +0.050225 ns

Against R21's ``hcu_top_antenna``: setup +0.297621 against +0.297712 ns,
hold +0.050225 against +0.050187 ns, ``nets_rerouted`` 33 against 41,
wire length 1.90564e6 against 1.90558e6 um (the recorded figures), 0 DRC violations and 0 router
violations as before. Release 1.3's figures stay met.

Own checks
----------

Every own check passes on the final layouts, the top's being R22's
(``runs/signoff/own_checks_r22.txt``):

.. code-block:: text

   PASS strict antenna hcu_lane: 36 markers, 0 at gates of the project's own logic, 36 inside kit SRAM layouts
   PASS strict antenna hcu_top: 36 markers, 0 at gates of the project's own logic, 36 inside kit SRAM layouts

The 36 markers at each level are inside the kit's SRAM layouts, as in R21.
The other own checks give R21's figures: flat timing +0.298 and +0.094 ns
at the slow corner, hold buffers 0.32% and 4.07% of cell area, and the
structure report with the ties open on the pending list (616 and 431).

Not run for R22: the hand-off views and their comparison with release
1.2's, the power reports, the antenna margin report, and a second run of
the ECO to show that it repeats. The stub form of the ECO is no longer
used; its two session scripts are kept in
``flow/set_aside/antenna_eco_stubs/``, outside the build and CI, and run at
41428da (R21).
