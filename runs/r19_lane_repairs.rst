R19: lane repairs, both levels rebuilt and signed off
=====================================================

R19 builds both levels from the repaired lane RTL (e1454c1) with release
1.3's clock and tie structure, and signs them off. ``make signoff`` started
at e1454c1 in a fresh clone, with ``build`` a link to an empty folder of its
own, at four threads a stage. It stopped at the lane's first global route
(below), and was started again at 089e108. Later commits changed no stage
input, so no stage ran again (the stamps are by content, and synthesis
stamps its design description without the bench runs since 6434162). The
kept sign-off runs used the checkout at 764e3ad (the lane) and 28b5905 (both
tops), which differ only in a row of ``signoff/pending`` that sign-off does
not read. R19 is a development build of release 1.3, not a release run.

Lane repairs
------------

The five repairs, their cases and the tests that cover them are in
*Design review*, section Lane repairs. Each new bench test fails on
release 1.2's RTL (b75ddfd) and passes on the repaired RTL, in a scratch
copy of the bench with only ``rtl/`` taken from b75ddfd:

.. code-block:: text

   sparse_epoch          BENCH FAIL at 24228.198 ns: unexpected hit: lane 2 pixel 158 time 01b7a8aa E 109 flags 10000,
                         expected lane 2 pixel 158 time 01b9a8aa ...
   flush_read_register   BENCH FAIL at 19137.735 ns: DISCARDS[1] reads 5, expected 6 to 12       (input A)
                         BENCH FAIL at 63452.629 ns: EPOCH_LOST[3] reads 1, expected 6 to 6      (input C)
                         BENCH FAIL at 77734.391 ns: unexpected hit: lane 2 pixel 863 ... flags 00010, expected ... 00011 (input B)
   flush_drop_mark       lane 0: the hit after a link reset 0.5 ns after a drop-marked word has no OVF
   resets                DISCARDS[0] reads 1, expected 2 to 2

The first sign-off runs' mutation check left one new survivor, mutant 30
of the lane (entry 10 of the flush's drop-mark scan tested at entry 11's
position). ``flush_drop_mark`` now flushes a drop-marked word from every
one of the 16 entries (764e3ad). It fails on that mutant and on its mirror
(entry 9) in scratch copies, and the sign-off runs below no longer list it.

Sign-off's crossing check can't show item 4. Its help leaves reset-domain
crossings out, and on release 1.2's placed lane (5fd32c1, built here beside
R19), with the reset entry narrowed to the reset synchronizers, it still
passes and lists only the synchronizer's two flops from ``link_rst_n``
(``runs/signoff/crossings_release_1_2_narrowed.txt``). The project's
reset-domain check (``make check-reset-domains``) stands in. On release
1.2's lane it lists 21 paths from ``u_fifo.resume_count``, among them
``write_bin`` and ``write_gray``, and on the repaired lane it passes.

Global route
------------

The repaired lane's first global route ended with three overflows of one
track (Metal2 and Metal4, both upright) in the corridor beside the top end
of bank 2, at 828 to 871 um by 1,245 to 1,260 um, where the 390 nets that
pass a bank run upright beside logic placed in the corridor. Metal4 was
8% used overall. Its layer adjustment went from 0.1 to 0.05 at both levels
(089e108), and the lane and the top then routed with no overflow.

Stage times
-----------

From ``build/stage_times.txt``, four threads a stage, on a machine shared
with a rebuild of release 1.2 and the helpers' bench runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Stage times (s)
     - Total (s)
   * - lane
     - synthesis 102, floorplan 2, scan 2, grid 2, placement 112, stitch 11,
       clock tree 104, global route 240, detailed route 2,987, ECO 546,
       hold ECO 43, finish 32, views 31, 33 and 34
     - 4,248
   * - top
     - synthesis 75, floorplan 1, scan 2, grid 3, placement 62, stitch 9,
       clock tree 59, global route 181, detailed route 1,866, first ECO
       1,183, second ECO 988, finish 33
     - 4,462
   * - top, antenna ECO
     - stubs 242, repair 291, timing 26
     - 559

Sign-off
--------

