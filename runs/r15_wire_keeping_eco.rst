R15: the antenna ECO that keeps every net's wire
================================================

Release 1.1's antenna ECO (R13) destroyed the wires of every net it gave a
diode and routed them again, and the detailed router moved 23 other nets
beside the new diodes. The top's timing models then moved by up to 523 ps
(``scan_out[6]``), 84 ps on scan inputs and ``scan_en``, and about 10 ps on
the ``core_clk`` ports. R15 changes the ECO stage so that every net keeps
its released wire and gains only a short branch (a stub) to its diode, and
runs it, sign-off and the hand-off views on the development build, whose
release 1.0 databases are R12's (the same final DEF as R13's).

R15 is not a release run: release 1.0's stages were not rebuilt in it (the
development build's databases from 2026-12-22 and 2026-12-23 were reused by
the content of their inputs), and it was one ``make antenna-eco-top``
followed by one ``make signoff`` and one ``make handoff`` with the
stage inputs of dfeafaf (the commit that added this record), on
2026-12-23.

How the stage works
-------------------

``flow/backend/top_antenna_eco.tcl`` (first session of a round),
``top_antenna_eco_repair.tcl`` (second session) and
``top_antenna_eco_timing.tcl`` (last session), in ``make antenna-eco-top``:

1. The diodes are placed as in R13: every input pin of a standard cell on a
   net that a lane's output drives, with no diode within 10 um, gets an
   ``sg13g2_antennanp`` on fill cells beside it; nets in name order.
2. For each diode, the gate's pin and the diode's pin form a net of their
   own, the stub, with route guides on Metal1 and Metal2 over the two. The
   detailed router runs its first pass only, which routes the nets without
   wires (the stubs) and leaves every routed net as it is.
3. Each stub's wire is appended to its gate's net's wire (``dbWire
   append``), the gate and the diode go back on that net, and the stub net
   is removed. The database is saved (``stubs_ROUND.odb``).
4. In a fresh session, the detailed router runs on the merged database.
   It now sees each stub and its net as one net, and repairs what the
   stubs break; ``check_antennas`` then runs. A gate that it still names
   gets a diode of its own beside it in another round of both sessions,
   at most three rounds.
5. The wires are compared entry by entry with the released database's;
   the final database, DEF, netlist, extraction, goals file and GDS are
   written. A last session reads the final database with its extraction
   and reports timing.

Why each step is so, from the trials on 2026-12-23 (on the same
databases):

- Keeping a diode on its net with the net's wire in place (R13's trial)
  leaves the diode unconnected: the router treats a net with a wire as
  routed. The stub is a net without a wire, so the router routes it.
