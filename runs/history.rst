Release history
===============

Only branch main is published, so a release of Leopon-HCU is named by its
commit. Each release was signed off by a release run from a clean
checkout: ``make signoff`` with an empty build folder, then ``signoff run
signoff/NAME.toml --release`` at every configuration, ``make handoff`` and
``make handoff-selftest`` on the same build.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release runs
     - Date
     - Change
   * - 1.0
     - 27d7525
     - R12, which built 65eac26 (the same stage inputs), 3 h 49 min
     - 2026-12-22
     - Both levels signed off by ``make signoff``
   * - 1.1
     - b3c1247
     - R13 in two parts (``make finish-top`` at c287a66, then ``make
       signoff`` at b3c1247), R14 in one (ba3c2fb, 3 h 58 min)
     - 2026-12-23
     - Antenna ECO on release 1.0's top, the touched nets routed again
   * - 1.2
     - 5fd32c1
     - R16, 4 h 40 min
     - 2026-12-23
     - Antenna ECO that keeps every net's released wire
   * - 1.3
     - not yet
     - none yet (R19 is a development build, signed off OPEN)
     -
     - Lane repairs, and power and area recovery at both levels, in
       development on main

Release 1.0
-----------

Release 1.0 is the first release with both levels signed off by one ``make
signoff`` (``SIGNOFF PASS hcu_lane`` and ``SIGNOFF PASS hcu_top``, every own
check, ``--release`` at both levels, hand-off views read back). Its release
run R12 built 65eac26, whose stage inputs are those of 27d7525.

It left one fault in its layout. Two hold buffers of the top's logic on
lane-driven nets are over the antenna limit under the stricter copy of the
kit's deck: ``u_port3/hold10190`` with a Metal2 ratio of 300.3 and
``u_port1/hold10111`` with 223.5, against 200 (R12). Sign-off can't see
them, because its antenna check reads a lane through its LEF, whose output
pins carry the lane's driver diffusion, and the kit's deck counts a driver
that only a higher metal joins. The stricter deck became an own check
(``make check-strict-antenna``) for this reason.

Releases 1.1 and 1.2 are ECOs on release 1.0's top and change nothing
else. The RTL, the lane, the constraints and every stage that builds
release 1.0's databases stayed as they were, so ``make`` still rebuilds
release 1.0's layouts in both, and ``make signoff`` signs off release
1.0's top beside the ECO's.

Release 1.1
-----------

The antenna ECO reads the top's final database and writes a new one, with
its GDS and SPEF, in ``build/pnr/hcu_top_antenna/``. Every gate of the
top's logic on a net that a lane's output drives, with no diode within
10 um, gets an ``sg13g2_antennanp`` on the fill cells beside it. In
release 1.1 the ECO then routed those nets again. In R13 it placed 133
diodes on 133 nets, and the router moved 23 other nets beside the new
diodes (156 nets rerouted by the ECO's own count). The result is signed
off by its own configuration, ``hcu_top_antenna``, with a ``frozen`` check
against release 1.0's final top.

This closed the two hold buffers. Since release 1.1 the stricter antenna
deck passes at both levels, and it fails on release 1.0's top at the two
hold buffers in every ``make signoff``. The top's timing models moved by up
to 0.52 ns against release 1.0's (523 ps at ``scan_out[6]``), because the
rerouted nets took other tracks beside other neighbours (R13).

R13 ran in two parts in one clone and build folder. R14 is release 1.1's
release run in one part. It landed on the other of release 1.0's two top
layouts (R11's), where the ECO did the same 133 diodes and 156 nets.

Release 1.2
-----------

In release 1.2 every net keeps its released wire and gains a short stub to
its diode. Each stub is routed as a net of its own by the router's first
pass only, which leaves routed nets alone, and is then appended to its
gate's net. The router repairs what the stubs break in a fresh session,
and a gate that ``check_antennas`` still names gets a diode of its own in
another round. The reasons are given in *Leopon-HCU design plan*, section
Antenna protection at the top, and the development run is R15.

R16 gave ``SIGNOFF PASS`` at ``hcu_lane``, ``hcu_top`` and
``hcu_top_antenna`` with every own check passing, ``--release`` passed at
all three configurations, and ``make handoff`` and ``make
handoff-selftest`` passed. The ECO placed 134 diodes on 133 nets in two
rounds. 172 nets have changed wires, namely the 133 that got diodes and 39
others that the repair routed again beside the stubs, one of them a clock
net. Router and antenna violations are 0. Sign-off's ``frozen`` check
found 0 changes in ports, pins, pin order, outline, logic, clock tree and
placement, no logic cell added, removed, resized or moved, and 171 nets
rerouted against the ECO's own bound of 172. Setup is +0.283961 ns and
hold +0.052612 ns at sign-off.
Against release 1.0's views the timing models keep every pin and arc, and
their values move by at most 9.1 ps at the slow corner and 3.0 ps at the
fast one, where release 1.1's moved by 523 ps.

R16's ``make signoff`` took 4 h 40 min from an empty build folder, at four
threads a physical stage and eight for sign-off (seven for each of the two
tops). The lane's stages took 5,269 s, the top's 6,889 s, the antenna ECO
1,168 s, and sign-off with the own checks 58 minutes. R14 took 3 h 58 min
with release 1.1's ECO.

The commits after 5fd32c1 up to 965a11f change documents, run records,
CI's Python set-up, a comment in the stricter antenna deck's script and
the antenna margin report, and no input of a stage (``git diff
--name-only 5fd32c1 965a11f``). Commit efd71ab then shortens the comment
headers of the antenna ECO's scripts, the top's two ECOs, the lane's hold
ECO, the top's scan stitching and the two antenna deck scripts, with no
change to their code. The backend scripts among them are stage inputs, so
a build from main runs those stages again where a build of 5fd32c1 would
not.

Release 1.3
-----------

Release 1.3, power and area recovery at both levels, is in development on
main. It is not yet built or signed off. Release 1.2 stays named by commit
5fd32c1 and can be built from it.
