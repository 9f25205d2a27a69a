R11: the output region's placement at its cause, the top rebuilt and signed off
================================================================================

This record covers the session after R10: why the top's detailed routing
had become slow, the fix in the top's placement script, and the top
rebuilt by ``make`` from its floorplan on it. Figures are at the slow
corner unless marked fast. Stage times are wall times at four threads from
``build/stage_times.txt``.

Cause: the detailed placer packed the region's group to its edges
-----------------------------------------------------------------

R10's second and third top builds routed slowly: the third's detailed
routing needed 11 iterations (16,758, 6,490, 5,906, 1,269, 513, 341, 246,
120, 120, 119, 0 violations) and 64 minutes of routing, where R08's needed
five iterations and 22 minutes. That run was made in this session on R10's
``8_grt.odb`` (commit 53be49c's scripts), on a machine shared with the
placement trials below, so its time is an upper bound; it was stopped
before its antenna rounds, since the rebuilt top replaced it. After its
second iteration, 3,583 of its 6,490 violations lay inside the output
region's box (2,403 in the gap between the SRAMs, 1,180 in the band below
it), a box of 73,128 um2 in a core of 8.27 mm2 (a one-iteration run on a
copy of the same database, ``build/exp/s14/drt0``, with its marker report).

The picture of R10's placement (``runs/r11_output_region.png``, left
panel, drawn by ``flow/pictures/region_picture.py`` from R10's
``8_grt.odb``) shows the cause. The output registers (red) were meant to
sit in six columns, two register widths apart, in the gap's upper rows;
they sat packed in the upper rows at full density instead, and the middle
of the gap was left almost empty, in the shape of a diamond. The placement
trials, each the top's placement stage on R10's ``4_pdn.odb`` with one
change, in folders of their own under ``build/exp/s14``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result in the gap
   * - v1
     - global placement without ``-routability_driven``
     - the same hole
   * - v4
     - registers set in every second row of the gap
     - the same hole
   * - v6
     - one site of padding on every cell of the region's group at each
       legalization
     - the same hole, the upper rows looser
   * - v7, v8
     - global placement's overflow target 0.05, without and with the
       padding
     - the same hole
   * - v9
     - the cells' places written out right after global placement
     - no hole: registers in their six columns, logic spread between and
       below them
   * - v11
     - the first legalization run before the region exists
     - no hole (largest move 33.1 um); the region's legalization after it
       then made the hole again (largest move 89.8 um)

So global placement was sound and the detailed placer made the hole. When
the detailed placer's first pass over a region's group fails to find a
site for any of its cells, it drops the pass and packs all the group's
cells towards the region's edges (its brick placement), which leaves the
middle empty. Legalizing the legal placement of trial v11 again with
regions of several boxes told where it fails:

.. list-table::
   :header-rows: 1

   * - Region box (um)
     - Cells in its group
     - Largest move (um)
   * - 1718.88-1938.72 x 2056.32-2275.56 (the gap's own rows)
     - 1,750
     - 0.0
   * - 1718.88-1938.72 x 1942.92-2056.32 (the band's rows below the gap)
     - 627
     - 77.2
   * - 2300.16-2500.32 x 1942.92-1999.62 (band, away from the gap)
     - 235
     - 99.8
   * - 600.00-800.16 x 1942.92-1999.62 (band, west)
     - 261
     - 65.8

A region whose box cuts through rows that run on past it makes the placer
pack its group even on a legal placement; on rows that end at the box's
edges it moves nothing. R10's region reached from the SRAMs down to the
lanes' halo, through the band's full-width rows, and was made before the
first legalization, on cells as global placement left them.

Fix
---

``flow/pnr/hcu_top.tcl`` (commits 819fa36 and 7b8606d):

- the region takes only the rows that end at both SRAMs' halos: x
  1718.88 to 1938.72 um, y 2044.98 to 2275.56 um (50,691 um2), no longer
  the band's rows below;
- the first legalization after global placement runs before the region
  exists, with the registers still held (FIRM) in their columns; the
  region and its group are made on the legal placement, and the group
  takes the registers and every cell then inside the box (1,563 beside the
  260 registers, 37,186 um2, 73%); each later legalization first lets the
  cells that its stage put in the box join the group, as before.

The floorplan check finds the region's box by the same procedure, so it
holds the new box. The register columns, the search for the registers and
the registers' pins are unchanged.

The first build on the fix
--------------------------

The top was rebuilt by ``make eco-top`` from its floorplan on commit
7b8606d's scripts (the lane's databases and views unchanged from R10), in
a build folder of its own. The figures below were read from that build's
``build/stage_times.txt`` and stage logs while it ran. The machine was
then replaced before its second ECO ended, and the build folder went with
it, so no database of this build remains and none of its figures is a
sign-off figure.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (s)
     - Result
   * - placement (``5_place``)
     - 124
     - first legalization's largest move 33.1 um; the region's
       legalization moved nothing (0.0 um); worst slack 0.000 after
       placement repair
   * - scan stitch
     - 14
     -
   * - clock tree
     - 203
     -
   * - global route
     - 375
     - no overflow; usage Metal2 24.6%, Metal3 42.6%, Metal4 2.75%,
       Metal5 24.4%; setup slack +0.052 ns, hold slack +0.072 ns (slow)
       and +0.024 ns (fast); hold buffers 3.47% of the cell area
   * - detailed route
     - 5,993
     - routing 13,018, 3,678, 3,147, 20 and 0 violations in five
       iterations (18 min 25 s); then two antenna rounds (below)
   * - first ECO
     - 4,669
     -
   * - second ECO
     - not ended
     - stopped when the machine was replaced

The region's picture (``runs/r11_output_region.png``, right panel, from
this build's ``8_grt.odb``) shows the registers in their six columns and
the gap's logic spread below them, with no hole.

Routing itself took five iterations, as in R08, against R10's eleven. Most
of the stage's time went to the antenna rounds. The first round found 15
nets, and its reroute went 1,177, 88 and 40 violations; its next
iteration's set-up of one worker (the design rule checker's set-up of a
net's pin polygons, seen in a debugger's stack trace of the running
process) then ran on one thread for about 50 minutes before the iteration
ended at 0. The second round found 2 nets and went 188, 5, 3 and 0; the
third found none. This stall is listed among the README's known
weaknesses; its cause inside the router was not found.

