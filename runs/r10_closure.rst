R10: the lane's last hold miss, the lane signed off on the new flow, the top rebuilt by make
==========================================================================================

This record covers the closure work of the session after R09: a hold ECO
stage for the lane, the lane's recorded sign-off run, the top rebuilt from
its floorplan by ``make`` on the lane's final views, and ``make signoff``
made to resume from the levels whose inputs changed. Figures are at the
slow corner unless marked fast.

Lane: the last hold miss
------------------------

R09's lane failed sign-off on one hold endpoint, -0.0045 ns at the slow
corner on bank 3's A_DIN[16]. The ECO's hold repair (``eco.tcl``) works on
the parasitics of the routing before it, and the rerouting of its own nets
moves some paths again; a second repair_timing round put no buffer on that
pin. The SRAM's hold time there grows with the data slew (0.167 ns at the
flop's Q, 0.223 ns at the pin after the new wire).

A new stage, ``11_hold`` (``flow/backend/hold_eco.tcl``), reads the ECO's
database and its extraction scaled per corner as sign-off scales it, finds
every endpoint whose hold slack at either corner lies under 0.03 ns, and
puts a delay cell ahead of that pin alone (``insert_buffer -load_pins``).
The cell is the first of buf_2, dlygate4sd1_1, dlygate4sd2_1 and
dlygate4sd3_1 that meets the margin while the pin's setup keeps it. Every
other cell is locked while the new ones are legalised, and only the split
nets lose their wires before the incremental route. The finishing stage
reads ``11_hold.odb``.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Cell
     - Hold before (ns)
     - Hold after, estimated (ns)
   * - u_banks/u_bank3/u_macro/A_DIN[16]
     - dlygate4sd1_1
     - -0.0045
     - 0.0701
   * - u_banks/u_bank3/u_macro/A_DIN[18]
     - dlygate4sd1_1
     - 0.0293
     - 0.0986
   * - u_ctrl/piece[29] D
     - buf_2
     - 0.0104
     - 0.0419
   * - u_ctrl/piece[9] D
     - buf_2
     - 0.0189
     - 0.0555
   * - u_ctrl/piece[1] D
     - buf_2
     - 0.0232
     - 0.0601
   * - u_ctrl/piece[28] D
     - buf_2
     - 0.0278
     - 0.0641

The incremental route ended with no violation after one round of antenna
repair (one violation found, one diode), in 1,730 s on four threads.

Lane: sign-off
--------------

``make signoff-level-hcu_lane`` at commit b99af44 gave
``SIGNOFF PASS hcu_lane: 29 passed`` with the figures recorded
(``runs/signoff/hcu_lane_r10.txt``). Its first run, one commit earlier,
failed only because the pending row for the hold miss no longer had
anything under it; the row was removed.

.. list-table::
   :header-rows: 1

   * - Check (func mode)
     - Flow, final stage
     - Sign-off
   * - setup, slow
     - 0.303
     - 0.30299
   * - hold, slow
     - 0.049
     - 0.049011
   * - setup, fast
     - 3.463
     - 3.4629
   * - hold, fast
     - 0.048
     - 0.047911
   * - setup, typical
     - (not timed by the flow)
     - 2.4784
   * - hold, typical
     - (not timed by the flow)
     - 0.070408

Shift mode gives the same hold figures and setup +0.708 ns at the slow
corner. Power is 21.30 mW, cell area 587,372 um2 and the die 1,691,409
um2 (the goal passes). The own checks run on the lane's final database so
far: hold buffers 1.65% of cell area (the check now also counts the
hold_eco cells), 1,780 cells on clock nets, all of drive 4 and up or the
clock gate, and scan shift through all five chains without a mismatch.

The lane's views were written again from the new layout. The LEF came out
unchanged; the Liberty moved by under 1 ps on some arcs (for example a
clock-to-output of 1.70238 ns became 1.70178 ns). The views are now written
into a scratch folder and a file replaces the old one only where its
content differs, and the top's floorplan depends on the Liberty as well as
the LEF. The top, which had reached detailed routing on the earlier views,
was therefore started again from its floorplan.

