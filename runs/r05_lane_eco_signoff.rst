R05: lane ECO, GDS, views and first full sign-off
=================================================

The lane was taken from its routed database to GDS and through a full
``signoff run``. Before this run the lane was rebuilt from scan stitching
with one change to the clock tree script: the nets of the tree's own
buffers now carry names of their own, because a SPEF reader confused a net
and an instance of the same name. Detailed routing came out as in R04
(0 router violations, 0 antennas), with slightly different hold figures.

ECO on the routed database
--------------------------

Hold repair runs as its own stage (``make eco-lane``, 10_eco.odb) on the
routed database with its extracted parasitics. It added 147 hold buffers
(807 nets lost their wires), routed the changed nets again (3,771 violations
after the first pass, none after six), and needed two more rounds of antenna
repair (20 diodes, then one)::

   after hold repair: router violations 0, antenna violations 0

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - 9_drt
     - 10_eco
   * - slow
     - setup WNS
     - +0.969 ns
     - +0.982 ns
   * - slow
     - hold WNS
     - -0.238 ns
     - +0.060 ns
   * - fast
     - setup WNS
     - +3.352 ns
     - +3.352 ns
   * - fast
     - hold WNS
     - -0.100 ns
     - +0.045 ns
   * - both
     - hold buffers
     - 1.52%
     - 1.92% of cell area

Fill (43,557 plain fill cells, no decap), the final database, DEF, netlist
and GDS followed (``make finish-lane``), then one timing view per corner in
a session of its own and the abstract (``make views-lane``). The views give
core_clk an insertion delay (max_clock_tree_path) of 3.019 ns slow and
1.345 ns fast, which the top's clock tree balances against.

The scan shift simulation passed on the routed netlist (``make
scan-shift-lane``: four core chains of 934 flops and the link chain of 701,
no mismatch), and its self-test fails as it should on a chain one flop too
long. The hold-buffer check passes at 1.92%. The clock-cell check first
failed on three antenna diodes on clock nets (two port diodes, one from
antenna repair) and now reports diodes apart from the tree's cells.

Sign-off
--------

The first ``signoff run signoff/hcu_lane.toml`` took 42 minutes on four
threads. 25 checks passed, among them drc, lvs, antenna, equiv, rtl,
gatesim, ir, power, coverage and mutants. Three failed, all in shift mode:

- slack: the reset pins had input delays in the shift SDC, so link_rst_n fell
  under the 5 ns link-to-core crossing bound on its way into the link-state
  synchronizer (-14.097 ns slow), and core_rst_n failed removal at the reset
  synchronizer's flops (-0.096 ns fast).
- crossings: 28 reset paths that bypass their synchronizers in test mode had
  no entry, and the synchroniser entry (``u_fifo.*``) took the FIFO words,
  which left the qualified entry with nothing.
- exceptions: six shift-mode exceptions were reported as matching no path.
  The SDC had been edited while the run was going, and the line numbers no
  longer matched; the rerun below passes without a change for this.

Both shift SDCs now time the reset pins as asynchronous inputs, as
functional mode does, and the crossing entries name the pointer, drop-count
and link-state registers, with a shift-mode entry for the reset bypass. A
rerun of those three checks on the same layout (``--only
crossings,slack,exceptions``) passed them all: setup +0.501 ns, hold
+0.049 ns over both modes and three corners. The result of the second full
run is in the run table.