- While the stub is routed, its gate's pin belongs to the stub, so the
  router counts the net's own wire at that pin as a short, and the net's
  last via as too small (794 such counts in R15's first round). Those are
  not violations of the merged net.
- A net whose only load was the gate keeps one pin while its gate is on a
  stub, and the router stops on it (DRT-0222, a pin that no guide
  visits). That pin leaves the net until the merge (4 nets: the scan
  outputs' port-buffer input nets).
- The stubs' pass is limited to the router's first pass. With three passes
  the router also moved 33 routed nets and damaged the single-pin nets
  above (their models moved by 555 ps at ``scan_out[6]``); with one pass
  it touched no routed net.
- A second router run in the same session did not see the merge (it
  started from the first run's 794 counts) and crashed on the removed stub
  nets, so the repair runs in a session of its own.
- The repair session reads its constraints before any extraction, so its
  port budgets count from estimated clock arrivals, and it reported setup
  0.205 ns where the extracted database gives 0.284 ns. The timing after
  is therefore reported by a last session on the extraction.

The run
-------

Stage times (``build/stage_times.txt``, four threads): round 1 228 s and
226 s, round 2 217 s and 240 s, timing 16 s; 927 s in all.
From ``build/pnr/hcu_top_antenna/reports/antenna_eco.txt``:

.. code-block:: text

   before: worst setup 0.284745 ns, worst hold 0.046918 ns (sign-off's corner capacitance)
   328 nets driven by lane outputs (0 of them clock nets)
   lane-driven nets: 304 gates, 171 with a diode within 10.0 um, 133 nets given diodes
   diodes placed 133 (51 on fill cells that they cover exactly), widest search 40.0 um
   diode centre to gate pin centre: median 8.0 um, largest 39.5 um, 50 over 10 um
   fill cells removed 184, added 126
   4 nets with a single pin left had it taken off while the stubs were routed
   133 stubs routed; the router's count, which includes each stub against its own gate's net, 794
   133 stubs merged into 133 nets
   round 1, repair on the merged nets: router violations 0, check_antennas violations 1
   round 2: 1 gates that check_antennas named get a diode each
   diodes placed 1 (0 on fill cells that they cover exactly), widest search 10.0 um
   diode centre to gate pin centre: median 2.9 um, largest 2.9 um, 0 over 10 um
   fill cells removed 1, added 1
   1 stubs routed; the router's count, which includes each stub against its own gate's net, 5
   1 stubs merged into 1 nets
   round 2, repair on the merged nets: router violations 0, check_antennas violations 0
   nets whose wires changed 172: 133 that got 134 diodes, 39 others that the repair
     routed again where a stub broke a rule; 21064 nets keep their released wires
   after: worst setup 0.284331 ns, worst hold 0.046771 ns (sign-off's corner capacitance)

(Wrapped here; a few repeated lines of round 2 are left out.) The 39 other
nets are listed in the report; one of them is a clock net,
``clknet_0_gated_clock_58``.

**The repair.** On the merged database of round 1 the router found 219
violations, all at the stubs: 113 overlapping Via1 cuts, 45 Metal2
spacings, 41 Metal2 shorts and 20 Via1 spacings, the stubs against their
own nets' wires and against neighbours. Its first three passes leave
routed nets alone; the fourth ripped up and routed again the nets at those
violations, in their neighbourhood only, and ended with 0. That pass is
where the 39 other nets changed.

**Round 2.** ``check_antennas`` named one gate after round 1,
``u_port3/hold10199/A`` on ``lane_hit_data[221]`` (Metal2 ratio 316.2,
limit 200): the repair had joined its diode (4.3 um away in the same row)
through a Metal3 jog, so the diode no longer guarded the gate's Metal2.
Round 2 gave the gate a second diode, 2.9 um away, and ended with 0.

**Repeatability.** The stage was run twice by ``make antenna-eco-top`` on
the same databases (13:30 to 13:46 UTC, before the timing report moved to a
session of its own, and 14:31 to 14:47 UTC); both wrote the same
diodes, fill counts, router counts and changed nets.

**On the other layout of release 1.0's top.** The release run R14
(``runs/r14_release_1_1_one_run.rst``) rebuilt release 1.0's top onto
the other of its two layouts (setup +0.284356 ns, R11's). The stage's
three scripts, as committed with this record, were run on R14's
databases by hand, into a scratch folder outside both builds, with the
same sessions and rounds as the make recipe (15:43 to 16:01 UTC). Its
report equals R15's line for line but for the timing (the same 134
diodes in two rounds, the same 172 changed nets, the same 39 others, 0
router and antenna violations), with setup +0.283961 ns and hold
+0.053387 ns after, against +0.284356 ns and +0.053387 ns before.
Sign-off, own checks and hand-off views were not run on that result.

Sign-off and own checks
-----------------------

``make signoff`` (15:01 to 15:37 UTC) found the lane's and release 1.0's
top's last sign-off runs with unchanged inputs and printed their verdicts
(``SIGNOFF PASS hcu_lane``, ``SIGNOFF PASS hcu_top``), ran
``signoff/hcu_top_antenna.toml`` in full at seven threads, and then every
own check on the ECO's database:

.. code-block:: text

   SIGNOFF PASS hcu_top_antenna: 31 passed; not applicable: rebuilt, faults, record

- ``frozen``: 0 changes in ports, pins, pin order, outline, logic, clock
  tree and placement; 0 cells added, removed, resized or moved; 171 nets
  rerouted, by sign-off's own comparison (the ECO counted 172 changed
  wires, whose bound it writes as the goal: ``nets_rerouted`` 171, at
  most 172).
- ``routing``: 0 violations, 0 opens of 21,376 signal nets, 0 shorts;
  ``antenna``: 0 nets; ``drc``: 0 (862 rules); ``lvs``: 0 opens, 0
  shorts, 47,144 instances compared.
- Setup +0.284331 ns, hold +0.052584 ns (recorded figures; release 1.1's
  ECO in R13: +0.284420 and +0.052953; release 1.0's top: +0.284745 and
  +0.052658). Wire length 1,931,060 um, cell area 455,893 um2 (the 134
  diodes), power 123.214 mW.
- Own checks, all 14 PASS (``runs/signoff/own_checks_r15.txt``): flat
  timing slow setup +0.284 ns, hold +0.049 ns, fast setup +1.716 ns, hold
  +0.048 ns; hold buffers 3.42% at the top; the stricter antenna deck
  (``runs/signoff/strict_antenna_r15.txt``) finds 34 markers in the top,
  all inside the kit's SRAM layouts, and 0 at gates of the project's own
  logic, and its self-test fails release 1.0's top at the two hold
  buffers, as in R13.

The sign-off excerpt is ``runs/signoff/hcu_top_antenna_r15.txt``. Its
figures were written to ``runs/signoff.csv`` by ``--record`` in the
development build; that file was not committed with them, since it holds
release 1.1's figures.

Timing models against release 1.0
---------------------------------

``make handoff``, run beside sign-off, wrote both
levels' views and release 1.0's top views and read them back: PASS, and
the top's Liberty is within 0.061 ns of its own timing on every port
group (``runs/handoff/hcu_top_r15_liberty_compare.txt``). Against release
1.0's views (``runs/handoff/hcu_top_r15_release_compare.txt``): the same
392 LEF pins and 774 shapes, the same 392 Liberty pins and 614 arcs at
each corner, and values moved as follows (R13's release 1.1 in brackets):

.. list-table::
   :header-rows: 1

   * - Corner
     - Values moved
     - Largest move
   * - slow
     - 542 (732)
     - 9.1 ps, ``scan_en`` setup against ``core_clk`` (523 ps, ``scan_out[6]``)
   * - typical
     - 543
     - 5.3 ps, ``scan_en`` setup
   * - fast
     - 540
     - 3.0 ps, ``scan_en`` setup

At the slow corner by port group: ``scan_en`` 9.1 ps, ``core_clk``'s
clock-tree arcs 8.5 ps, ``scan_out`` 6.5 ps, ``scan_in`` 6.2 ps,
``core_rst_n`` 4.2 ps, the other ``core_clk`` ports 4.1 ps or less, the
link ports under 0.3 ps.

The cause, traced on the minimum clock path from ``core_clk`` to
``u_lane0/core_clk`` (slow corner, sign-off's parasitics): its wires are
release 1.0's, but the clock trunk's nets gained coupling from the stubs
and the rerouted nets beside them (``port_trunk_5`` 0.9 fF,
``port_trunk_10`` 2.4 fF), and the lane's clock pin is reached 7.0 ps
later (2.3947 ns against 2.4017 ns). Every arc timed against
``core_clk``'s clock tree moves with it. Extracted capacitance differs
from release 1.0's on 576 nets: 18.6 fF less on ``lane_hit_data[221]``,
which the repair routed again in part around its first diode, and 8 fF
or less on every other. The scan ports' arcs (``scan_out``
up to 523 ps in R13) now move as little as the others, because the scan
outputs' port-buffer nets keep their wires.

What stands
-----------

- R15 is a development run. A release needs one ``make signoff`` from a
  clean checkout at the release commit.
- 39 nets beside the stubs were routed again where the stubs broke a rule,
  a clock net among them, and 576 nets' extracted capacitance differs from
  release 1.0's, through those and the stubs' own coupling. The models'
  moves are listed above, not zero.
- The diode of round 1 at ``hold10199`` stays on its net, joined above
  Metal2, beside the second one.
- 50 of the 134 diodes stand more than 10 um from their gate, as in R13.
