R13: the release run of release 1.1
===================================

Release 1.1 mends the one fault that release 1.0 listed in its layout: two
hold buffers of the top's logic, on nets that a lane drives, over the
antenna limit under the stricter copy of the kit's deck (R12). It does so
by an ECO on release 1.0's final top, a scripted stage of its own
(``flow/backend/top_antenna_eco.tcl``), signed off by a configuration of
its own (``signoff/hcu_top_antenna.toml``). Nothing that builds release
1.0's databases changed.

How it was run
--------------

Commit c287a66 (release 1.0's stage inputs, the same as 27d7525's) was
cloned into a new folder beside the working checkout, with the locked
limits beside it, and its ``build/`` linked to an empty folder. ``make
finish-top`` built both levels from committed files, from 05:21:25 to
08:48:03 UTC on 2026-12-23 (3 h 27 min), four threads a stage, on the
machine of this session (15 cores), while the ECO stage was developed
beside it (see the end of this record). The clone was then fast-forwarded
to b3c1247, whose commits add the ECO stage, its configuration, the own
check and the hand-off comparison and change no input of a release 1.0
stage, and ``make signoff`` was run once, from 08:51:31 to 09:50:10 UTC (59 min): it
found every release 1.0 stage up to date by the content of its inputs,
built the ECO stage, and ran the three sign-off runs and the own checks.
So the release 1.0 stages ran under the make of c287a66 and the rest under
b3c1247's; both are listed. The commits after b3c1247 up to release 1.1
change only documents and run records.

Afterwards, in the same build folder: ``signoff run signoff/NAME.toml
--release --out build/signoff_release/NAME`` at the three configurations,
``make handoff`` and ``make handoff-selftest``.

Release bars
------------

As in R12, the release bars differ from a plain run in two ways: nothing
may be open (``signoff/pending`` is empty and no fault is listed), and on
a design of over 10,000 cells the kit's extra DRC rules are left out. So
``signoff run signoff/NAME.toml --release`` was run at all three
configurations on the same build, beside the plain runs of ``make
signoff``, which include the extra rules.

Stage times
-----------

Wall times from ``build/stage_times.txt``, four threads a stage. The ECO
stage's development runs, a CI run and their sign-off runs shared the
machine with the release 1.0 stages, so these times are longer than R12's.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage times (s)
     - Total (s)
   * - lane
     - synthesis 96, floorplan 1, scan 2, grid 2, placement 95, stitch
       10, clock tree 102, global route 267, detailed route 2,388, ECO
       1,391, hold ECO 782, finish 28, views 28 (fast), 26 (typical), 28
       (slow)
     - 5,246
   * - top
     - synthesis 68, floorplan 1, scan 1, grid 2, placement 44, stitch 6,
       clock tree 94, global route 173, detailed route 3,573, first ECO
       1,898, second ECO 1,256, finish 31
     - 7,147
   * - top, antenna ECO
     - antenna ECO 670
     - 670

In ``make signoff``: the ECO stage 08:51 to 09:02, the lane's sign-off to
09:16 (eight threads), the two tops' sign-off side by side to 09:34
(seven threads each), the own checks to 09:50 (the stricter deck's three
runs side by side: lane 307 s, the ECO's top 639 s, release 1.0's top
622 s). ``make handoff`` ran beside the sign-off runs (views written in
172 s, 196 s and 217 s for the lane, the top and release 1.0's top, read
back in 81 s and 99 s), and the three release runs after them.

The ECO
-------

The stage reads the top's ``final.odb`` (with fill) and ``10_eco.spef``
from release 1.0's build, and writes ``final.odb``, ``final.def``,
``final.v``, ``final.spef``, ``final.gds``, the picture and
``goals.toml`` into ``build/pnr/hcu_top_antenna/``. What it found and did,
from its report (``reports/antenna_eco.txt``):