Lane views: derates in the model's checks
-----------------------------------------

``write_timing_model`` sets every ``set_timing_derate`` aside while it runs:
on a small probe block (a clock trunk of 1.49 ns and a few flops, in
``build/exp/model_probe``) the model came out byte-identical with and
without the project's derates, at both corners. Its input setup arc is the
data delay less the clock latency plus the library setup, and its hold arc
the latency less the data delay plus the library hold, all without derate.
The level above derates the model's delay arcs but never its checks, so
every input check of the lane's views was optimistic by about 5% of the
data delay plus the clock latency, on hold as much as on setup.
Clock-to-output and combinational arcs are derated once, at the top, as
they should be.

``flow/backend/timing_model.tcl`` (``write_block_model``) writes the model
and then computes each input's setup and hold margin again with the
derates in force, endpoint by endpoint, and writes it over the model's
value. With the derates removed it gives back all 355 of the model's check
values within 0.01 ps. The lane's views (``views.tcl``) and the hand-off
Liberty now use it. The lane's slow views against the lane's netlist
timing (final database, its extraction scaled 1.12, functional
constraints, the same port constraints on both sides), worst slack per
group in ns:

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Netlist
     - Views as written
     - Views with derated checks
   * - link_data
     - setup
     - 3.947
     - 4.019
     - 3.878
   * - link_data
     - hold
     - 0.066
     - 0.131
     - 0.097
   * - coef_*
     - setup
     - 2.846
     - 2.961
     - 2.745
   * - coef_*
     - hold
     - 0.049
     - 0.152
     - 0.066
   * - ctl_*
     - setup
     - 2.538
     - 2.715
     - 2.499
   * - ctl_*
     - hold
     - 0.236
     - 0.344
     - 0.248
   * - bist inputs
     - setup
     - 3.041
     - 3.230
     - 3.003
   * - scan_in
     - hold
     - 0.158
     - 0.245
     - 0.169

Outputs agree within 0.022 ns either way. What is left: input setup up to
0.126 ns pessimistic and input hold up to 0.034 ns optimistic on single
ports (link_data[27]), most of it from the clock ports being left undriven
while the model is written; and the reset inputs, whose
``set_max_delay -ignore_clock_latency`` a model can't express, stay about
1.3 ns optimistic on setup (flat timing and sign-off's own reset checks
time them). On R08's top, timed on the corrected views, the fast corner
misses hold on twelve link data ports into the lanes (worst -0.028 ns on
link0_data[11]), where the views as written showed +0.019 ns.

Top: rebuilt from the floorplan
-------------------------------

The top was started from its floorplan by ``make`` three times in this
session: on the lane views of R09's layout, stopped when the lane's hold
ECO changed the views; on the hold ECO's views, stopped during detailed
routing when the model's checks were found optimistic; and on the
corrected views, whose detailed routing was running at this record's
landing. The second build gave, on four threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Slow setup WNS / TNS (ns)
     - Hold WNS slow / fast (ns)
   * - floorplan, scan, grid
     - 8 s
     - -
     - -
   * - placement
     - 140 s
     - -
     - -
   * - scan stitch
     - 15 s
     - -
     - -
   * - clock tree
     - 230 s
     - -
     - -
   * - global route
     - 517 s
     - -0.007 / -0.007
     - +0.117 / +0.023
   * - detailed route
     - stopped after 2 h 55 min, at iteration 12
     - -
     - -

Global routing had no overflow, and its one setup miss was out_ready's
path into u_out/out_data[104] through an o21ai_1 and an a21o_2 (0.32 and
0.41 ns). Detailed routing was slow where R08's routed in 22 minutes: the
violations went 18,181, 8,375, 7,042, 2,760, 2,274, 1,556, 1,280, 994,
757, 604, 46 and 32 over its first twelve iterations, at 12 to 20
minutes each for the first six with about two of the four threads busy.
The output region is the likely cause: after global routing it holds
2,826 cells on 60,987 um2 of its 73,128 um2 (83%), 2,006 of them u_out's
(its other 1,900 cells, the prefetch entries, lie outside), 298 of
u_merge and 273 clock and balancing buffers. The router's report of where
its violations lay was not reached, so this is not confirmed.

