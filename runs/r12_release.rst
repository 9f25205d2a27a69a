R12: the release run of release 1.0
====================================

The release run rebuilt both levels from a fresh clone of commit 65eac26
with an empty build folder, on the machine of this session (15 cores,
another machine than R11's), and signed them off with one ``make
signoff``. It ran from 19:15:18 to 23:04:21 UTC on 2026-12-22, 3 h 49 min,
with four threads a physical stage and sign-off at eight. No input was
changed while it ran. The commits after 65eac26 up to the release change
only documents and run records.

Afterwards, in the same build folder: ``signoff run signoff/LEVEL.toml
--release --out build/signoff_release/LEVEL -j 4`` at both levels, ``make
handoff`` and ``make handoff-selftest``, and two probes described below.

Release bars
------------

The release bars differ from a plain run in two ways. Nothing may be open
(``signoff/pending`` is empty and no fault is listed, so this changes
nothing here), and on a design of over 10,000 cells the kit's extra DRC
rules are left out (the run's note: "the kit's extra rules were not run:
this is a release of over 10,000 cells"). The plain run of ``make
signoff`` includes the extra rules, so it is the stricter one for DRC.
Both were run.

Stage times
-----------

Wall times from ``build/stage_times.txt``, four threads a stage. The lane's
release run, two KLayout probes and the top's release run ran beside some
of the top's stages.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage times (s)
     - Total (s)
   * - lane
     - synthesis 84, floorplan, scan and grid 1 each, placement 69, stitch
       7, clock tree 87, global route 222, detailed route 2,023, ECO
       1,080, hold ECO 730, finish 22, views 26 (fast), 24 (typical), 24
       (slow)
     - 4,401
   * - top
     - synthesis 55, floorplan 1, scan 1, grid 2, placement 42, stitch 7,
       clock tree 81, global route 154, detailed route 3,363, first ECO
       2,015, second ECO 1,246, finish 23
     - 6,990

The lane's sign-off took 14 min, the top's 20 min and the own checks 5 min
(from 22:25 to 23:04).
The release runs took 11 min (lane) and 17 min (top) at four threads.
``make handoff`` wrote the views in 198 s (lane) and 192 s (top) and read
them back in 85 s and 115 s.

Results
-------

.. code-block:: text

   SIGNOFF PASS hcu_lane: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hcu_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF PASS hcu_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS hcu_top: 30 passed; not applicable: lock, frozen, rebuilt, faults            (--release)

``lock`` is not applicable in the clone, because no locked limits lay
beside it, so the command compared nothing. In the
working checkout, whose ``signoff/`` files are the same as 65eac26's,
``signoff run signoff/LEVEL.toml --only lock`` passed at both levels
(2 of 2 items each). That is the one check that R11 counted and R12 did
not, so R12 shows 28 and 29 where R11 showed 29 and 30. In the release
runs ``record`` compared every figure with those just recorded and passed.

Every own check of ``make signoff`` passed: flat timing at the slow corner
setup +0.285 ns and hold +0.049 ns, at the fast corner +1.716 ns and
+0.048 ns; hold buffers 1.65% (lane) and 3.42% (top); 1,780 and 2,266
cells on clock nets, all allowed; cell usage at every stage from
synthesis to the last ECO; the floorplan and scan check on both final
layouts (lane start utilization 53.0%); channels 11.52 um and the outline
3657.60 x 2286.00 um; the IR split (lane 0.087% VDD, 0.076% VSS; top
0.270% VDD, 0.122% VSS) with current density; lane latency; scan shift at
both levels; the four-state reset simulation.

``make handoff`` passed with no failed read-back check at either level,
and the top's Liberty is within 0.061 ns of its own timing on every port
group (limit 0.167 ns), ``runs/handoff/hcu_top_r12_liberty_compare.txt``.
``make handoff-selftest`` rejected the lane abstract without ``bist_mode``
and the constraints naming ``scan_enable``.

Against R11
-----------

The lane rebuilt exactly. Its recorded figures are unchanged in
``runs/signoff.csv``, and so are its scan chains (4 x 934 and 701 flops).
The top's routing went through the same violation counts as R11's
(13,018, 3,678, 3,147, 20, 0, then antenna rounds of 1,177, 88, 40, 0 and
188, 5, 3, 0), its layout picture is byte for byte R11's, and every
recorded figure but two is equal:

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R12
   * - Top setup slack (sign-off)
     - +0.284356 ns
     - +0.284745 ns
   * - Top hold slack (sign-off)
     - +0.052802 ns
     - +0.052658 ns
   * - Flat timing, slow setup
     - +0.284 ns
     - +0.285 ns
   * - ``core_clk`` late arrival at the reference register, slow
     - 6.2066 ns
     - 6.2067 ns
   * - Cell area, wire length, power, endpoints
     - 455,164 um2, 1.93035 m, 123.213 mW, 20,222
     - the same

The inputs of the two runs are the same files (65eac26 differs from
R11's 100c328 only in documents and run records), and both used
``signoff`` 1.6d. The release runs of R12 gave exactly the plain run's
slacks, so sign-off repeats on one database, and the difference lies in
the top's database. It is a finding: the runs were on different machines,
and R11's databases were lost with its machine, so the two layouts could
not be compared and the stage where they part was not found.

To see whether the top's last stage repeats on one machine, the second ECO
(``flow/backend/top_eco2.tcl``, four threads) was run again on a copy of
R12's folder, from the same ``10_eco1.odb``, on this machine. Its drive
repair, routing and extraction printed the same lines as R12's, and its
hold repair inserted the same one buffer and rerouted the same 2 nets. The
detailed router then read different guides from the incremental global
route:

.. code-block:: text

   R12:    [INFO DRT-0157] Number of guides:     185029
   repeat: [INFO DRT-0157] Number of guides:     185033

and the two ``10_eco.odb`` files, written out as DEF, differ. Both runs
ended with 0 router and 0 antenna violations and with the same final line,
``final: worst setup 0.286 ns, worst hold 0.052 ns (sign-off's
capacitance)``. So the top's second ECO does not repeat exactly at a fixed
thread count, even on one machine, and a sub-picosecond difference like
R11's and R12's needs no difference of machine to explain it. Whether the
earlier stages repeat was not tested.

Probe: a stricter antenna deck
------------------------------

Sign-off's antenna check sees a lane only through its LEF, and the kit's
deck counts a driver that only a higher metal joins as protection. A copy
of the kit's ``antenna.drc``, made at run time outside the repository,
that counts only real diodes was run with KLayout on both final GDS files
(lane 4.5 min, top 8 min). Markers, with the highest ratio of each gate:

.. list-table::
   :header-rows: 1

   * - Place
     - Ratio (limit 200)
     - Gate
   * - top, 3417.7, 2035.4 um
     - 300.3 (Metal2)
     - ``u_port3/hold10190``, a hold delay cell on ``lane_hit_data[210]``,
       driven by ``u_lane3/hit_data[18]``
   * - top, 1697.9, 1948.7 um
     - 223.5 (Metal2)
     - ``u_port1/hold10111``, a hold delay cell on ``lane_hit_data[103]``,
       driven by ``u_lane1/hit_data[39]``
   * - top, 1351.8, 2096.0 um
     - 222.0 (Metal3)
     - inside a buffer SRAM's own layout
   * - lane, 86.5 and 221.4, 1253 um
     - 203.0, 202.7 (Metal2)
     - inside a bank SRAM's own layout

The two gates in the top's logic are hold buffers that the ECO put on
nets driven by a lane after the diodes were placed: the top's global
routing stage puts a diode beside every gate that a lane drives, but the
ECO stages add none beside the gates they insert. Release 1.0 keeps these
two gates as they are. The fix, a diode beside every gate that an ECO adds
on a lane-driven net, changes the routed top and needs its ECO stages and
sign-off again, so it was left for the next release. The markers inside
the kit's SRAMs lie in the kit's own layout.

Not run
-------

The kit's density rules, power at the slow and fast corners, and any
fault simulation or ATPG were not run. The integration notes list what the
chip must still do.
