Runs
====

One row for each run that decided something. Releases and their release
runs are listed in *Release history*. Figures are at the slow corner
(1.08 V, 125 C) with 5% OCV and 3% setup uncertainty unless a record says
otherwise. A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R01
     - 232c87a
     - lane
     - synthesis, widths 12, 14, 16
     - -
     - -
     - -
     - -
     - -
     - 358,008 / 373,880 / 386,817
   * - R02
     - afc67e8
     - lane
     - placement
     - +0.976 (ideal clocks)
     - 0
     - -
     - -
     - -
     - 516,001
   * - R02
     - afc67e8
     - top
     - placement
     - +0.818 (ideal clocks)
     - 0
     - -
     - -
     - -
     - 358,186
   * - R03
     - (working tree)
     - lane
     - global route
     - +0.776
     - 0
     - +0.008 (fast)
     - 0
     - -
     - 582,711
   * - R04
     - (working tree)
     - lane
     - detailed route
     - +1.015
     - 0
     - -0.396 (slow)
     - 0
     - 0 (router)
     - 582,711
   * - R05
     - eb8ec4b
     - lane
     - ECO, GDS, views, sign-off (SIGNOFF PASS)
     - +0.501 (sign-off, both modes)
     - 0
     - +0.049 (sign-off)
     - 0
     - 0 (sign-off drc, lvs)
     - 586,510
   * - R06
     - 6d71f04
     - top
     - clock tree, global route
     - -4.645 (after the tree)
     - -391.158
     - -1.211 (fast)
     - 0
     - -
     - 499,239
   * - R07
     - 66ffe58
     - top
     - own clock trunk, routing, two ECOs, GDS, two sign-off runs (SIGNOFF FAIL)
     - -0.472 (second sign-off, func); first: -0.108 (func), -0.394 (shift)
     - -1.433 (second sign-off)
     - +0.028 (second sign-off)
     - 0
     - 0 (sign-off drc, lvs)
     - 441,370
   * - R08
     - a0b2252
     - top
     - second ECO, GDS, third sign-off run (SIGNOFF PASS)
     - +0.060 (sign-off, func); flat timing -0.054
     - 0
     - +0.077 (sign-off)
     - 0
     - 0 (sign-off drc, lvs)
     - 447,856
   * - R09
     - 5cd4ead
     - lane
     - rebuilt from synthesis on the new flow: ECO, GDS, views, sign-off (SIGNOFF FAIL: hold)
     - +0.308 (sign-off, func)
     - 0
     - -0.0045 (sign-off, slow)
     - 0
     - 0 (sign-off drc, lvs)
     - 587,301
   * - R09
     - 9ff2790
     - top (on R05's lane views)
     - placement with the output region, tree, global route (trial 9)
     - -0.099 (global route)
     - -0.112
     - +0.026 (fast)
     - 0
     - -
     - -
   * - R10
     - b99af44
     - lane
     - hold ECO, GDS, views, sign-off (SIGNOFF PASS, recorded)
     - +0.303 (sign-off, func)
     - 0
     - +0.049 (sign-off, slow)
     - 0
     - 0 (sign-off drc, lvs)
     - 587,372
   * - R10
     - db0a187
     - top (on the hold ECO's lane views, before the model fix)
     - placement, tree, global route; detailed route stopped at iteration 12
     - -0.007 (global route)
     - -0.007
     - +0.023 (fast)
     - 0
     - 32 (router, iteration 12)
     - 442,817
   * - R10
     - 53be49c
     - top (on the corrected lane views)
     - placement, tree, global route; detailed route stopped at the landing,
       then run again to 0 violations after 11 iterations (R11) and stopped
       before its antenna rounds
     - -0.033 (global route)
     - -0.067
     - +0.030 (fast)
     - 0
     - 0 (router, iteration 10)
     - 441,734

   * - R11
     - 100c328
     - lane (rebuilt from an empty build folder)
     - synthesis to views, sign-off (SIGNOFF PASS, recorded; every figure equal to R10's)
     - +0.303 (sign-off, func)
     - 0
     - +0.049 (sign-off, slow)
     - 0
     - 0 (sign-off drc, lvs)
     - 587,372
   * - R11
     - 100c328
     - top (output region after the first legalization)
     - floorplan to GDS, ``make signoff`` (SIGNOFF PASS both levels, recorded; every own check passes), hand-off views
     - +0.284 (sign-off, func); flat timing +0.284
     - 0
     - +0.053 (sign-off); flat timing +0.048 (fast)
     - 0
     - 0 (sign-off drc, lvs)
     - 455,164
   * - R12
     - 65eac26
     - lane (release run, fresh clone, empty build folder)
     - synthesis to views, ``make signoff`` (SIGNOFF PASS, recorded; every figure equal to R11's), ``--release`` (SIGNOFF PASS)
     - +0.303 (sign-off, func)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0 (sign-off drc, lvs)
     - 587,372
   * - R12
     - 65eac26
     - top (release run of release 1.0)
     - floorplan to GDS, ``make signoff`` (SIGNOFF PASS both levels, recorded; every own check passes), ``--release`` (SIGNOFF PASS), hand-off views
     - +0.285 (sign-off, func); flat timing +0.285
     - 0
     - +0.053 (sign-off); flat timing +0.048 (fast)
     - 0
     - 0 (sign-off drc, lvs)
     - 455,164
   * - R13
     - c287a66, then b3c1247
     - lane (release run of release 1.1, fresh clone, empty build folder)
     - synthesis to views, ``make signoff`` (SIGNOFF PASS, recorded; the layout equal to R12's), ``--release`` (SIGNOFF PASS)
     - +0.303 (sign-off, func)
     - 0
     - +0.048 (sign-off)
     - 0
     - 0 (sign-off drc, lvs)
     - 587,372
   * - R13
     - c287a66, then b3c1247
     - top (release 1.0's top rebuilt, then the antenna ECO)
     - floorplan to GDS (the layout equal to R12's), antenna ECO, ``make signoff`` at hcu_top and hcu_top_antenna (recorded; every own check passes), ``--release``, hand-off views
     - +0.284 after the ECO, +0.285 before (sign-off, func); flat timing +0.284
     - 0
     - +0.053 (sign-off, before and after); flat timing +0.048 (fast)
     - 0
     - 0 (sign-off drc, lvs)
     - 455,888 after the ECO (the diodes), 455,164 before
   * - R14
     - ba3c2fb (release 1.1's stage inputs)
     - both levels and the top after the antenna ECO, from a clean checkout
     - one ``make signoff`` (both levels, the ECO, sign-off at the three configurations, recorded; every own check passes), ``--release``, hand-off views; the top on R11's layout
     - +0.284 after the ECO and before (sign-off, func); flat timing +0.284
     - 0
     - +0.053 after the ECO (sign-off); flat timing +0.048 (fast)
     - 0
     - 0 (sign-off drc, lvs)
     - 455,888 after the ECO, 455,164 before
   * - R15
     - dfeafaf
     - top (the antenna ECO that keeps every net's wire, on the development build's copy of release 1.0's top)
     - antenna ECO in two rounds, ``make signoff`` (hcu_top_antenna run in full, recorded in the build only; every own check passes), hand-off views; not a release run
     - +0.284 (sign-off, func)
     - 0
     - +0.053 (sign-off); flat timing +0.048 (fast)
     - 0
     - 0 (sign-off drc, lvs)
     - 455,893 (134 diodes)
   * - R16
     - 5fd32c1 (release 1.2)
     - both levels and the top after the antenna ECO that keeps every net's wire, from a clean checkout
     - one ``make signoff`` (both levels, the ECO, sign-off at the three configurations, recorded; every own check passes), ``--release``, hand-off views; the top on R11's layout
     - +0.284 after the ECO and before (sign-off, func); flat timing +0.284
     - 0
     - +0.053 after the ECO (sign-off); flat timing +0.048 (fast)
     - 0
     - 0 (sign-off drc, lvs)
     - 455,893 after the ECO (134 diodes), 455,164 before
   * - R17
     - 5fd32c1 in a scratch clone
     - both levels, release 1.2 rebuilt on this machine
     - layouts only, own power and structure reports (release 1.3's before figures); no sign-off
     - -
     - -
     - -
     - -
     - -
     - -
   * - R18
     - 62dc876 to 5d6e952 (development)
     - lane (four builds, two ECO trials), top on the second lane
     - to views (lane) and through the antenna ECO (top); sign-off of R18b's lane (FAIL, output hold), of its top (FAIL only on levels and record) and of R18d's lane with main's scripts (FAIL only on record)
     - lane +0.300 (R18d), top +0.161 (sign-off)
     - 0
     - lane +0.050 (R18d), top +0.048 (sign-off)
     - 0
     - 0
     - lane 530,840 (R18d), top 405,870 (sign-off)
   * - R19
     - e1454c1 to 089e108 (stages), 764e3ad onwards (sign-off)
     - lane, top, antenna ECO
     - sign-off of all three (OPEN: the lane's setup goal, and ``levels`` at the tops through it) and the own checks
     - lane +0.083 (shift; +0.980 functional), top +0.307 (sign-off)
     - 0
     - lane +0.041, top +0.063 (sign-off)
     - 0
     - 0
     - lane 537,433, top 407,920 (sign-off)
   * - R20
     - 4bd4519 (lane hold ECO on, top rebuilt), e3f9e58 (own checks)
     - lane, top, antenna ECO
     - sign-off of all three (OPEN as R19) and every own check passing
     - lane +0.083 (shift), top +0.307 (sign-off)
     - 0
     - lane +0.041, top +0.063 (sign-off)
     - 0
     - 0
     - lane 537,454, top 407,922 (sign-off)
   * - R21
     - a7258c4 (stages), 896dcac (sign-off and own checks), 81ef6cc (antenna ECO again and its sign-off)
     - lane, top, antenna ECO
     - both levels rebuilt after the command issue repair, SIGNOFF PASS at all three, the stricter antenna deck failing at one top gate
     - lane +0.246 (shift), top +0.298 (sign-off)
     - 0
     - lane +0.051, top +0.050 (sign-off)
     - 0
     - 0
     - lane 535,595, top 409,374 (sign-off)
   * - R22
     - 73432a9
     - antenna ECO on R21's top
     - the ECO draws each diode's join below Metal3, SIGNOFF PASS at ``hcu_top_antenna`` (the others kept at R21's inputs), every own check passing
     - top +0.298 (sign-off)
     - 0
     - top +0.050 (sign-off)
     - 0
     - 0
     - top 409,374 (sign-off)
   * - R23
     - 7b51faa
     - lane, from a clean build folder
     - synthesis to views with antenna joins, SIGNOFF PASS (29 checks), the stricter antenna deck with SRAM gates: no marker
     - +0.332 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 0
     - 0 (sign-off drc, lvs)
     - 543,740 (sign-off)
   * - R23
     - 671381c (the top's joins), 7b51faa before
     - top and its antenna ECO, on R23's lane
     - floorplan to GDS with antenna joins; SIGNOFF PASS at ``hcu_top`` (30 checks), ``hcu_top_antenna`` failing ``frozen`` and ``goals`` (the ECO changed nothing); the stricter antenna deck: no marker at either
     - +0.346 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0 (sign-off drc, lvs)
     - 413,262 (sign-off)
   * - R24
     - 7cbbcfc
     - lane, from a clean checkout and an empty build folder
     - ``make signoff``: synthesis to views with antenna joins, SIGNOFF PASS (29 checks), every own check passing
     - +0.332 (sign-off)
     - 0
     - +0.056 (sign-off)
     - 0
     - 0 (sign-off drc, lvs)
     - 543,740 (sign-off)
   * - R24
     - 7cbbcfc
     - top, in the same run, without the antenna ECO
     - synthesis to GDS with antenna joins, SIGNOFF PASS (30 checks, with release 1.3's top goals), the stricter antenna deck: no marker at either level; ``make signoff`` exit 0
     - +0.346 (sign-off)
     - 0
     - +0.062 (sign-off)
     - 0
     - 0 (sign-off drc, lvs)
     - 413,262 (sign-off)

Sign-off runs
-------------

``make signoff`` builds both levels, each ending with its antenna joins,
and signs off two configurations: ``hcu_lane`` and ``hcu_top`` (the top's
own final database, whose ``levels`` check needs the lane's passing run).
The project's own checks then run on the final layouts (``make
own-checks``):

- flat timing at both corners
- hold-buffer area and cells on clock nets at each level
- cell usage at every stage, from synthesis to the final database
- floorplan and scan on both final databases (start utilization, halos,
  pins, the top's output region, layers, scan flops)
- channel widths, and the IR split with current density
- lane latency, scan shift through every chain at both levels, and the
  four-state reset simulation
- the reset-domain check of the lane RTL (``link_rst_n``)
- the structure report against release 1.3's targets, where a missed item
  on ``signoff/pending`` reads OPEN
- the stricter antenna deck on the lane's and the top's final GDS
  (``flow/checks/strict_antenna.sh``, made in ``build/`` at run time),
  failing at a gate of own logic and at a gate inside an SRAM that the
  deck does not mark on the SRAM's own layout, with its self-test on a
  copy of the lane's GDS without its input ports' diodes

Sign-off covers, at the lane and at the top, the testbench on RTL and gate
netlists, coverage, mutants, equivalence, structure, clock-domain
crossings, setup and hold in both modes at three corners with extracted
parasitics, port budgets, slew, capacitance and fanout, placement,
routing, the power grid, power and static IR drop, antennas as the
router's checker sees them, DRC and LVS, the die-area goals, and at the
top release 1.3's power, area and slack goals. The own checks cover what
it does not measure.

Every part runs whatever an earlier one gave. ``make signoff`` prints one
line for each sign-off verdict and each own check, keeps each output under
``build/checks/own/``, and fails at the end if any failed. Each physical
stage appends its wall time and thread count to
``build/stage_times.txt``. ``make report-antenna-margin``
(``flow/checks/antenna_margin.sh``) is a report and not part of ``make
signoff``. It runs three decks side by side at four threads each, on both
levels' final GDS and on the lane's GDS without its input ports' diodes.

A configuration's run is made by ``make signoff-level-NAME``. It is not
repeated when its last run passed, or failed only on pending items, and
none of its inputs changed since.
The inputs are every file that the run's report lists with its hash, the
configuration and every file it includes, ``signoff/pending``, the
constraints' sourced scripts, the ``signoff`` version and, at the top, the
lane's views, GDS and run (``flow/signoff_resume.py``). The last run's
verdict is then printed, marked as such. A release run from a clean
checkout has no earlier run and runs every configuration in full.

Records
-------

.. toctree::
   :maxdepth: 1

   r01_lane_sizing
   r02_lane_top_placement
   r03_lane_clock_tree_global_route
   r04_lane_detailed_route
   r05_lane_eco_signoff
   r06_top_back_end
   r07_top_trunk_route
   r08_top_second_eco_signoff
   r09_flow_as_signoff
   r10_closure
   r11_top_region
   r12_release
   r13_release_1_1
   r14_release_1_1_one_run
   r15_wire_keeping_eco
   r16_release_1_2
   r17_power_before
   r18_clock_trees
   r19_lane_repairs
   r20_gate_diodes
   r21_command_issue
   r22_antenna_joins
   r23_antenna_joins
   r24_no_antenna_eco
   history