A global-route trial on the third build (commit be7772f, reverted in
53be49c) gave Metal2 an adjustment of 0.65 at the top, so that its guides
would leave Metal2 to pin access, as the closing notes advise for this kit
at size. Metal2's demand fell from 56,336 to 38,155 and Metal4's rose from
16,559 to 28,206, with no overflow, but global routing kept the overflow
away by detours: u_out/_0934_, from an o21ai_1 in the band below buffer
SRAM 2 to its loads in the output region 250 um away, went east round the
SRAM and back along the north edge, 5.8 mm of guides and 0.79 pF, and after
the stage's repair the worst setup slack was -7.317 ns (on the path from
u_out/read_ptr[1] into out_data[74]). The adjustment went
back to 0.2 and the third build was started again from global routing.
The entry to the output region from the band below the SRAMs is the
bottleneck: only the band's 113 um height joins the region to the rest of
the top's logic.

The third build's global routing, on the corrected views with the
adjustment back at 0.2 (471 s), has no overflow and leaves slow setup at
-0.033 ns (TNS -0.067 ns, out_ready into u_out/out_data[101]) and hold at
+0.063 ns (slow) and +0.030 ns (fast), with hold buffers at 3.63% of the
top's cell area. Its detailed routing started at 04:37 and was stopped by
this session's landing, after its first two iterations had left 16,758
and 6,490 violations (the second build: 18,181 and 8,375).

Hand-off views of the lane
--------------------------

``make build/handoff/hcu_lane/views.done`` wrote the lane's hand-off views
from its final database in 319 s (four threads, the Liberty through
``write_block_model``, 355 checks replaced at each corner), and the lane's
read-back (``flow/handoff/readback.py``, 167 s) passed every check: LEF,
GDS, both netlists, 338 and 340 port slacks with the hand-off constraints
equal to the flow's within 0.1 ps in each mode and corner, and every
Liberty pin and arc in the LEF and the netlist
(``runs/handoff/hcu_lane_r10_readback.txt``). The top's hand-off waits for
its rebuild.

``make signoff`` and resumed runs
---------------------------------

``make signoff`` now runs each level through ``make signoff-level-LEVEL``,
which repeats a level's sign-off only if its last run did not pass or an
input changed: the files that the run's report lists with their hashes,
and a manifest (``flow/signoff_resume.py``) of the configuration and
limits, ``signoff/pending``, the constraints' sourced scripts, the
``signoff`` version and, for the top, the lane's views, GDS and run. The
lane's passing run above stands for ``make signoff`` as long as none of
these change. The lane's sign-off took 1,901 s on eight cores.

Stage wall times
----------------

Four threads, from ``build/stage_times.txt`` (R09 for the lane's stages
up to its ECO):

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane
     - Top
   * - synthesis
     - 151 s
     - 97 to 166 s
   * - floorplan, scan, grid
     - 10 s
     - 8 s
   * - placement
     - 234 s
     - 122 to 140 s
   * - scan stitch
     - 22 s
     - 15 s
   * - clock tree
     - 232 s
     - 223 to 230 s
   * - global route
     - 681 s
     - 483 to 517 s
   * - detailed route
     - 6,343 s
     - over 10,500 s (not finished)
   * - ECO
     - 2,747 to 3,081 s
     - not run
   * - hold ECO
     - 1,730 s
     - -
   * - finish
     - 38 to 61 s
     - not run
   * - views, each corner
     - 31 to 53 s
     - -
   * - sign-off (eight cores)
     - 1,901 s
     - not run

Not run in this session
-----------------------

The top's detailed routing, both ECOs, its GDS and sign-off on the new
lane, flat timing, the IR split and scan shift on a rebuilt top, and
``make signoff`` as a whole. The out_ready and out_data paths before and
after the output region can only be shown in sign-off and flat timing once
the top is finished.
