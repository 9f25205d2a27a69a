R07: top clock trunk, routing and GDS
=====================================

The top's clock tree was rebuilt as a trunk of the project's own (commit
fd1e66a), and the top was taken from there through global and detailed
routing. This record gives what each step of ``make cts-top``,
``make grt-top`` and ``make route-top`` reported; figures are at the slow
corner unless marked fast.

Clock trunk
-----------

Record R06 left the top with OpenROAD's tree builder, whose registers came
out 2.5 ns apart even after its branch heads were balanced. The top's logic
lies in a band about 115 um high north of the lanes and below the buffer
SRAMs, 3.6 mm long, with wider ends west and east of the SRAMs and in the
gap between them. flow/backend/top_cts.tcl now builds:

- a chain of clock buffers from the core_clk port, down the west edge and
  along the band, to a root point midway between the pins of lane 0 and
  lane 3, every 200 um or less;
- from the root, a balanced binary tree to the four lanes' core_clk pins;
  every node's two arms have the same length and number of buffers;
- from the root, a feed to the band's middle and a balanced binary tree to
  sixteen taps, one in the middle of each 228 um segment of the band;
- each clock gate cloned once for every segment that holds some of its
  registers, so that no gated net leaves its segment (97 clones of 51
  gates; the clones share the gate's enable and test enable);
- local trees by the builder below each tap and each gate, and nothing
  above them (``clock_tree_synthesis -clk_nets``).

The branch heads (every clock gate, and every buffer that drives registers
itself) are then brought up to the 90th percentile of their mean arrivals
by delay buffers placed at the head. A buffer's delay goes between it and
its own registers only, since a buffer that drives registers can also drive
a gate or another buffer: a first version that delayed the buffer's input
delayed those branches twice and left the spread at 0.90 ns. Moving late
heads up the tree, as R06 did, was dropped, since each move loaded the
trunk and shifted every branch below it.

Buffers between the root and the register tree's feed then line the top's
registers up with the lanes' registers (pin arrival plus the lane view's
insertion delay); their number is the one that leaves the smallest gap at
either corner. Each buffer SRAM gets a clock buffer of its own, hung on the
ungated net whose arrival comes closest to the planned 1.2 ns lead ahead of
its DOUT capture registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06 (builder, heads balanced)
     - R07 (trunk)
   * - Register arrivals, slow, as built
     - 2.929 to 7.799 ns
     - 3.538 to 4.523 ns (spread 0.985)
   * - Register arrivals, slow, after the heads
     - 4.570 to 7.053 ns
     - 4.249 to 4.521 ns (spread 0.272)
   * - Register arrivals, fast, after the heads
     - 2.105 to 4.212 ns
     - 1.696 to 1.830 ns (spread 0.134)
   * - Trunk buffers / delay buffers at heads / delay ahead of the feed
     - -
     - 88 / 974 / 13
   * - Lanes against the top's mean, slow / fast
     - -0.30 / -0.39 ns
     - -0.14 / +0.12 ns
   * - SRAM clock lead, slow (planned 1.2, 0.6 to 2.2 ns)
     - not measured
     - 1.248 to 1.324 ns
   * - Clock cells
     - 2,992 (70,573 um2)
     - 2,085 buf_8 and 148 slgcp_1 (49,179 um2 of buffers)
   * - Setup WNS before / after repair
     - -1.383 / -4.645 ns
     - -1.277 / -0.196 ns
   * - Hold WNS after repair, slow / fast
     - -0.777 / -1.211 ns
     - +0.113 / +0.050 ns
   * - Hold buffers
     - 11.61%
     - 1.59%

The worst setup path after the tree was out_ready into the output data
registers (-0.196 ns): out_ready arrives 5.4 ns into the cycle by its port
budget and fans out to 129 registers.

The delay buffers at the heads (974 buf_8) are the price of a tree whose
local parts the builder sizes freely; they add about 23,000 um2 and clock
power, and a tree with fewer of them is left for later.

Global route
------------

