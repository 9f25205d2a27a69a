R08: top's second ECO and third sign-off run
============================================

The top's second full sign-off run (record R07) failed electrical (the
slew at u_sram2's B_ADDR[6], 0.996 ns against 0.595 at the slow corner, and
at A_DIN[13]) and slack (setup -0.472 ns at the enables of
u_merge/u_beat_gate's clones, and at u_buffer/bist_fail[2]). This record
gives what the second ECO (commit a0b2252) reported, and the third sign-off
run on its GDS. Figures are at the slow corner unless marked fast.

Cause
-----

Every failing stage was a weak driver on a long routed wire: buf_2 cells
with 180 to 420 fF of routed load (u_merge/place6820 drove 423 fF with a
1.35 ns slew), o21ai_1 gates with 90 to 140 fF (up to 2.1 ns of slew on
the bist_fail[2] path), and a flop driving 194 fF. Most of them came from
the first ECO's repair_design and setup repair, which timed the nets they
made without wires. The flow's extraction is nominal, and sign-off reads
the slow corner with 1.12 times its capacitance and the fast corner with
0.88: read the flow's way, the first ECO's database had setup -0.102 ns;
with the same parasitics scaled as sign-off scales them, -0.596 ns.

Second ECO
----------

flow/backend/top_eco2.tcl (``make eco-top`` at commit a0b2252) reads the
first ECO's routed database and its extraction, and times both corners with
sign-off's factors. It strengthens the driver of a net whose slowest pin is
over 1.0 ns anywhere, over 0.3 ns (upsizing) or 0.45 ns (added buffer) with
a setup slack under 0.4 ns, or over 0.35 ns at an SRAM or lane input. A
buffer or inverter of drive 1 to 4 becomes drive 8 in place; any other
driver gets a buf_8 that takes over its loads, beside it when the driver is
weak and amid the loads when it is already of drive 8 or more. Only the new
and changed cells move in legalisation. Then the touched nets are rerouted,
the result extracted, and hold repaired if its margin of 0.05 ns is gone.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - timing before, sign-off's capacitance
     - setup -0.596 ns, hold -0.008 ns (slow, u_lane1 to u_port1/hit_data[5])
   * - drive
     - 261 nets (208 by slew, 15 critical, 38 at block inputs): 113 drivers
       made drive 8 (among them u_merge/place6820, fanout9124, fanout9126,
       place7846 on the enable path, fanout9136 on B_ADDR[6] and wire9141 on
       A_DIN[13]), 148 buf_8 added
   * - reroute
     - 511 nets; detailed route 0 violations; two rounds of antenna repair
       (41 nets, 103 diodes; 5 nets, 14 diodes), then 0 antenna violations
   * - timing after the drive step, sign-off's capacitance
     - setup +0.005 ns, hold -0.120 ns
   * - hold
     - 42 buffers, 84 nets rerouted, 0 router violations, one round of
       antenna repair (5 nets, 7 diodes), then 0
   * - final, flow's nominal extraction
     - setup +0.077 ns (slow), +1.471 ns (fast); hold +0.117 ns (slow),
       +0.043 ns (fast); hold buffers 9,125 of 442,793 um2 (2.06%)
   * - final, sign-off's capacitance
     - setup +0.004 ns, hold +0.051 ns

The stage ran for about 90 minutes on four threads, most of it in the three
detailed routes and the pin access before each.

Third sign-off run
------------------

A first run on the new GDS was stopped after 17 minutes: electrical and
slack failed only because the two rows of signoff/pending no longer
covered a failure ("nothing fails under the pending row ... remove the
row"), and every other check that had finished passed. Both rows were
removed, and ``signoff run signoff/hcu_top.toml --record`` was run again in
full (summary ``runs/signoff/hcu_top_r08.txt``, figures in
``runs/signoff.csv``):

- ``SIGNOFF PASS hcu_top``: 30 checks passed; frozen, rebuilt, faults and
  record not applicable. drc took 49 of the run's 54 minutes.
- slack: setup +0.060 ns (func, slow: out_ready into
  u_out/out_data[118]), hold +0.077 ns; the shift mode's worst setup
  +1.463 ns.
- electrical: 19 of 19; the SRAM inputs are within their slew limits.
- power 121.17 mW, cell area 447,856 um2, wire length 1.848 m.
- mutants: the two survivors of R07 (top 6 and 111) survive again; they are
  described under Known weaknesses in the README.

Own checks on the final layouts, the top's read from this run's outputs
under build/signoff:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-flat-timing``
     - fail at the slow corner: setup -0.054 ns, out_ready into
       u_out/out_data[118], the path that sign-off passes with +0.060 ns;
       hold +0.088 ns. Pass at the fast corner: setup +1.490 ns, hold
       +0.017 ns. In the flat run the budget's reference register
       (u_out/out_data[60]) is clocked 0.04 ns later and the capturing one
       0.04 ns earlier than in sign-off, which reads the lanes through their
       Liberty views; why they differ was not examined.
   * - ``make check-hold-buffers LEVEL=hcu_top``
     - pass: 2.06% of cell area
   * - ``make check-clock-cells LEVEL=hcu_top``
     - pass: 2,233 cells on clock nets, all of drive 4 and up or slgcp_1
   * - ``make scan-shift-top``
     - pass: all eight chains, no mismatch
   * - ``make check-ir-split``
     - pass: lane 0.084% (VDD) and 0.069% (VSS) against 2.0%; top 0.105%
       and 0.114% against 1.0%; together 0.189% and 0.183% against 3.0%;
       current density within the kit's DC limits at both levels

Flat timing against sign-off
----------------------------

Along the capturing clock of u_out/out_data[118], the flat run's arrivals
come earlier than sign-off's by about 1 ps a stage, from 0.001 ns at the
port to 0.040 ns at the register. The two read the same Liberty
tables (the restricted view's buf_8 table equals the kit's and the flow
platform's) and the same derates (0.95 and 1.05, in both constraint files);
what else differs was not found.

A third ECO, dropped
--------------------

A third ECO stage was written and run against the flat miss: a buf_16
repeater halfway along each net of a path with under 0.25 ns of slack that
has a load over 1.0 mm from its driver. Three nets of u_out qualified
(u_out/net8585 of the miss, 1.49 mm, and net7396 and net7679, 1.59 and 1.50
mm). With every load moved to the repeater, setup at sign-off's
capacitance fell from +0.004 to -0.229 ns, since net7396's near load then
ran out to the repeater and back; with only the far loads moved, to -0.101
ns (in the flow's nominal timing, u_out/place7680 to eco3_repeater_2 0.130
ns, the repeater 0.341 ns, the next buffer 0.280 ns: each half of the wire
still slows its receiver). The
stage was dropped and its databases removed, so the committed flow and the
signed-off GDS are those of the second ECO; sign-off was not run on it.

Constraints of the flat check
------------------------------

The flat check now reads the top's constraints as its sign-off run resolved
them at each corner (commit e1ff9ba). Read from hcu_top_func.sdc, the port
budgets counted from the register nearest the mean clock arrival of every
register, lanes included, which in R07 was a lane flop
(u_lane2/u_walk/s8_high[2], 5.064 ns) and gave the hold misses on the scan
inputs that sign-off does not see.

The layout picture ``runs/top_route.png`` is the finishing stage's picture
of this GDS.
