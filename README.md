# Leopon-HCU

Leopon-HCU is the four-lane hit decoder and per-pixel calibration unit of a
timing-layer concentrator. It takes 40-bit hit words from four 80 MHz
front-end links, unwraps each hit's coarse time into a 32-bit timestamp,
computes its energy from the ToT with per-pixel coefficients, corrects its
time for walk, and sends two calibrated 64-bit hits per 120 MHz cycle to the
frame builder. It is built in IHP SG13G2 on a restricted, qualified subset of
the standard cells, as a lane partition (`hcu_lane`, four 512x64 SRAMs)
placed four times inside the top (`hcu_top`, four two-port 512x32 SRAMs).

<img src="runs/top_route.png" alt="Routed top" height="280">

*The signed-off top of release 1.1 (run R13), after its antenna ECO: the
four lanes along the south, the buffer SRAMs along the north edge, the
top's logic in the band between.*

## Targets and results

Every figure below comes from the release run of release 1.1, R13
(`runs/r13_release_1_1.rst`), unless the last column names another run.
R14 (`runs/r14_release_1_1_one_run.rst`) gave the same figures at this
precision, but for release 1.0's top's setup in the same run (+0.284 ns).
The top's figures are those of its final layout, after the antenna ECO
(`signoff/hcu_top_antenna.toml`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Output rate at the link ceiling | at least 240 Mhit/s | 240 Mhit/s, no hit lost (the bench's `workload` run, `bench_output_mhits`) | R13 |
| Lane latency, FIFO read to output register | at most 40 core cycles | 31 from the FIFO's read register to the lane's output register (`tests/lane_latency`, the lane alone); 34 from the first core edge after the link edge that takes a lone hit to the edge that loads it into `out_data`, less the top's seven fixed edges, so it also counts the FIFO's write-pointer synchronizer (the bench's `lane_latency_cycles`, recorded by sign-off as `bench_lane_latency_cycles`) | R13 |
| Lane size (`SQRT_WIDTH` 16) | about 19,000 cells | 19,018 in the final synthesis (sign-off's `synth_cells`) | R13 |
| Top's own size | about 11,000 cells | 12,010 in the final synthesis, scan ports and test logic included (sign-off's `synth_cells`); 11,188 at R02 | R13 |
| Starting utilization | 53% lane, 52% top | 53.0%, 52.8% | R13 |
| Top outline | 1.6:1 | 3657.60 x 2286.00 um (1.6000:1) | R13 |
| Channels between lanes | at most 40 um | 11.52 um | R13 |
| Lane corridor | at least 60 um | 97.28 um | R13 |
| Removed cells in any netlist | none | none, at every stage from synthesis to the antenna ECO at both levels (`make cell-usage`) | R13 |
| Line and branch coverage | 90% of lines and of branches at each level | lane 99.60% of lines and 98.76% of branches, top 99.81% and 99.24% | R13 |
| Mutants caught | 85% of 30, 70% of 20 in control | lane 28 of 30 and 20 of 20, top 29 of 30 and 19 of 20 | R13 |
| Setup and hold, lane | no violation | sign-off: setup +0.303 ns, hold +0.048 ns, both modes, three corners | R13 |
| Setup and hold, top | no violation | after the antenna ECO, sign-off: setup +0.284 ns (out_ready into u_out/skid_data[48]), hold +0.053 ns, both modes, three corners (release 1.0's top in the same run: +0.285 ns, +0.053 ns); flat timing (`make check-flat-timing`): slow setup +0.284 ns, hold +0.049 ns, fast setup +1.716 ns, hold +0.048 ns | R13 |
| Hold buffers | at most 10% of cell area | lane 1.65%, top 3.42% | R13 |
| Routing | no violation, no overflow | global route 0 overflow at both levels; every detailed route and ECO stage ends with 0 router violations, and each level's last stage with 0 antenna violations; `routing` and `antenna` pass in sign-off | R13 |
| Static IR drop | 2.0% lane, 1.0% top | lane 0.087% VDD, 0.076% VSS; top 0.270% VDD, 0.122% VSS; current density within the kit's limits (`make check-ir-split`); `ir` passes in sign-off | R13 |
| DRC and LVS | clean | `drc` (main and extra rules), `lvs` and `antenna` pass at both levels, the top after the ECO included | R13 |
| Sign-off | `SIGNOFF PASS` at both levels | `SIGNOFF PASS hcu_lane` (29 checks), `SIGNOFF PASS hcu_top` (30) and `SIGNOFF PASS hcu_top_antenna` (31, with `frozen` and the ECO's goals) from `make signoff`, figures recorded; with `--release`, 30, 31 and 32 checks | R13 |
| Scan shift through every chain | every bit out after the chain's length | lane 4 x 934 and 701 flops; top 4 x 4,553 or 4,554 and 4 x 701 flops; no mismatch | R13 |
| Hand-off views | read back, top's Liberty within 2% of the period | no failed check at either level; within 0.061 ns on every port group (limit 0.167 ns) | R13 |
| Antenna ratio at the top's own gates under the stricter deck | at most 200 (the kit's limit) | none over the limit at both levels, the top after the ECO; the 58 markers (24 at the lane, 34 at the top) lie inside the kit's SRAM layouts (202.7 to 222.0); release 1.0's top fails the same check at two hold buffers (300.3 and 223.5) (`make check-strict-antenna`) | R13 |

## Status: release 1.1

Release 1.1 is commit b3c1247, on which its release run R13 signed it
off, and which R14 signed off again in one `make signoff` from a clean
checkout of ba3c2fb (the same stage inputs). The commits after b3c1247 on
main change documents and run records and, from dfeafaf on, the antenna
ECO's stage (below), which is not released.
Release 1.0 is commit 27d7525 (its release run R12 built 65eac26, whose
stage inputs are the same). Only branch main is published, so a release is
named by its commit.

Release 1.1 is an ECO on release 1.0's top, and changes nothing else: the
RTL, the lane, the constraints and every stage that builds release 1.0's
databases are as they were, so `make` still rebuilds release 1.0's
layouts. A scripted stage (`flow/backend/top_antenna_eco.tcl`, in its
form at b3c1247) then reads
the top's final database and writes a new one, with its GDS and SPEF, in
`build/pnr/hcu_top_antenna/`: every gate of the top's logic on a net that a
lane's output drives, with no diode within 10 um, gets an
`sg13g2_antennanp` on the fill cells beside it (133 in R13), and those
nets are routed again; the router also moved 23 other nets beside the new
diodes. From release 1.1 on the released top is that database,
signed off by `signoff/hcu_top_antenna.toml`, whose `frozen` check holds
it to release 1.0's final database from the same build (ports, pins, pin
order, outline, logic, clock tree and placement). The integration notes
say what changed for the chip: a new GDS, LVS netlist, SPEF and timing
models, with the pins, abstract and constraints of release 1.0.

The release run R13 (`runs/r13_release_1_1.rst`) cloned the project into
a new folder beside the locked limits, with an empty build folder, and
built both levels with `make` from committed files; the clone was then
fast-forwarded to b3c1247, which changes no input of those stages, and
`make signoff` ran once there: it found the release 1.0 stages up to date,
built the ECO stage and gave `SIGNOFF PASS hcu_lane`, `SIGNOFF PASS
hcu_top` and `SIGNOFF PASS hcu_top_antenna` with the figures recorded,
and every own check passed. `signoff run
signoff/NAME.toml --release` passed at all three configurations on the
same build, and `make handoff` wrote and read back the views.

The release run R14 (`runs/r14_release_1_1_one_run.rst`) then signed off
release 1.1 in one part: a fresh clone of ba3c2fb (b3c1247 with
documents and run records only) beside the locked limits, an empty build
folder, and one `make signoff` (3 h 58 min), which built both levels, the
ECO, sign-off at all three configurations (`SIGNOFF PASS hcu_lane`,
`hcu_top`, `hcu_top_antenna`, recorded in `runs/signoff.csv`) and every
own check (all PASS, the stricter antenna deck with 0 markers at the
project's own gates); then `--release` at all three (PASS, 30, 31 and 32
checks), `make handoff` and `make handoff-selftest` (PASS). Its top
landed on the other of the two layouts below (setup +0.284356 ns before
the ECO), and the ECO found and did the same on it, line for line; after
the ECO, sign-off gives setup +0.28402 ns and hold +0.053095 ns.

**On main since release 1.1: an ECO that keeps every net's wire.**
Release 1.1's ECO routed every net it gave a diode again, and its timing
models moved by up to 0.52 ns (see below). The ECO stage on main now
joins each diode to its gate by a short stub instead, and keeps every
net's released wire: the stub is routed as a net of its own with the
router's first pass only, which leaves routed nets alone, then appended
to the gate's net, and the detailed router repairs what the stubs break
in a fresh session (`flow/backend/top_antenna_eco.tcl`,
`top_antenna_eco_repair.tcl`, `top_antenna_eco_timing.tcl`). On the
development build's copy of release 1.0's top (R15,
`runs/r15_wire_keeping_eco.rst`): 134 diodes on 133 nets in two rounds,
172 nets with changed wires (the 133, and 39 others that the repair
routed again beside the stubs), 0 router and antenna violations,
`SIGNOFF PASS hcu_top_antenna` (31 checks; `frozen` 0 changes, 171 nets
rerouted by sign-off's count, at most 172), setup +0.284331 ns and hold
+0.052584 ns at sign-off. Its timing models keep release 1.0's pins and
arcs, and their values move by at most 9.1 ps at the slow corner and 3.0
ps at the fast one. R15 is a development run, not a release run: this
form of the ECO is not released until one `make signoff` from a clean
checkout signs it off.

Signed off by `signoff`, at the lane, at the top as release 1.0 built it
and at the top after the ECO: the testbench on RTL and gate netlists,
coverage, mutants, equivalence, structure, clock-domain crossings, setup
and hold in both modes at three corners with extracted parasitics, port
budgets, slew, capacitance and fanout, placement, routing, the power grid,
power and static IR drop, antennas as the router's checker sees them, DRC
and LVS, the die-area goals and, after the ECO, what it must leave
unchanged. Passed in the same run by the project's own checks, on the
ECO's top: flat timing across the levels, hold-buffer area, cells on clock
nets, cell usage at every stage, floorplan and scan, channels, the IR
split with current density, lane latency, scan shift through every chain,
the four-state reset simulation, and the stricter antenna deck.

Closed in release 1.1:

- Two hold buffers of the top's logic on lane-driven nets were over the
  antenna limit under a stricter copy of the kit's deck, which counts only
  real diodes (release 1.0, R12: `u_port3/hold10190` Metal2 ratio 300.3,
  `u_port1/hold10111` 223.5, against 200). Sign-off can't see them: its
  antenna check reads a lane through its LEF, whose output pins carry the
  lane's driver diffusion, and the kit's deck counts a driver that only a
  higher metal joins. The smallest own check stands in for it: `make
  check-strict-antenna` derives the stricter deck at run time from the
  installed kit's deck, as `signoff help closing` shows, runs it on both
  levels' final GDS and fails on any marker at a gate of the project's own
  logic, listing those inside the kit's SRAM layouts without failing. On
  release 1.1 it passes at both levels: no marker at a gate of the
  project's own logic, and 24 markers in the lane and 34 in the top, all
  inside the kit's SRAM layouts, with ratios of 202.7 to 222.0 (R13,
  `runs/signoff/strict_antenna_r13.txt`). The same check fails on release
  1.0's top GDS at the two hold buffers, and does so in every `make
  signoff`.

Not signed off, and open after release 1.1:

- The kit's density rules and any metal fill, power at the slow and fast
  corners, and ATPG or fault coverage were not run. The integration notes
  say what the chip must do.
- A rebuild of the top lands on one of at least two layouts: the top's
  second ECO does not repeat its layout exactly when run twice on one
  machine (R12), and rebuilds from a clean checkout gave setup slacks of
  +0.284356 ns (R11, and a rebuild of 27d7525 reported with the request
  for release 1.1) and +0.284745 ns (R12, and R13, which rebuilt R12's
  layout exactly), +0.284356 ns again in R14. The ECO passes on either
  layout: R14 signed it off on the other one. The fourth decimal of a top
  figure holds only for the run that gave it.
- The stricter antenna deck stands in for a check that sign-off can't
  make (above); it is the project's own.
- The ECO leaves the block's pins, abstract and constraints as release
  1.0's, but not its timing values: release 1.1's Liberty models have the
  same pins and arcs with values moved by up to 0.52 ns on a scan output
  and about 10 ps on the `core_clk` ports, through the nets it routed
  again (see the known weaknesses and the integration notes), so a chip
  that integrates release 1.0 must time the block again. The ECO on main
  (R15, above) moves them by at most 9.1 ps, but it has had no release
  run.
- The known weaknesses below.

CI runs lock, design, bench, mutants and coverage at both levels, lock on
the top's configuration after the ECO, and the floorplan check, the top's
output region among it, on both placed levels.

**RTL freeze.** The RTL is frozen at commit 53db21b. Any later RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

## Known weaknesses

- The output rate is exactly 240.00 Mhit/s in the workload run, with no margin: one idle output cycle in the 10 us window would read 239.8.
- Four mutants survive the bench in R13's sign-off runs (the same four as in R12's and in the runs of 2026-12-21; the top's two at both tops' runs), and none of them changes what the top's ports show.
  - Lane 7 changes only what a command code other than 01 and 10 does, and the top sends no other code.
  - Lane 29 matters only when a command starts before the last piece of a write, and the top sends the five pieces of a write back to back.
  - Top 6 marks a COEF_VALID write as a flag command in the decoder's data state instead of at execution. The mark is read only after execution of the same packet, and every header clears it.
  - Top 111 lets the merge take hits during BIST. BIST starts only with every lane drained and disabled and the merge idle, and it refuses CTRL writes, so no hit reaches a lane queue.
- Coverage in R13 leaves three points open, as in R12 and the runs of 2026-12-21. The lane's BIST abort, when `bist_mode` falls mid-march, and a command piece without its start piece can't be reached from the top, which holds `bist_mode` until every lane is done and sends whole commands. A 16-bit event counter saturating at 65,535 needs about 0.8 ms of link words, which is too long for the bench.
- The top's sign-off slacks in R12 differ from R11's on the same inputs: setup +0.284745 ns against +0.284356 ns, hold +0.052658 ns against +0.052802 ns, and core_clk's late arrival at the reference register by 0.1 ps. Every other figure, the routing's violation counts and the layout picture are the same, and the lane rebuilt exactly. Sign-off repeats on one database, so the top's layouts differ. The top's second ECO, run twice from the same database on one machine at four threads, routed its hold phase's 2 nets with different global-route guides (185,033 and 185,029) and wrote different layouts with the same final slacks, so that stage does not repeat exactly; R11's databases were lost with its machine, and where R11 and R12 part was not found. The release run of release 1.1 (R13) rebuilt release 1.0's layouts from a clean checkout and landed on R12's exactly (the same final DEF at both levels), while a rebuild of 27d7525 reported with the request for release 1.1 landed on R11's slacks; what decides between the two was not found. The antenna ECO itself repeated exactly on R12's databases and R13's (the same diodes, nets and slacks). The single-run release run R14 landed on R11's layout again (setup +0.284356 ns, hold +0.052802 ns), and the ECO gave the same diodes and nets on it.
- Release 1.1's antenna ECO routes again every net it gives a diode, and the detailed router moved 23 other nets beside the new diodes (R13), so release 1.1's timing models differ from release 1.0's in value, though not in pins or arcs: up to 0.52 ns on a scan output whose port buffer's lane-driven input net was rerouted, up to 84 ps on scan inputs and `scan_en`, and up to about 10 ps on the `core_clk` ports, whose clock nets gained or lost coupling from the rerouted nets (see the integration notes). The chip must time the block again with release 1.1's models. Keeping each net's old route with the diode on the net, guide boxes for the diodes and no incremental global route left every diode unconnected, since the router treats a net with a wire as routed. The ECO on main (R15) keeps the wires by routing each diode's stub as a net of its own and merging it afterwards; its models move by at most 9.1 ps (`scan_en`'s setup at the slow corner), 8.5 ps on the `core_clk` clock-tree arcs, where the clock trunk's nets, whose wires it keeps, gained 0.9 to 2.4 fF of coupling from the stubs and the 39 nets routed again beside them (7 ps later at the lanes' clock pins), and under 6.5 ps elsewhere. One clock net, `clknet_0_gated_clock_58`, is among those 39.
- 50 of the 133 diodes stand more than 10 um from the gate they protect (largest 39.5 um), where no free fill run lay nearer (R13, and the same places in R15). The stricter antenna deck finds no marker at any gate of the top's logic, so each is joined on a low enough layer, but no margin was computed.
- In the ECO on main (R15) the repair joined one diode to its gate through a Metal3 jog, so it no longer guarded the gate's Metal2 (`u_port3/hold10199`, ratio 316.2 by `check_antennas`); a second round gave that gate a second diode, and the first stays on the net.
- Every flop without a reset gets its own tie cell, about 4,770 in the lane.
- The rebuilt lane's clock tree takes 1,712 buffers and spreads its registers' arrivals over 0.68 ns at the slow corner (run R09).
- The rebuilt lane's clock tree reaches its registers 3.04 ns after the pin on average at the slow corner (run R09), which the top's tree must match with its own registers.
- The top's clock trunk balances its branches with 974 delay buffers at the branch heads (about 23,000 um2 and their clock power), and the clock gates are cloned once per 228 um segment (97 clones), so each gate's enable runs the length of its registers' span (run R07).
- Flat timing differed from sign-off by about 1 ps a clock stage, and failed R08's top at the slow corner (setup -0.054 ns, out_ready into u_out/out_data[118]). The cause was the project's Liberty, cut from the kit's own revision, whose pins carry capacitance ranges that OpenSTA reads as about 0.5 fF more on late paths and less on early ones, while sign-off reads the flow platform's revision (R09). The views are now cut from sign-off's Liberty, and on R12 flat timing and sign-off give the same worst setup slack, +0.285 ns.
- The top's out_ready paths have a narrow window: 2.93 ns of the period are left after the input budget, less uncertainty, setup time and about 0.55 ns of derate on unshared clock paths, for the port buffer, a fanout of 260 and two or three gates. With the output registers in their region at the pins they pass with +0.285 ns (R12), and +0.284 ns after the antenna ECO (R13), the top's worst setup path.
- The top's detailed routing spends most of its time in antenna repair rounds. On R11's first build one worker's set-up in the first round ran on one thread for about 50 minutes; the cause inside the router was not found. On R11's second build (another machine) the whole stage took 3,269 s, on R12 3,363 s and on R13 3,573 s (beside other runs), with no stall.
- The output region's group holds every cell that placement puts in the gap between the middle SRAMs, since the detailed placer keeps all others out of a region. The region takes only the rows that end at the SRAMs' halos and is made after the first legalization: a region cutting through the band's full-width rows made the detailed placer fall back to packing the group to the region's edges, which left a hole in the gap and slowed routing to eleven iterations (R10; cause and trials in R11).
- The lane's views get their input checks from `write_block_model`, which leaves input hold up to 0.034 ns optimistic on single ports (link_data[27]) against the lane's netlist, and the reset inputs about 1.3 ns optimistic on setup, since a model can't express their `set_max_delay -ignore_clock_latency` (R10). Flat timing and sign-off's reset checks time those paths in full.
- Wire estimates before routing take the platform's per-layer values with sign-off's capacitance factors, not values fitted to the kit's extraction.
- The physical stages of both levels share their scripts, so an edit made for one level also remakes the other's stages from that script on.

## Documents

| Document | Contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | The design plan: data flow, latency, clocks and budgets, floorplan, power |
| [doc/interface.rst](doc/interface.rst) | Ports, formats, registers and behaviour of both levels |
| [doc/integration.rst](doc/integration.rst) | Notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | Review findings and the tests that cover them |
| [runs/index.rst](runs/index.rst) | Run table and run records |

## Tools

The project needs the machine's OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with its built-in `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`, and
the `signoff` command, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off.

## Test command

    make ci

This runs the model's tests, the cell-usage self-test, both syntheses on the
restricted set, `signoff run --only lock,design,bench,mutants,coverage` on both levels,
`signoff run --only lock,design` on the top's configuration after the antenna ECO,
the lane's flow through global placement with its floorplan check, the
top's placement on the placed lane's abstract with its floorplan check and
the check's self-test on a moved output register,
`signoff run --early` on both levels, and the per-stage cell-usage report.
`.ci/run` installs what it needs and calls it.

## Sign-off

    make signoff

builds both levels' final layouts with `make` from committed files, and
the top's antenna ECO on release 1.0's top; runs `signoff run
signoff/hcu_lane.toml --record`, then `signoff/hcu_top.toml` (the top as
release 1.0 built it) and `signoff/hcu_top_antenna.toml` (the top after
the ECO, the released top) side by side at seven threads each, both
`--record` (the top's `levels` check needs the lane's passing run); and
then every own check on the final layouts, the top's being the ECO's
(`make own-checks`): flat timing at both corners, hold-buffer area and
cells on clock nets at each level, per-stage cell usage from synthesis to
the antenna ECO, the floorplan and scan check on both final databases
(start utilization, halos, pins, the top's output region, layers, scan
flops), channel widths, the IR split with current density, lane latency,
scan shift through every chain at both levels, the four-state reset
simulation, and the stricter antenna deck on both levels with its
self-test on release 1.0's top. Every part runs whatever an earlier one
gave; it prints one line for each sign-off verdict and each own check,
keeps each output under `build/checks/own/`, and fails at the end if any
failed. Each physical stage appends its wall time and thread count to
`build/stage_times.txt`.

`signoff/hcu_top_antenna.toml` includes the top's locked limits and the
settings it shares with `signoff/hcu_top.toml` (`signoff/hcu_top.common.toml`),
and adds a `[frozen]` table whose start is release 1.0's final top from
the same build, and goals: no logic cell added, removed, resized or moved
(sign-off counts logic cells, so the diodes are not among them), and no
more nets rerouted than the ECO changed, a bound that the ECO writes into
`build/pnr/hcu_top_antenna/goals.toml` from its own count of changed
wires. CI's lock run names an empty goals file instead
(`tests/cases/antenna_eco_goals_ci.toml`).

The stricter antenna deck (`flow/checks/strict_antenna.sh`) is an own
check because sign-off can't see the gates it judges (see the status
above). It is made at run time in `build/` from the installed kit's
`antenna.drc` by the substitution that `signoff help closing` gives, and
stops if that substitution does not change exactly the four lines it was
written for; no copy of the deck is committed.

Wall time of a full `make signoff` from an empty build folder: about 4 h
30 min in the release run R13, four threads a physical stage and sign-off
at eight (seven for each of the two tops). R13 ran it in two parts: the
release 1.0 stages (lane 5,246 s, top 7,147 s, 3 h 27 min in all, beside
other runs on the machine), then the ECO stage (670 s), the lane's
sign-off (10 min), the two tops' sign-off side by side (18 min) and the
own checks (15 min, of which the stricter antenna deck took 10.5). In
R12, on a quieter machine, the release 1.0 part took 3 h 49 min with its
sign-off. The ECO stage on main, which keeps the nets' wires, took 927 s
in two rounds (R15).

A configuration's sign-off run is made by `make signoff-level-NAME`. It is
not repeated when its last run passed and none of its inputs changed
since: every file that the run's report lists with its hash, the
configuration and every file it includes, `signoff/pending`, the
constraints' sourced scripts, the `signoff` version and, at the top, the
lane's views, GDS and run (`flow/signoff_resume.py`). It then prints that
run's verdict, marked as such. A release run from a clean checkout has no
earlier run and runs every configuration in full.

## Hand-off views

    make handoff

writes each level's GDS, LEF abstract with antenna data, Liberty at the
slow, typical and fast corners, logical and LVS netlists, SPEF at each
corner and the constraints of each mode into `build/handoff/LEVEL/`, the
top's from the antenna ECO's database, reads every view back with the tool
that consumes it, and compares the top's Liberty with the top's own timing
on its port paths (see the integration notes). It also writes release
1.0's top views into `build/handoff/release_1.0/hcu_top/` and compares the
two releases' LEF pins and shapes and Liberty pins, arcs and values
(`flow/handoff/release_compare.py`). `make handoff-selftest` shows the
read-back failing on a damaged view, and the release comparison failing
on a pin shape moved by 0.2 um and a hold constraint moved by 10 ps.
On the release run's final databases (R13) the views of both levels and
their read-back pass, and the top's Liberty is within 0.061 ns of its own
timing on every port group, against 2% of the period (0.167 ns):
`runs/handoff/hcu_top_r13_liberty_compare.txt`. Against release 1.0's
views from the same build, the top's LEF has the same 392 pins and 774
shapes, and each Liberty model the same 392 pins and 614 arcs; 732 values
moved at the slow corner, by up to 523 ps at `scan_out[6]` and 8 to 10 ps
on the `core_clk` ports, with the causes in the integration notes
(`runs/handoff/hcu_top_r13_release_compare.txt`). With the ECO on main
(R15), 542 values moved at the slow corner, by at most 9.1 ps
(`runs/handoff/hcu_top_r15_release_compare.txt`), and the top's Liberty
is within 0.061 ns of its own timing. Writing both levels'
views and release 1.0's top views took 585 s and reading them back 180 s
(R13); the self-tests took 28 s.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common/`, `lane/`, `top/`) |
| `tb/` | The self-checking top-level testbench and SRAM models with a fault hook |
| `model/` | Bit-exact Python reference model, vector generator and its tests |
| `tests/` | Project tests (`lane_latency/`, `cases/` for inputs the project writes) |
| `flow/` | Cell-set script, constraints, synthesis settings, physical stages, checks |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations (`hcu_lane`, `hcu_top` as release 1.0 built it, `hcu_top_antenna` after the antenna ECO, the settings both tops share in `hcu_top.common.toml`, and the locked limits) |
| `runs/` | Run table, run records and layout pictures |
