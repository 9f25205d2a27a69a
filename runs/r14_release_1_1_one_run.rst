R14: release 1.1 signed off by one make signoff from a clean checkout
=====================================================================

R13 signed off release 1.1 in two parts: ``make finish-top`` at c287a66,
then ``make signoff`` at b3c1247 in the same clone and build folder. R14
is the release run in one part.

How it was run
--------------

Commit ba3c2fb, which adds only documents and run records to b3c1247
(``git diff --name-only b3c1247 ba3c2fb`` names only ``README.md``,
``doc/integration.rst`` and files under ``runs/``), was cloned into a new
folder beside the locked limits, which were copied in with ``rsync -rl
--exclude pending`` (the clone stayed clean), and its ``build/`` was
linked to an empty folder. One script then ran, unattended:

1. ``make signoff``, once: 12:32:57 to 16:31:22 UTC on 2026-12-23
   (3 h 58 min), exit status 0. It built both levels from committed files,
   the antenna ECO of release 1.1 (the form that routes the touched nets
   again), ran ``signoff run --record`` at ``hcu_lane``, then at
   ``hcu_top`` and ``hcu_top_antenna`` side by side, and every own check.
2. ``signoff run signoff/NAME.toml --release`` at the three
   configurations side by side (five threads each), beside
3. ``make handoff`` and ``make handoff-selftest``; all ended at 16:45:32.

The machine (15 cores) also ran, beside it, the development runs of the
ECO that keeps every net's wire (R15) and a CI run, so the stage times are
not those of a quiet machine.

Stage times
-----------

From ``build/stage_times.txt``, four threads a stage:

.. list-table::
   :header-rows: 1

   * - Level
     - Stage times (s)
     - Total (s)
   * - lane
     - synthesis 77, floorplan 1, scan 1, grid 1, placement 67, stitch 7,
       clock tree 78, global route 195, detailed route 1,997, ECO 1,101,
       hold ECO 698, finish 23, views 23 (fast), 23 (typical), 25 (slow)
     - 4,317
   * - top
     - synthesis 49, floorplan 1, scan 0, grid 2, placement 35, stitch 6,
       clock tree 76, global route 147, detailed route 2,862, first ECO
       1,809, second ECO 1,229, finish 24
     - 6,240
   * - top, antenna ECO
     - antenna ECO 775
     - 775

The release 1.0 stages ended at 15:28:55 (2 h 56 min); the ECO at
15:41:51; sign-off and the own checks took the remaining 50 minutes.

Release 1.0's layouts
---------------------

The lane's final DEF equals R12's and R13's byte for byte. The top's does
not: it differs in 184 lines, and its sign-off slacks are +0.284356 ns
(setup) and +0.052802 ns (hold), R11's to the last digit, where R12 and
R13 gave +0.284745 and +0.052658. So the clean rebuild landed on the
other of the top's two known layouts, as the rebuild of 27d7525 reported
with the request for release 1.1 did. What decides between them was not
found. Every other recorded figure of both levels equals R13's.

The ECO on the other layout
---------------------------

The antenna ECO had run only on R12's layout. On R14's it found and did
the same, line for line, from ``reports/antenna_eco.txt``: 328 lane-driven
nets, 304 gates, 171 with a diode within 10 um, 133 diodes (51 on fill
that they cover exactly), median 8.0 um and largest 39.5 um from the gate,
50 over 10 um, 184 fill cells removed and 126 added, one round with 0
router violations and 0 ``check_antennas`` violations, and 156 nets
rerouted (133 given diodes and the same 23 others). Timing at sign-off's
corner capacitance: before setup +0.284356 ns, hold +0.053387 ns; after
+0.284754 ns, +0.053095 ns.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS hcu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hcu_top_antenna: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS hcu_top: 30 passed; not applicable: frozen, rebuilt, faults, record

and with ``--release``:

.. code-block:: text

   SIGNOFF PASS hcu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hcu_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS hcu_top_antenna: 32 passed; not applicable: rebuilt, faults

Excerpts: ``runs/signoff/NAME_r14.txt`` and ``NAME_r14_release.txt``.
The recorded figures are in ``runs/signoff.csv`` (the clone's file after
the run, committed with this record); they equal R13's but for the top's
slacks: ``hcu_top`` setup +0.284356 ns, hold +0.052802 ns;
``hcu_top_antenna`` setup +0.28402 ns, hold +0.053095 ns (R13: +0.28442
and +0.052953). ``frozen`` on ``hcu_top_antenna``: 0 changes in ports,
pins, pin order, outline, logic, clock tree and placement, 0 cells added,
removed, resized or moved, 156 nets rerouted (goal: at most 156).

Own checks
----------

All 14 PASS (``runs/signoff/own_checks_r14.txt``), with the same text as
R13's: flat timing slow setup +0.284 ns, hold +0.049 ns, fast setup
+1.716 ns, hold +0.048 ns; hold buffers 1.65% and 3.42%; IR drop lane
0.087% and 0.076%, top 0.270% and 0.122%; scan shift, lane latency and
the four-state reset simulation pass. The stricter antenna deck
(``runs/signoff/strict_antenna_r14.txt``): lane 24 markers and top 34,
all inside the kit's SRAM layouts, 0 at gates of the project's own logic;
its self-test fails release 1.0's top at ``u_port3/hold10190`` (300.3)
and ``u_port1/hold10111`` (223.5).

Hand-off views
--------------

``make handoff``: views written in 202 s (lane), 224 s (top) and 216 s
(release 1.0's top), read back in 82 s and 93 s, 0 failed checks; the
top's Liberty within 0.061 ns of its own timing on every port group
(``runs/handoff/hcu_top_r14_liberty_compare.txt``). Against release 1.0's
views of the same build (``runs/handoff/hcu_top_r14_release_compare.txt``):
the same pins, shapes and arcs, and the same moved values as R13's to
0.01 ps (``scan_out[6]`` 523.0 ps at the slow corner). ``make
handoff-selftest`` passed.

README figures against R14
--------------------------

The README's targets table (figures of R13) was compared with R14's
sign-off reports (``report.json`` of each configuration, item by item,
against R13's), own-check logs and hand-off comparisons. The lane's
reports differ from R13's only in folder names and simulation times. The
tops' differ where the top's layout does: the slacks above, path slacks
elsewhere by under 0.2 ps, clock arrivals by under 0.1 ps, total wire
length by 1.4 um, and Metal2 to Metal5 lengths by up to 24 um. At the
precision the README gives, every figure holds for R14 but release 1.0's
top's setup slack in the same run: +0.284 ns in R14 against the
README's +0.285 ns (R13).

What R14 settles, and what it does not
--------------------------------------

- Release 1.1 (b3c1247's stage inputs) passes from a clean checkout in
  one ``make signoff``, and on either of the top's two layouts.
- Its timing models still move by up to 523 ps against release 1.0's; the
  ECO that keeps the nets' wires (R15) is on main but has had no release
  run.
- Not run, as before: density and fill, power at the slow and fast
  corners, ATPG.
