R17: power of release 1.2 by group and corner
===============================================

Sign-off measures one power figure per level, at the typical corner. To
plan power recovery for release 1.3 we need to know where the power goes
and how it moves with the corner, so the project now has its own report,
``make report-power`` (``make report-power-lane`` and
``make report-power-top`` for one level). R17 ran it on release 1.2's
layouts, rebuilt from 5fd32c1, to give the figures that recovery starts
from. The lane was reported first, and the top once its layouts were
built.

How the report works
--------------------

The locked testbench runs ``+test=workload`` on the level's final netlist
in Verilator, with cell models written from the restricted typical
Liberty and the project's clock-gate model. For the lane, the top's RTL
holds four copies of the lane's netlist and the lane's activity is that
of ``dut.u_lane0``. Values are dumped over the bench's own measurement
window only, the 10 us in which all four links run at their ceiling
(13,679.66 to 23,679.66 ns in this run), and the bench must pass.

OpenSTA then reads the three corners' Liberty (the restricted standard
cells and the kit's SRAM views), the final netlist, the functional
constraints with the clocks propagated, and the final extraction with
its capacitance scaled by 1.12, 1.0 and 0.88 as the flow scales it. For
the lane the extraction is the hold ECO's (``11_hold.spef``), which the
finish stage reads. Groups follow ``report_power``: SRAMs, then cells
whose every output is on a clock net (buffers and clock gates), then
cells with a register, then the rest. The report fails if less than 95%
of the pins or of the clock pins take their activity from the dump, if a
driver of a loaded net has no parasitics, if the groups do not add up to
``report_power``'s total, or if any step fails.

How it was run
--------------