The second build, on the replaced machine
-----------------------------------------

Both levels were then built again by ``make finish-top`` from an empty
build folder, on commit 100c328 (the scripts of 7b8606d and the picture
tools), four threads per stage, with the lane's sign-off run beside the
top's detailed routing. Wall times from ``build/stage_times.txt``; the
replaced machine runs the same stages in a third to a little over half of the old
times.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage times (s)
   * - lane
     - synthesis 77, floorplan, scan and grid 1 each, placement 81, stitch
       8, clock tree 83, global route 219, detailed route 2,034, ECO
       1,179, hold ECO 727, finish 23, views 26 (fast), 30 (typical), 27
       (slow)
   * - top
     - synthesis 47, floorplan 1, scan 1, grid 2, placement 42, stitch 6, clock tree
       88, global route 164, detailed route 3,269, first ECO 1,897, second
       ECO 1,300, finish 28

The lane's recorded sign-off run (``make signoff-level-hcu_lane``,
``signoff run signoff/hcu_lane.toml --record -j 8``) gave SIGNOFF PASS
hcu_lane, 29 passed, and every figure on its ``figures`` line is the same
as R10's recorded run (b99af44): the lane rebuilt exactly on another
machine at the same thread count. The top's detailed routing went
13,018, 3,678 and 3,147 violations in its first three iterations, as in
the first build on the fix, and ended with 0 routing and 0 antenna
violations after two repair rounds.

Sign-off: ``make signoff``
--------------------------

The top's second ECO ended in 1,300 s and its GDS in 28 s. ``make
signoff`` was then run whole in the same build folder (started at commit
04f202b, which differs from 100c328 only in run records; 24 min 39 s
wall time, sign-off at eight threads beside the hand-off views at four):

- ``SIGNOFF PASS hcu_lane``: the lane's recorded run of this build folder,
  on the same inputs, so it was not run again;
- ``SIGNOFF PASS hcu_top: 30 passed`` with its figures recorded
  (``runs/signoff.csv``; the run's verdict lines in
  ``runs/signoff/hcu_top_r11.txt``): setup slack +0.284 ns, hold slack
  +0.053 ns, the die-area goal passing, drc, lvs, antenna and routing
  clean;
- every own check passed (``runs/signoff/own_checks_r11.txt``): flat
  timing at the slow corner setup +0.284 ns and hold +0.049 ns, at the
  fast corner +1.716 ns and +0.048 ns; hold buffers 1.65% (lane) and 3.42%
  (top); cells on clock nets; cell usage at every stage from synthesis to
  the last ECO; the floorplan and scan check on both final layouts, with
  the output region's box and its 260 registers; channels 11.52 um; the IR
  split (top 0.270% VDD, 0.122% VSS) with current density; lane latency;
  scan shift at both levels; the four-state reset simulation.

The out_ready and out_data paths
--------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Timing
     - Worst out_ready path (slow corner, setup)
   * - R08
     - flat timing, kit's Liberty
     - -0.054 ns, out_ready to ``u_out`` ``out_data[118]``, 1.49 mm of
       wire from the pins to the register
   * - R10
     - the flow's, after global routing
     - -0.033 ns, out_ready to ``u_out`` ``out_data[101]``
   * - R11
     - sign-off (``setup.rpt``, functional mode, slow corner)
     - +0.284 ns, out_ready to ``u_out`` ``skid_data[48]``
   * - R11
     - flat timing (``build/checks/flat_timing_slow.log``)
     - +0.284 ns, the same path

The out_ready path is now the top's worst setup path in both, and the two
agree to the picosecond. The out_data outputs, from the hand-off views'
comparison (``runs/handoff/hcu_top_r11_liberty_compare.txt``, the top's
netlist with sign-off's parasitics), have +0.924 ns setup and +0.260 ns
hold against their 5.4 ns output budget; R08's and R10's out_data output
slacks were not recorded, so there is no before figure for them.

The hand-off views
------------------

``make handoff`` on the same databases wrote both levels' views (lane
190 s, top 209 s) and read them back with no failed check (lane 91 s, top
100 s); ``make handoff-selftest`` rejected the damaged lane views as
meant. The top's Liberty model, timed alone with the hand-off constraints,
is within 0.061 ns of the top's own timing on every port group, against a
limit of 2% of the period (0.167 ns):
``runs/handoff/hcu_top_r11_liberty_compare.txt``.

What is left
------------

Issue 11's release run from a clean checkout remains. The top's
balancing buffers, the lane's clock tree and the tie cells are as before
(the README's known weaknesses).