.. code-block:: text

   before: worst setup 0.284745 ns, worst hold 0.046918 ns (sign-off's corner capacitance)
   328 nets driven by lane outputs (0 of them clock nets)
   lane-driven nets: 304 gates, 171 with a diode within 10.0 um, 133 nets given diodes
   round 1: 133 nets rerouted, router violations 0, check_antennas violations 0
   diodes placed 133 (51 on fill cells that they cover exactly), widest search 40.0 um
   diode centre to gate pin centre: median 8.0 um, largest 39.5 um, 50 over 10 um
   fill cells removed 184, added 126
   nets rerouted 156: 133 given diodes, 23 others whose wires the router changed
     the others: eco2_drive_1_net, hit_data\[199\], lane_hit_data\[164\], net1557,
     net6901, net6926, net6953, net6976, net6980, net7738, net8724, read_data\[95\],
     u_cfg/net8002, u_merge/_0250_, u_merge/_1790_, u_merge/net6725, u_merge/net7286,
     u_merge/u_queue2.g_entry\[3\].value\[53\], u_out/_0325_, u_out/net8060,
     u_out/read_ptr\[1\], u_port0/net10093, u_port1/net9325
   after: worst setup 0.283764 ns, worst hold 0.047752 ns (sign-off's corner capacitance)

(The list of other nets is wrapped here; the report has it on one line.)
Of the 133 diodes, 117 are on ``lane_hit_data`` nets, 5 on the scan
outputs' port-buffer nets and 11 on other lane outputs (BIST fail,
coefficient flags and ready, discard, drop, epoch lost and error word).

The stage ran one round: the first detailed route ended with 0 router
violations and ``check_antennas`` found 0, so no further round was
needed.

**Diodes or jumps.** A metal-only repair, a jump to a higher layer just
ahead of each gate, would have left the base layers as they were, and is
the usual first choice for a shipped layout. It was not used: the flow
has no step that draws such jumps, and OpenROAD's antenna repair acts only
on what its own check finds, which counts the lane's output diffusion from
the lane's LEF and passes every one of these nets, so each jump would have
had to be drawn by the stage itself.
The diodes replace fill cells only, so no logic cell moves, and the
router's own checker and sign-off's ``frozen`` check judge the result.

**Where the diodes go.** Each diode takes a run of adjacent fill cells in
one row, at least its own width (three sites), near the gate: a run that
it covers exactly is taken before a nearer one whose rest must be filled
again, within 10 um, else 20, else 40 um. No free run lay within 20 um of
some gates, and 50 of the 133 diodes stand more than 10 um from their
gate (centre to centre; median 8.0 um, largest 39.5 um). The stricter deck finds no marker at any of them,
so each diode is joined to its gate on Metal2 or below, which is what
protects it.

**Nets rerouted.** The wires of the nets that got diodes were destroyed
and routed again. The detailed router also changed the wires of 23
other nets, beside new diodes, to make room for the diodes' pins. The ECO
counts these from each wire's entries before and after, and sign-off's
``frozen`` check, from the two DEF files, found the same count
(``nets_rerouted``). The goal that the ECO writes for sign-off is that
count.

Results
-------

.. code-block:: text

   SIGNOFF PASS hcu_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS hcu_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS hcu_top_antenna: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS hcu_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults   (--release)
   SIGNOFF PASS hcu_top: 31 passed; not applicable: frozen, rebuilt, faults                (--release)
   SIGNOFF PASS hcu_top_antenna: 32 passed; not applicable: rebuilt, faults               (--release)

The release runs took 1,222 s (lane, two threads), 939 s and 960 s (the
two tops, four threads each), and their ``record`` compared every figure
with those just recorded and passed. ``lock`` passed in all six runs (the clone lies beside the locked
limits). ``hcu_top_antenna`` includes ``signoff/hcu_top.limits.toml``, and
its ``lock`` item compares the locked files; the item that checks that a
configuration includes the limits of its own name has no file to check
for this name. Excerpts: ``runs/signoff/*_r13*.txt``.

The ECO's sign-off figures against release 1.0's top in the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - hcu_top (release 1.0)
     - hcu_top_antenna (release 1.1)
   * - Setup slack (sign-off)
     - +0.284745 ns
     - +0.284420 ns (out_ready into u_out/skid_data[48], as before)
   * - Hold slack (sign-off)
     - +0.052658 ns
     - +0.052953 ns
   * - ``core_clk`` late arrival at the reference register, slow
     - 5.9111 ns (mean of the registers)
     - 5.9046 ns
   * - Cell area
     - 455,164 um2
     - 455,888 um2 (133 diodes of 5.44 um2)
   * - Wire length
     - 1.93035 m
     - 1.93070 m
   * - Power
     - 123.213 mW
     - 123.222 mW
   * - Router and antenna violations (the ECO's router and check_antennas)
     - 0, 0
     - 0, 0
   * - Stricter antenna deck, gates of the project's own logic
     - 2 gates over 200 (300.3, 223.5)
     - none
   * - ``frozen``: ports, pins, pin order, outline, logic, clock tree, placement
     - (the start)
     - 0 changes each
   * - Goals: cells added, removed, resized, moved; nets rerouted
     - (the start)
     - 0, 0, 0, 0; 156 (at most 156, the ECO's count)

Every own check of ``make signoff`` passed, on the ECO's top: flat timing
at the slow corner setup +0.284 ns and hold +0.049 ns, at the fast corner
+1.716 ns and +0.048 ns; hold buffers 1.65% (lane) and 3.42% (top); 1,780
and 2,266 cells on clock nets, all allowed; cell usage at every stage
from synthesis to the antenna ECO; the floorplan and scan check on both
final layouts; channels 11.52 um and the outline 3657.60 x 2286.00 um;
the IR split (lane 0.087% VDD, 0.076% VSS; top 0.270% VDD, 0.122% VSS)
with current density; lane latency; scan shift at both levels (the top's
8 chains of 4,553 or 4,554 and 701 flops, no mismatch); the four-state
reset simulation; and the stricter antenna deck, which passes both
levels (24 markers in the lane and 34 in the top, all inside the kit's
SRAM layouts) and fails release 1.0's top at ``u_port3/hold10190``
(Metal2 ratio 300.3) and ``u_port1/hold10111`` (223.5), its self-test
(``runs/signoff/own_checks_r13.txt``, ``runs/signoff/strict_antenna_r13.txt``).

``make handoff`` passed with no failed read-back check at either level;
the top's Liberty, written from the ECO's database, is within 0.061 ns
of its own timing on every port group (limit 0.167 ns,
``runs/handoff/hcu_top_r13_liberty_compare.txt``). ``make
handoff-selftest`` rejected the lane abstract without ``bist_mode``, the
constraints naming ``scan_enable`` and the top's LEF with a pin shape
moved by 0.2 um, and listed the hold constraint moved by 10 ps.

Release 1.1's top views against release 1.0's
---------------------------------------------

``make handoff`` wrote release 1.0's top views from the same build as
well, and ``flow/handoff/release_compare.py`` compared them
(``runs/handoff/hcu_top_r13_release_compare.txt``, the summary lines):

- LEF: the same 392 pins and 774 shapes, class and size.
- Liberty at each corner: the same 392 pins and 614 arcs; 732 values moved
  at the slow corner, 728 at the typical, 723 at the fast. Largest moves
  at the slow corner: ``scan_out`` 523 ps (``scan_out[6]`` from
  ``link2_clk``), ``scan_in`` 84 ps, ``scan_en`` 78 ps, ``core_rst_n``
  21 ps, ``core_clk`` 10.6 ps, every other ``core_clk`` port 8.0 to
  8.4 ps, ``link3_data`` 2.5 ps, the other link ports under 0.1 ps.

The causes, traced on the development run (same layout, same ECO result):
the input nets of five scan outputs' port buffers are driven by lanes,
so they got diodes and were routed again on other tracks;
``port_buffer_scan_out_6__net`` kept its length (1,193 um before,
1,180 um after, nearly all Metal3) but its extracted capacitance at the
slow corner fell from 250 fF to 102 fF, with other neighbours, which
moved ``scan_out[6]`` by 0.52 ns. The 2,271 clock nets kept their wires,
but their coupling to the rerouted nets changed, by up to 6 fF on a net
(``lane_trunke_2_net`` 39.3 to 44.8 fF, ``lane_trunkwe_1_net`` 33.6 to
27.8 fF), and the mean ``core_clk`` arrival at the registers moved from
5.9111 to 5.9046 ns at the slow corner; the ``core_clk`` ports' arcs
moved with it. The scan inputs' and ``scan_en``'s paths were not traced.
So the ECO leaves the pins and arcs as they were, but not the values, and
a chip that integrates release 1.0 must time the block again with
release 1.1's models.

A way to keep each net's old route was tried once on R12's databases:
no incremental global route, a guide box on Metal1 and Metal2 from each
diode to its gate added to the net's guides, no wire destroyed, then
detailed routing. The router then connected none of the diodes (0 nets
changed), so that way would need the diodes' branches drawn by the
stage itself, which was not done.

Release 1.0 rebuilt
-------------------

R13 rebuilt release 1.0's databases as R12 built them. The final DEF of
each level equals R12's byte for byte, as do the top's layout picture,
its ``8_grt.odb`` and ``9_drt.odb``, and the lane's views; the final GDS
files differ only in the write times that GDS keeps in its library and
structure records (191 records in the lane's, 333 in the top's; no other
record differs). The top's flow report ``final_summary.rpt`` is R12's.
So this rebuild landed on R12's layout (setup +0.284745 ns in sign-off),
where R11 and a rebuild of 27d7525 reported with the request for release
1.1 landed on another (+0.284356 ns); which of the two layouts a rebuild
gives was not found, and the ECO ran on R12's layout in both its
development run and the release run.

The ECO on R12's databases
--------------------------

Before the release run, the stage was developed and run on a copy of
R12's build folder (the databases of release 1.0's release run), with
``make signoff`` there: 133 diodes on 133 nets, 23 further nets moved by
the router, 0 router and 0 antenna violations in the first round, 14 min;
``SIGNOFF PASS hcu_top_antenna`` with the goals met, and the stricter deck
passing both levels and failing R12's own top GDS at the two hold
buffers. Three faults were found and mended there before the release run:
the diodes were placed in the order of the nets' handles, which are
addresses, so two runs placed them differently; the database was written
after extraction, which drops the router's patches, and sign-off's routing
check then found 7,882 Metal2 minimum-area errors; and the count of
rerouted nets had left out the 23 that the router moved.

Picture
-------

``runs/top_route.png`` is the ECO stage's picture of the top after the
ECO (``build/pnr/hcu_top_antenna/hcu_top.png``, drawn by
``flow/backend/gds.py`` from the ECO's DEF in this run), a generated file
kept in the repository. At its scale it shows no difference from release
1.0's.

Not run
-------

The kit's density rules, power at the slow and fast corners, and any
fault simulation or ATPG were not run. The integration notes list what the
chip must still do.