From ``runs/signoff/NAME_r19.txt``, written from each kept run's report
(``flow/signoff_excerpt.py``), and ``runs/signoff/own_checks_r19.txt``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Open or failed
     - ``power_mw``, cell area, setup, hold
   * - ``hcu_lane``
     - ``SIGNOFF OPEN``, 28 checks pass
     - goals: ``setup_slack_ns`` 0.083367 against 0.1 (pending)
     - 17.858 mW, 537,433 um2, +0.083367 ns (shift mode), +0.04093 ns
   * - ``hcu_top``
     - ``SIGNOFF OPEN``, 29 checks pass
     - levels: the lane's run is OPEN
     - 98.268 mW, 407,797 um2, +0.3072 ns, +0.062872 ns
   * - ``hcu_top_antenna``
     - ``SIGNOFF OPEN``, 30 checks pass
     - levels: the lane's run is OPEN
     - 98.269 mW, 407,920 um2, +0.3072 ns, +0.062877 ns

The lane's worst setup path is in shift mode at the slow corner:
``core_rst_n``, which test mode takes straight to the flops, runs through
the reset tree and two corridor crossings into the recovery check of
``u_fifo/read_bin[0]`` under the 5.0 ns reset bound. The functional mode's
worst is +0.980 ns. It was found after the top's build had started on the
lane's views, and a lane ECO would have rebuilt the top, so it stands in
``signoff/pending`` untried.

The first runs of the two tops started while a second lane run (with the
strengthened bench) was still writing its folder. They failed ``levels``
and LVS inside the lane, which read the lane's run, and ``hcu_top``'s DRC
lost one deck to the machine's memory (KLayout killed, with a rebuild of
release 1.2 and the power report running beside it). Both tops were run
again alone, side by side, and those are the runs above. The lane's kept
run is its third, on the final bench. The pending list gained the top's
tie row after that run, a row that sign-off does not read, so its resume
manifest was written again by hand rather than repeating the 18-minute
run.

``make signoff`` at the end, with every stage and sign-off run up to date,
ran the own checks (``runs/signoff/own_checks_r19.txt``). All pass but the
stricter antenna deck. Two lane gates exceed 200 under it, in the lane's
GDS and in the top's:

.. code-block:: text

   own logic  Ant.b_Metal2 ratio 201.1 at (556.59, 1340.18) in hcu_lane, gate of u_walk/hold[6].p0_q[6]$_DFF_P_ (sg13g2_sdfrbp_2)
   own logic  Ant.b_Metal3 ratio 200.2 ... gate of u_energy/side[13].q[24]$_DFF_P_ (sg13g2_sdfrbp_2)
   FAIL  strict antenna hcu_lane: 58 markers, 22 at gates of the project's own logic, 36 inside kit SRAM layouts
   FAIL  strict antenna hcu_top: 78 markers, 22 at gates of the project's own logic, 56 inside kit SRAM layouts

The router's first antenna round ran with a 20% margin, and the kit's deck
and sign-off's antenna check pass. The stricter deck counts a driver that
only a higher metal joins as no protection, and these two nets are over by
1.1 and 0.2. The check's self-test on the top before its antenna ECO
passes here only because that GDS holds the same two lane gates, not at
the two hold buffers of release 1.0 that it was written for.

Release 1.3's targets
---------------------

Before is release 1.2 (R16 for sign-off's figures, R17's rebuild for the
own reports), after is R19. Power by group is the project's report (``make
report-power``) in the workload's 10 us window at four threads, about twice
sign-off's whole-run ``power_mw``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.2
     - R19
   * - Lane ``power_mw`` (sign-off, typical)
     - at most 19.0 mW
     - 21.296 (R16)
     - 17.858
   * - Top ``power_mw``, with the lanes
     - at most 110.0 mW
     - 123.213 (R16)
     - 98.269
   * - Lane cell area
     - at most 555,000 um2
     - 587,372 (R16)
     - 537,433
   * - Top cell area
     - at most 440,000 um2
     - 455,893 (R16)
     - 407,920
   * - Lane clock buffers and inverters
     - at most 1,000
     - 1,712 (R17)
     - 867
   * - Lane ``core_clk`` insertion, slow corner, mean and spread
     - 2.2 ns and 0.45 ns
     - 3.042 and 0.684 ns (R17)
     - 2.011 and 0.349 ns
   * - Lane ``link_clk`` insertion, mean and spread
     - 2.2 ns and 0.45 ns
     - 1.533 and 0.178 ns (R17)
     - 1.197 and 0.123 ns
   * - Top balancing delay buffers
     - at most 300
     - 972 (R17)
     - 23
   * - Top clock buffers, besides gates
     - none
     - 2,127 (R17)
     - 958
   * - Lane ties for 4,783 tied pins (4,766 in R17)
     - 599
     - 4,766 (R17)
     - 616 (pending)
   * - Top ties for 3,300 tied pins
     - 413
     - 3,300 (R17)
     - 431 (pending)
   * - Setup and hold, lane
     - +0.100 and +0.030 ns
     - +0.303 and +0.048 ns (R16)
     - +0.083 (pending) and +0.041 ns
   * - Setup and hold, top after the antenna ECO
     - +0.100 and +0.030 ns
     - +0.284 and +0.053 ns (R16)
     - +0.307 and +0.063 ns
   * - Hold buffers, lane and top
     - at most 10%
     - 1.65% and 3.42% (R16)
     - 0.83% and 3.96%
   * - Static IR drop, VDD and VSS (sign-off)
     - 2.0% lane, 1.0% top
     - lane 0.087% and 0.076%, top 0.270% and 0.122% (R16, own split)
     - lane 0.064% and 0.057%, top 0.066% and 0.065%
   * - Antenna ECO diodes at the top
     - none
     - 133 nets (R16)
     - 23 nets