Commit 5fd32c1 was cloned into a scratch folder, and its ``make`` rebuilt
the lane from 23:30 UTC on 2026-12-23 to 00:53 UTC (detailed route 2,288 s, ECO 1,185 s,
hold ECO 849 s). The report's files were copied into the clone as
untracked files, with ``flow/power.mk`` included from its Makefile, and
``make report-power-lane`` ran there twice: at 01:01 UTC with commit
db1830a (204 s, of which 169 s built the Verilator model) and at 01:18
UTC with commit 5c060dd (32 s, on the first run's model). The second
commit changes how the top reads its lanes' extraction and checks the
parasitics at every corner, and both runs gave the same figures. The clone's ``make`` was building the top's
stages on four other threads throughout.

Lane
----

From ``build/reports/hcu_lane/power_summary.txt``
(``runs/signoff/power_r17.txt``), in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - Slow (1.08 V, 125 C)
     - Typical (1.20 V, 25 C)
     - Fast (1.32 V, -40 C)
     - Share at typical
   * - Clock network (1,712 buffers, 68 clock gates)
     - 10.795
     - 13.348
     - 16.334
     - 33.3%
   * - Registers (4,437 scan flops)
     - 15.872
     - 18.959
     - 23.274
     - 47.4%
   * - Combinational logic
     - 4.579
     - 5.597
     - 6.802
     - 14.0%
   * - SRAMs (four banks)
     - 1.741
     - 2.125
     - 2.743
     - 5.3%
   * - Total
     - 32.987
     - 40.029
     - 49.154
     -
   * - of which leakage
     - 0.0497
     - 0.0308
     - 0.0368
     -

All 91,664 pins took their activity from the dump, the 8,010 clock pins
among them, and every driver of a loaded net had parasitics at each
corner (the 4,451 drivers without are the registers' unused ``Q_N`` pins
and 14 outputs whose nets have no load). The bench passed on the netlist
with the same figures as at sign-off (lane latency 34 cycles, 240.00
Mhit/s).

Where the power is
------------------

The registers and the clock network take four fifths of the lane's
power. The registers take 47%, and nearly all of it is internal power
(17.8 of 19.0 mW at typical), which the scan flops draw mostly at their
clock edges. The clock network takes another third, 7.9 mW internal and
5.4 mW switching. The logic, the SRAMs and leakage share the last fifth.

A query by hand in the same set-up (the same netlist, extraction and
dump, typical corner, outside the report) splits the clock load further:

.. list-table::
   :header-rows: 1

   * - Part
     - Count
     - Power (mW)
   * - ``core_clk`` registers behind a clock gate, clocked on about 48% of the window's cycles
     - 3,373
     - 15.80
   * - ``core_clk`` registers clocked on every cycle
     - 193
     - 1.49
   * - Other ``core_clk`` registers (42 clocked on about 62% of cycles, 128 not in the window)
     - 170
     - 0.35
   * - ``link_clk`` registers (672 of them clocked on about 6% of cycles)
     - 701
     - 1.31
   * - Clock buffers on gated ``core_clk`` nets
     - 1,211
     - 8.87
   * - Clock buffers on ungated ``core_clk`` nets
     - 292
     - 3.68
   * - Clock buffers on ``link_clk`` nets
     - 209
     - 0.45
   * - Clock gates
     - 68
     - 0.35

So the gates already stop the clock on half the cycles at the workload's
peak load, and four buffers in five sit in the tree below them. The tree is
built from ``sg13g2_buf_8`` alone with a largest fanout of 8, which gives
one buffer for every 2.6 registers.

What it suggests for recovery
-----------------------------

- The clock tree is the first target. A tree with fewer and smaller
  buffers, at a higher fanout where the slew allows, cuts the 13.3 mW
  directly, and most of it sits below the gates.
- The registers' 19 mW scales with how often their clocks run. With the
  gates open on about half the cycles at peak load, gating that follows
  the valid data more closely is the next lever. The 193 ungated
  registers are worth little (1.5 mW).
- Leakage is 0.05 mW at the slow corner, 0.15% of the lane's power there,
  so a change of cell threshold would gain nothing.
- Power rises by 23% from typical to fast and falls by 18% to slow. Almost
  all of it is dynamic power, which follows the supply and the process
  corner, so the fast corner sets the budget.

Sign-off recorded 21.296 mW for the lane (``power_mw``, R16). The
report's typical total is 40.03 mW. The report counts the measurement
window only, with every link at its ceiling. How sign-off forms its
activity was not examined, and the two figures are not compared here.

Self-test
---------

``make report-power-selftest`` ran on the development build, on copies
of the same final lane files (not in the clone, where only the report
targets may run):

.. code-block:: text

   PASS: the lane's report passes its own dump
   PASS: the lane's report fails a dump read at hcu_tb/dut/u_lane1:
   FAIL  power report hcu_lane: 0.00% of the pins annotated from the dump, under 95%; 0.00% of the clock pins annotated from the dump, under 95%
   PASS: the lane's report fails a dump without the clock pins of its registers and clock gates:
   FAIL  power report hcu_lane: 42.90% of the clock pins annotated from the dump, under 95%
   PASS: the lane's report fails an extraction without the netlist's nets:
   FAIL  power report hcu_lane: 27954 drivers of a loaded net have no parasitics

A fault found on the way
------------------------

On the development build, with the top's clock-tree netlist, each lane
instance first came out at 35.4 mW against the lane's own 40.0 mW. In
this OpenSTA every ``read_spef -corner`` replaces that corner's
parasitics, so only the last lane kept its wires. Commit 5c060dd reads
the lanes into the corner's set by name and judges the parasitic
annotation at every corner. After it each lane instance took 40.02 mW
there. The lane's own report reads one extraction per corner and was not
affected.

Top
---

``make report-power-top`` then ran in the same clone on the antenna ECO's
final top, once its files existed (typical corner, mW; 537 s of which the
simulation took 381 s):

.. list-table::
   :header-rows: 1

   * - Group
     - Slow
     - Typical
     - Fast
     - Share at typical
   * - Clock network
     - 15.805
     - 19.852
     - 24.657
     - 8.3%
   * - Registers
     - 11.039
     - 13.142
     - 15.899
     - 5.5%
   * - Combinational logic
     - 5.979
     - 7.046
     - 8.215
     - 3.0%
   * - SRAMs (four buffer banks)
     - 31.085
     - 37.942
     - 48.716
     - 15.9%
   * - Lanes (four instances)
     - 132.228
     - 160.447
     - 196.984
     - 67.3%
   * - Total
     - 196.135
     - 238.428
     - 294.473
     -

All 434,347 pins and 39,855 clock pins took their activity from the dump.
The top's own clock network is its largest group after the SRAMs, and the
lanes carry two thirds of its power.

What was not run
----------------

- The top's report before the antenna ECO's final files existed, which
  was run only on a development copy of the routed top (``9_drt``) and is
  left out of the table.
- Glitch power is left out, because the dump comes from a simulation
  without cell delays.
- The lane's activity is that of lane 0 in the workload's window alone.
  The other tests of the bench (BIST, coefficient updates, resets) are
  not counted.
- The fast corner reads the SRAMs' -55 C view, since the kit has no -40 C
  one.
- OpenSTA gives the pins on a clock's root net the activity of the clock's
  definition. That is the bench's 8.333 ns, but the dump's own edges are
  not used there.