``make grt-top`` on this tree: the first global route had no overflow
(Metal3 39.97%, Metal5 24.12% of their capacity used), and repair on the
global routes and antenna repair followed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - Setup WNS / TNS
     - -0.225 / -2.645 ns
     - +0.049 / 0 ns
   * - Hold WNS, slow / fast
     - -0.066 / +0.010 ns
     - +0.086 / +0.050 ns
   * - Hold buffers
     - 1.59%
     - 1.79%
   * - Register arrivals, slow
     - -
     - 5.856 to 6.156 ns (spread 0.300)
   * - Antenna violations on the global routes
     - 30
     - 0

Own checks on 8_grt.odb: ``make check-hold-buffers LEVEL=hcu_top
CHECK_DB=build/pnr/hcu_top/8_grt.odb`` passes (1.79%, 473 delay cells), and
``make check-clock-cells`` on the same database passes (2,233 cells on
clock nets, all buf_8 or slgcp_1).

``signoff run signoff/hcu_top.toml --early build/pnr/hcu_top/8_grt.odb``:
SIGNOFF PARTIAL with lock, exceptions, constrained and sdc passed (the
reset ports are timed by set_max_delay alone, as a note says).

Detailed route and the first ECO
--------------------------------

``make route-top`` (flow/backend/drt.tcl, four threads): the router
started at 11,840 violations and ended at 0; three rounds of antenna repair
left check_antennas with 4 violations on two nets of the port logic
(cumulative Via3 and Via4 ratios of 325 to 395, limit 200). Extracted
parasitics: setup +0.120 ns, hold -0.059 ns (slow) and -0.064 ns (fast).

``make eco-top`` with the lane's ECO script (hold repair on the extracted
parasitics, rerouting of 155 touched nets, antenna repair): 0 router and 0
antenna violations, setup +0.121 ns, hold +0.087 / +0.051 ns, hold
buffers 1.95%. ``make finish-top`` then wrote the fill, the final database
and the GDS (the lane's GDS merged in; the picture is
``runs/top_route.png``).

Own checks on that final database: ``make check-hold-buffers LEVEL=hcu_top``
passes (1.95%, 516 delay cells), ``make check-clock-cells LEVEL=hcu_top``
passes, ``make cell-usage`` passes at every stage of both levels, and
``make scan-shift-top`` passes (SCAN SHIFT PASS: the eight chains of the
top's netlist with the lanes' netlists, four core chains of 4,553 or 4,554
flops and four link chains of 701).

First full sign-off of the top
------------------------------

``signoff run signoff/hcu_top.toml --record`` on that GDS gave SIGNOFF FAIL
with 25 checks passed, drc (47 minutes), lvs, antenna, routing, ir, power,
levels, gatesim, bench, coverage and mutants among them. The summary is
``runs/signoff/hcu_top_r07_first.txt``. What failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Item and figure
     - Cause
   * - electrical
     - slew at u_buffer/u_sram2 A_DIN[13] 0.793 ns (limit 0.595) and two
       more pins; 649.6 fF on one register output (limit 600); ten ports
       meet logic with no buffer (link0..3_rst_n, scan outputs)
     - long wires at the slow corner, read with 1.12 times the extracted
       capacitance; the link resets and scan outputs run straight from the
       ports to the lanes' pins
   * - slack
     - setup, func, slow: -0.108 ns, u_buffer/expect_value to
       u_buffer/bist_fail[2]; recovery, shift, slow: -0.394 ns,
       core_rst_n to u_merge/u_queue3.write_ptr[0], 56 endpoints
     - weak gates on the BIST compare's long nets; the shift-mode reset
       runs through nine buf_2 stages of 0.4 to 0.8 ns against its 5 ns
       bound
   * - crossings
     - link0..3_rst_n into the lanes unlisted; core_rst_n reaches the
       lanes' core_rst_n pins, which are no flip-flops
     - the lanes synchronise both resets inside, which the top can't see
   * - equiv
     - u_lane0/scan_in[0..3] differ from the synthesised netlist
     - the top's flops are stitched ahead of lane 0 on the core chains
   * - rtl
     - u_cfg.state unmatched, with u_cfg._1676_ only in the final netlist
       and beat_data[63] and u_merge.held_word[63] only in the RTL;
       u_buffer.u_sram1.u_macro/A_DIN[31] unmatched
     - synthesis left one flop of the configuration decoder's state without
       its name and removed two registers as constant; the RTL comparison
       can't pair them