The lanes sit at the top's registers' mean within 0.21 to 0.25 ns at the
slow corner (structure report, with the lane view's 2.050 ns), and flat
timing across both levels passes at +0.307 and +0.140 ns (slow) and
+1.735 and +0.034 ns (fast).

Lane power by group (mW, ``make report-power-lane``):

.. code-block:: text

   group                     slow       typ      fast  typ share
   R17  clock network      10.795    13.348    16.334     33.3%
   R19  clock network       6.767     8.287    10.068     23.8%
   R17  registers          15.872    18.959    23.274     47.4%
   R19  registers          15.852    18.962    23.311     54.4%
   R17  combinational       4.579     5.597     6.802     14.0%
   R19  combinational       4.505     5.500     6.673     15.8%
   R17  macros (SRAM)       1.741     2.125     2.743      5.3%
   R19  macros (SRAM)       1.741     2.125     2.743      6.1%
   R17  total              32.987    40.029    49.154
   R19  total              28.865    34.874    42.794

Top power by group (mW, ``make report-power-top``):

.. code-block:: text

   group                     slow       typ      fast  typ share
   R17  clock network      15.805    19.852    24.657      8.3%
   R19  clock network       6.746     8.361    10.222      4.1%
   R17  registers          11.039    13.142    15.899      5.5%
   R19  registers          10.853    12.946    15.703      6.3%
   R17  combinational       5.979     7.046     8.215      3.0%
   R19  combinational       6.240     7.340     8.542      3.6%
   R17  macros (SRAM)      31.085    37.942    48.716     15.9%
   R19  macros (SRAM)      31.085    37.942    48.716     18.4%
   R17  lanes (4)         132.228   160.447   196.984     67.3%
   R19  lanes (4)         115.745   139.829   171.547     67.7%
   R17  total             196.135   238.428   294.473
   R19  total             170.667   206.417   254.729

The top's report fails its own sum check in R19: the groups' leakage at
the typical corner adds up to 1.37637e-04 W against report_power's
1.37653e-04 W (16 nW, 1.2e-4 of it, over the 1e-4 allowed). The groups
above are complete otherwise, and where the 16 nW goes was not found.

What failed or was not run
--------------------------

- The lane's setup goal (0.083 ns against 0.100 ns, shift mode) and the
  tie targets at both levels (616 against 599, 431 against 413) are missed
  and pending, so every configuration reads ``SIGNOFF OPEN``.
- The stricter antenna deck fails at two lane gates (above).
- The top's power report fails its own sum check by 16 nW of leakage.
- ``make handoff`` wrote both levels' views and read every one back
  (``runs/signoff/handoff_r19.txt``), and the top's views after the
  antenna ECO match those before it in pins, shapes and arcs, the largest
  move being ``scan_out[6]``'s clock-to-output, 584 ps at the slow corner.
  The comparison with release 1.2's views was not made, so the target
  fails there: the rebuild of release 1.2 beside R19 was stopped at its
  top's first ECO to free memory for the tops' sign-off runs.
- No ``--release`` run was made, and no second build has shown that R19's
  layouts repeat.
- Mutants 7 and 29 of the lane and 6 of the top survive, as in R16.
