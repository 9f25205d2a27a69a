R18: release 1.3's clock trees and shared ties, first builds
============================================================

R18 is the development of release 1.3's clock and tie structure (commits
62dc876 to 5d6e952). The lane's clock tree is now built by the project's
own script from the register map, the top's branches by the same builder,
and the tie cells are shared eight to a tie. These are development builds
in scratch clones at four threads a stage, beside R17's rebuild of
release 1.2. They are not a release run, and no ``make signoff`` was run.

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - What
     - Scripts
   * - R18a
     - lane from placement to views
     - 62dc876 with the tie sharing of 56a5a46
   * - R18b
     - lane from the clock tree, then the top from synthesis through the
       antenna ECO on that lane
     - fc0e61f (clock wires estimated at Metal4's resistance), top with the
       gate move of 5b29ebf
   * - e1, e2
     - R18b's routed lane through the ECO stage only, with the trunk
       rebalance, without (e1) and with (e2) the lock on old cells
     - 5b29ebf
   * - R18c
     - lane from the clock tree with the trunk nets at double width
     - f74f272, reverted in 296cc68
   * - R18d
     - lane from the clock tree with main's lane scripts at 5d6e952, then
       sign-off
     - 5d6e952

Lane
----

From each build's reports and ``make report-structure-lane``, slow corner,
extracted parasitics after the hold ECO. e2 ends at the ECO stage, so its
insertion figures come from a query of the same clock-pin arrivals on its
own extraction, not from the report.

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 (release 1.2)
     - R18a
     - R18b
     - e2
   * - Clock buffers (target at most 1,000)
     - 1,712
     - 870
     - 851
     - 854
   * - ``core_clk`` mean insertion (target 2.2 ns)
     - 3.042 ns
     - 1.964 ns
     - 2.125 ns
     - 2.263 ns
   * - ``core_clk`` spread (target 0.45 ns)
     - 0.684 ns
     - 0.516 ns
     - 0.681 ns
     - 0.370 ns
   * - Tie cells for 4,766 tied pins (target 597)
     - 4,766
     - 614
     - 614
     - 614
   * - Cell area
     - 587,372 um2 (R16, sign-off)
     - 531,685 um2
     - 529,295 um2
     - 529,460 um2
   * - Flow setup, hold slow/fast
     - see R16
     - +0.692, +0.164/+0.054 ns
     - +0.248, +0.145/+0.049 ns
     - +0.300, +0.172/+0.052 ns (after the ECO stage)

The tree has 82 clock gates (68 and 14 clones per region) and, in R18b,
5 ``sg13g2_buf_16`` and 846 ``sg13g2_buf_8``: about 600 leaves, 107
mid-level buffers, 83 drivers, 14 distribution buffers, 3 taps, 2 port
buffers and about 50 delay stages. The design plan's estimate (section
*Lane clock tree*) was about 860. The bank leads came out at 0.83 to
1.05 ns, each bank gate one or two stages up the trunk.

The spread is set by the regions' balance, and that by the long trunk
wires in the corridor. In R18a, balanced on the platform's clock wire
estimate (9 and 3 delay stages in regions 3 and 2), region 3 came out
0.28 ns late. In R18b, balanced with Metal4's resistance (6 and 2 stages),
region 3 came out 0.44 ns early, and the output register's hold to
``hit_data[60]`` missed sign-off by 0.060 ns at the fast corner. The same
trunk net from tap 2 to tap 1 took 0.62 ns in R18b's route and 0.33 ns
when e1 routed it again. So the lane's ECO now sets each region's delay
stages from the extracted arrivals (e1 and e2). In e1, legalizing the new
stages moved a cell on a trunk net, whose new route moved region 1 by
0.3 ns, and the spread reached 0.734 ns. In e2 only new cells move, nine
nets were routed again, and the regions met at 2.252, 2.305 and 2.212 ns.
The mean is then region 1's, which no delay stage can shorten, and misses
2.2 ns by 0.063 ns.

Tried and dropped:

- Repeaters every 300 um on the trunk (trial on release 1.2's placement)
  added 0.3 ns at the clock tree stage.
- Rebalancing on global-route parasitics: they put region 1 at 2.81 ns
  against 2.25 ns extracted, and the incremental edit stopped the stage
  with EST-0104.
- ``repair_timing -recover_power 100`` after global-route repair saved
  610 um2 (0.1%) on a trial and was not kept.
- R18c routed the five trunk nets at double width (double spacing as well
  overflowed the corridor, GRT-0116). Its structure report read 1.916 ns
  and 0.335 ns, but the power report's parasitics check then found 14
  drivers and loads on those nets without parasitics: the extraction of a
  double-width net has no connected path from driver to loads. R18c's
  figures are void and the rule was reverted.

R18d ran main's lane scripts from R18b's placement. Its detailed route
came out as R18b's (the regions' extracted means before the ECO were the
same to the picosecond), and its ECO set the same stages as e2. Sign-off
(``signoff run signoff/hcu_lane.toml -j 8``, excerpt
``runs/signoff/hcu_lane_r18d.txt``) passed 29 checks and failed only
``record``, whose figures are release 1.2's. The output hold that R18b
missed now passes, and every release 1.3 goal is met:

.. code-block:: text

   power_mw=17.701 cell_area_um2=5.3084e+05 setup_slack_ns=0.30004 hold_slack_ns=0.050474
   SIGNOFF FAIL hcu_lane (not signed off): 29 passed; failed: record

Its structure report: 858 clock buffers, ``core_clk`` mean 2.263 ns (FAIL
against 2.2 ns) and spread 0.370 ns (PASS), ``link_clk`` 1.103 and
0.144 ns, 614 ties (FAIL).

``signoff run signoff/hcu_lane.toml`` on R18b (four threads, 17 min):
27 checks passed, ``slack`` failed on the output hold above, ``goals`` on
that hold, and ``record`` on figures that moved from R16's. Its figures
against release 1.3's goals:

.. code-block:: text

   power_mw=17.625 (goal at most 19.0; R16 21.296)
   cell_area_um2=5.3068e+05 (goal at most 555,000; R16 5.8737e+05)
   setup_slack_ns=0.24783 (goal at least 0.100)
   hold_slack_ns=-0.059866 (goal at least 0.030)

Power by group (``make report-power-lane``, typical corner, workload
window), R17 against R18b:

.. list-table::
   :header-rows: 1

   * - Group
     - R17
     - R18b
   * - Clock network
     - 13.348 mW
     - 7.943 mW
   * - Registers
     - 18.959 mW
     - 18.974 mW
   * - Combinational
     - 5.597 mW
     - 5.645 mW
   * - SRAMs
     - 2.125 mW
     - 2.125 mW
   * - Total (slow / typical / fast)
     - 32.987 / 40.029 / 49.154 mW
     - 28.729 / 34.686 / 42.548 mW

Detailed routing's first antenna round now runs with a 20% margin: 82
diodes in R18a and 67 in R18b, then 0 router and 0 antenna violations.
``make report-antenna-margin`` was not run on these layouts.

Top
---

A trial of the new ``top_cts.tcl`` on R17's stitched top (release 1.2's
lane views) gave 971 clock buffers against 2,127 and 17 head delay stages
against 974, with a register spread of 0.312 ns. One hold pass stopped
early (RSZ-0064) and left the link inputs at -0.350 ns; a second pass
took hold to +0.145/+0.050 ns, and the stage now runs two. In the first
build on the new lane, one output-stage gate placed far from its
registers drove a 0.34 pF wire and came out 1 ns late, so a gate more than
100 um from its registers is now moved to them (27 gates in R18b).

R18b's top, on R18b's lane, from synthesis through the antenna ECO
(picture: ``runs/r18_top_route.png``, written by the finish stage):

.. list-table::
   :header-rows: 1

   * - Figure
     - R17 / R16 (release 1.2)
     - R18b
   * - Clock buffers
     - 2,127
     - 972
   * - Balancing delay buffers (target at most 300)
     - 972 ``branch_delay``
     - 29 (21 at heads, 8 ahead of the register tree)
   * - Register spread at the clock tree stage, slow
     - 0.457 ns
     - 0.326 ns
   * - Lanes' registers against the top's mean, routed
     - -0.31 to -0.42 ns
     - -0.40 to -0.43 ns
   * - Tie cells for 3,300 tied pins (target 413)
     - 3,300
     - 432
   * - Antenna ECO
     - 134 diodes on 133 nets
     - 51 diodes on 51 nets
   * - Sign-off ``power_mw`` (goal at most 110)
     - 123.21
     - 97.316
   * - Sign-off ``cell_area_um2`` (goal at most 440,000)
     - 455,893
     - 405,870
   * - Sign-off setup, hold (goals +0.100, +0.030)
     - +0.284, +0.053 ns
     - +0.161, +0.048 ns

``signoff run signoff/hcu_top_antenna.toml`` on R18b's top (six threads):
30 checks passed, among them slack, frozen, routing, drc, lvs, power and
goals; ``levels`` failed because the lane's run failed, and ``record``
because the figures moved. The top's detailed route had left a BIST path
at -1.128 ns (a weak gate driving 0.22 pF across the band); the first ECO
took setup to +0.190 ns.

Own power report of R17's top (``make report-power-top``, typical):
238.4 mW in the workload window, of which 160.4 mW in the four lanes,
37.9 mW in the SRAMs and 19.9 mW in the clock network. It was not run on
R18b's top.

Not run or open
---------------

- A top on R18d's lane, and so the top with main's scripts. A release run
  must rebuild both levels from one commit.
- The tie target: 614 ties for 4,766 pins in the lane and 432 for 3,300
  at the top, 3% and 5% over, at a reach of 50 um. Reaching it takes a
  reach of about 140 um in the lane and 220 um at the top.
- The lane's mean insertion (2.263 ns in e2) misses 2.2 ns.
- The own checks, flat timing, hand-off views, scan shift and the antenna
  margin report on the new layouts.
- Whether two builds of the top give the same DEF.