Mends (commit 66ffe58): the top's ECO is now its own script,
flow/backend/top_eco.tcl. It adds a buffer at every port whose net holds
more than one cell or a cell that is not a buffer (213 ports: the ten
that sign-off named, the lanes' link inputs, and configuration inputs whose
input buffer shared the port's net with a hold buffer), makes every buf_1 and buf_2 of the reset trees a
buf_8 (126 cells), runs repair_design with 20% slew and capacitance margins
and setup repair with a 0.3 ns margin, then hold repair, and reroutes. The
lane reset pins get crossing entries of scheme other (each lane's own
sign-off proves its synchronizers), and the lanes' scan inputs are held at
0 in the functional comparison, since a lane reads them only with scan_en
at 1. Nothing was changed for the rtl failure before the second run.

Second ECO and sign-off
-----------------------

``make eco-top`` with flow/backend/top_eco.tcl, from the routed database:
213 port buffers, 126 reset-tree buffers made buf_8, repair_design (10
slew, 6 fan-out and 4 capacitance violations, 23 buffers), setup repair on
142 endpoints, 45 hold buffers, 2,112 nets rerouted, three rounds of
antenna repair (22, 4 and 2 nets), and 0 router and 0 antenna violations at
the end. Its extracted timing: setup -0.102 ns (slow), hold +0.058 /
+0.039 ns, hold buffers 1.93%. The setup miss is new: repair_design spread
the enable of u_merge/u_beat_gate to its clones through buf_2 fan-out
buffers across the band.

``signoff run signoff/hcu_top.toml --record`` on the new GDS (summary
``runs/signoff/hcu_top_r07_second.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - electrical
     - fail: 3 slews, 1 load, 10 ports
     - fail: 2 slews at the slow corner (u_sram2 B_ADDR[6] 0.996 ns,
       A_DIN[13] 0.597 ns, limit 0.595) and 1 at the typical (B_ADDR[6]
       0.601 ns, limit 0.476); loads and ports pass
   * - slack
     - fail: setup -0.108 ns (func), recovery -0.394 ns (shift)
     - fail: setup -0.472 ns (func, slow), u_merge/beat_valid to the
       u_beat_gate clones' enables, 4 of 7,471 endpoints; shift passes
   * - crossings
     - fail
     - pass (the three entries of scheme other are printed as not verified)
   * - equiv
     - fail
     - pass, compared with scan_en, test_mode and the lanes' scan inputs at 0
   * - rtl
     - fail
     - pass (6 of 6); why the first run's unpaired registers paired in the
       second was not examined

The second run ended SIGNOFF FAIL with 28 checks passed (drc in 51
minutes, lvs, antenna, levels and goals among them) and electrical and slack
failed; hold +0.028 ns, power 121.09 mW, cell area 441,370 um2. Both
failures stand in signoff/pending for the next ECO.

Own checks on the final layouts of both levels, read from the second run's
outputs under build/signoff:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-flat-timing``
     - fail: slow setup -0.596 ns (u_merge/beat_valid to a u_beat_gate clone,
       as in sign-off), hold -0.099 ns (slow) and -0.035 ns (fast) from
       scan_in[3] to a merge queue flop's scan input, whose input delay the
       flat run counts from a lane register's clock arrival
   * - ``make check-hold-buffers LEVEL=hcu_top``
     - pass: 1.93% of cell area
   * - ``make check-clock-cells LEVEL=hcu_top``
     - pass: 2,233 cells on clock nets, all buf_8 or slgcp_1
   * - ``make check-ir-split``
     - pass: lane 0.084% (VDD) and 0.069% (VSS) against 2.0%, top 0.104% and
       0.112% against 1.0%, together 0.189% and 0.181% against 3.0%; current
       density within the kit's DC limits at both levels
