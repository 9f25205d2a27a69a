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

*The signed-off top of release 1.0 (run R12): the four lanes along the
south, the buffer SRAMs along the north edge, the top's logic in the band
between.*

## Targets and results

Every figure below comes from the release run R12 (`runs/r12_release.rst`)
unless the last column names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Output rate at the link ceiling | at least 240 Mhit/s | 240 Mhit/s, no hit lost (the bench's `workload` run, `bench_output_mhits`) | R12 |
| Lane latency, FIFO read to output register | at most 40 core cycles | 31 from the FIFO's read register to the lane's output register (`tests/lane_latency`, the lane alone); 34 from the first core edge after the link edge that takes a lone hit to the edge that loads it into `out_data`, less the top's seven fixed edges, so it also counts the FIFO's write-pointer synchronizer (the bench's `lane_latency_cycles`, recorded by sign-off as `bench_lane_latency_cycles`) | R12 |
| Lane size (`SQRT_WIDTH` 16) | about 19,000 cells | 19,018 in the final synthesis (sign-off's `synth_cells`) | R12 |
| Top's own size | about 11,000 cells | 12,010 in the final synthesis, scan ports and test logic included (sign-off's `synth_cells`); 11,188 at R02 | R12 |
| Starting utilization | 53% lane, 52% top | 53.0%, 52.8% | R12 |
| Top outline | 1.6:1 | 3657.60 x 2286.00 um (1.6000:1) | R12 |
| Channels between lanes | at most 40 um | 11.52 um | R12 |
| Lane corridor | at least 60 um | 97.28 um | R12 |
| Removed cells in any netlist | none | none, at every stage from synthesis to the last ECO at both levels (`make cell-usage`) | R12 |
| Line and branch coverage | 90% of lines and of branches at each level | lane 99.60% of lines and 98.76% of branches, top 99.81% and 99.24% | R12 |
| Mutants caught | 85% of 30, 70% of 20 in control | lane 28 of 30 and 20 of 20, top 29 of 30 and 19 of 20 | R12 |
| Setup and hold, lane | no violation | sign-off: setup +0.303 ns, hold +0.048 ns, both modes, three corners | R12 |
| Setup and hold, top | no violation | sign-off: setup +0.285 ns (out_ready into u_out/skid_data[48]), hold +0.053 ns, both modes, three corners; flat timing (`make check-flat-timing`): slow setup +0.285 ns, hold +0.049 ns, fast setup +1.716 ns, hold +0.048 ns | R12 |
| Hold buffers | at most 10% of cell area | lane 1.65%, top 3.42% | R12 |
| Routing | no violation, no overflow | global route 0 overflow at both levels; every detailed route and ECO stage ends with 0 router violations, and each level's last stage with 0 antenna violations (the top's first ECO left one, which its second ECO repaired); `routing` and `antenna` pass in sign-off | R12 |
| Static IR drop | 2.0% lane, 1.0% top | lane 0.087% VDD, 0.076% VSS; top 0.270% VDD, 0.122% VSS; current density within the kit's limits (`make check-ir-split`); `ir` passes in sign-off | R12 |
| DRC and LVS | clean | `drc` (main and extra rules), `lvs` and `antenna` pass at both levels | R12 |
| Sign-off | `SIGNOFF PASS` at both levels | `SIGNOFF PASS hcu_lane` (28 checks) and `SIGNOFF PASS hcu_top` (29 checks) from `make signoff`, figures recorded; with `--release`, 29 and 30 checks; `lock` passes from the working checkout | R12 |
| Scan shift through every chain | every bit out after the chain's length | lane 4 x 934 and 701 flops; top 4 x 4,553 or 4,554 and 4 x 701 flops; no mismatch | R12 |
| Hand-off views | read back, top's Liberty within 2% of the period | no failed check at either level; within 0.061 ns on every port group (limit 0.167 ns) | R12 |

## Status: release 1.0

Release 1.0 is the commit tagged `v1.0`. Its release run, R12, cloned
commit 65eac26 into a new folder with an empty build folder and ran `make
signoff` once (3 h 49 min). Both levels were built by `make` from committed
files, sign-off gave `SIGNOFF PASS hcu_lane` and `SIGNOFF PASS hcu_top`
with the figures recorded, and every own check passed. `signoff run
signoff/LEVEL.toml --release` passed at both levels on the same build, and
`make handoff` wrote and read back the views of both levels. The commits
after 65eac26 up to `v1.0` change only documents and run records. On the
`v1.0` commit itself, `make signoff` in the release run's build folder
found every input of both levels' runs unchanged, printed their recorded
verdicts and ran every own check again, all passing.

Signed off at both levels, by `signoff`: the testbench on RTL and gate
netlists, coverage, mutants, equivalence, structure, clock-domain
crossings, setup and hold in both modes at three corners with extracted
parasitics, port budgets, slew, capacitance and fanout, placement,
routing, the power grid, power and static IR drop, antennas as the
router's checker sees them, DRC and LVS, and the die-area goals. Passed
in the same run by the project's own checks: flat timing across the levels, hold-buffer area,
cells on clock nets, cell usage at every stage, floorplan and scan,
channels, the IR split with current density, lane latency, scan shift
through every chain and the four-state reset simulation.

Not signed off, and open after release 1.0:

- Two hold buffers in the top's logic exceed the antenna limit under a
  stricter copy of the kit's deck (Metal2 ratios 300.3 and 223.5 against
  200), which sign-off's check and the kit's deck pass. The ECO stages put
  no diode beside the gates they add on lane-driven nets (R12).
- The kit's density rules and any metal fill, power at the slow and fast
  corners, and ATPG or fault coverage were not run. The integration notes
  say what the chip must do.
- The top's setup and hold slacks differ from R11's by under 0.4 ps on the
  same inputs, and the top's second ECO does not repeat its layout exactly
  when run twice on one machine (R12).
- The known weaknesses below.

CI runs lock, design, bench, mutants and coverage at both levels, and the
floorplan check, the top's output region among it, on both placed levels.

**RTL freeze.** The RTL is frozen at commit 53db21b. Any later RTL change
needs a reason from a report, a review or a failing test, named in its
commit.

## Known weaknesses

- The output rate is exactly 240.00 Mhit/s in the workload run, with no margin: one idle output cycle in the 10 us window would read 239.8.
- Four mutants survive the bench in R12's sign-off runs (the same four as in the runs of 2026-12-21), and none of them changes what the top's ports show.
  - Lane 7 changes only what a command code other than 01 and 10 does, and the top sends no other code.
  - Lane 29 matters only when a command starts before the last piece of a write, and the top sends the five pieces of a write back to back.
  - Top 6 marks a COEF_VALID write as a flag command in the decoder's data state instead of at execution. The mark is read only after execution of the same packet, and every header clears it.
  - Top 111 lets the merge take hits during BIST. BIST starts only with every lane drained and disabled and the merge idle, and it refuses CTRL writes, so no hit reaches a lane queue.
- Coverage in R12 leaves three points open, as in the runs of 2026-12-21. The lane's BIST abort, when `bist_mode` falls mid-march, and a command piece without its start piece can't be reached from the top, which holds `bist_mode` until every lane is done and sends whole commands. A 16-bit event counter saturating at 65,535 needs about 0.8 ms of link words, which is too long for the bench.
- A stricter copy of the kit's antenna deck, which counts only real diodes as protection, finds two gates of the top's logic over the limit of 200: hold buffers `u_port3/hold10190` (Metal2 ratio 300.3) and `u_port1/hold10111` (223.5), each on a net that a lane drives. The top's global routing stage puts a diode beside every gate that a lane drives, but the ECO stages add none beside the gates they insert. Sign-off's antenna check and the kit's deck pass both. The deck's other markers (ratios 202.7 to 222.0) lie inside the kit's SRAM layouts (R12, probe described in its record). Not fixed in release 1.0. A trial after the release, in a scratch copy of R12's routed top with a script outside the repository, put a diode beside each of the 133 gates on lane-driven nets that had none within 10 um and rerouted the 133 nets in 7 minutes: 0 router and 0 antenna violations, the flow's slacks +0.283 ns setup and +0.047 ns hold at sign-off's capacitance, and the stricter deck then marked only the SRAMs' own layouts. It is not in the flow, and the trial's layout was not signed off.
- The top's sign-off slacks in R12 differ from R11's on the same inputs: setup +0.284745 ns against +0.284356 ns, hold +0.052658 ns against +0.052802 ns, and core_clk's late arrival at the reference register by 0.1 ps. Every other figure, the routing's violation counts and the layout picture are the same, and the lane rebuilt exactly. Sign-off repeats on one database, so the top's layouts differ. The top's second ECO, run twice from the same database on one machine at four threads, routed its hold phase's 2 nets with different global-route guides (185,033 and 185,029) and wrote different layouts with the same final slacks, so that stage does not repeat exactly; R11's databases were lost with its machine, and where R11 and R12 part was not found.
- Every flop without a reset gets its own tie cell, about 4,770 in the lane.
- The rebuilt lane's clock tree takes 1,712 buffers and spreads its registers' arrivals over 0.68 ns at the slow corner (run R09).
- The rebuilt lane's clock tree reaches its registers 3.04 ns after the pin on average at the slow corner (run R09), which the top's tree must match with its own registers.
- The top's clock trunk balances its branches with 974 delay buffers at the branch heads (about 23,000 um2 and their clock power), and the clock gates are cloned once per 228 um segment (97 clones), so each gate's enable runs the length of its registers' span (run R07).
- Flat timing differed from sign-off by about 1 ps a clock stage, and failed R08's top at the slow corner (setup -0.054 ns, out_ready into u_out/out_data[118]). The cause was the project's Liberty, cut from the kit's own revision, whose pins carry capacitance ranges that OpenSTA reads as about 0.5 fF more on late paths and less on early ones, while sign-off reads the flow platform's revision (R09). The views are now cut from sign-off's Liberty, and on R12 flat timing and sign-off give the same worst setup slack, +0.285 ns.
- The top's out_ready paths have a narrow window: 2.93 ns of the period are left after the input budget, less uncertainty, setup time and about 0.55 ns of derate on unshared clock paths, for the port buffer, a fanout of 260 and two or three gates. With the output registers in their region at the pins they pass with +0.285 ns (R12), the top's worst setup path.
- The top's detailed routing spends most of its time in antenna repair rounds. On R11's first build one worker's set-up in the first round ran on one thread for about 50 minutes; the cause inside the router was not found. On R11's second build (another machine) the whole stage took 3,269 s, and on R12 3,363 s, with no stall.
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
the lane's flow through global placement with its floorplan check, the
top's placement on the placed lane's abstract with its floorplan check and
the check's self-test on a moved output register,
`signoff run --early` on both levels, and the per-stage cell-usage report.
`.ci/run` installs what it needs and calls it.

## Sign-off

    make signoff

builds both levels' final layouts with `make` from committed files, runs
`signoff run signoff/hcu_lane.toml --record` and then
`signoff run signoff/hcu_top.toml --record` (the top's `levels` check needs
the lane's passing run), and then every own check on the final layouts
(`make own-checks`): flat timing at both corners, hold-buffer area and
cells on clock nets at each level, per-stage cell usage from synthesis to
the last ECO, the floorplan and scan check on both final databases (start
utilization, halos, pins, the top's output region, layers, scan flops),
channel widths, the IR split with current density, lane latency, scan
shift through every chain at both levels, and the four-state reset
simulation. Every part runs whatever an earlier one gave; it prints one
line for each sign-off verdict and each own check, keeps each output under
`build/checks/own/`, and fails at the end if any failed. Each physical
stage appends its wall time and thread count to `build/stage_times.txt`.

Wall time of a full `make signoff` from an empty build folder: 3 h 49 min
in the release run R12, four threads a physical stage and sign-off at
eight. The lane's stages from synthesis to its views took 4,401 s and the
top's 6,990 s (detailed routing 3,363 s, the two ECOs 3,261 s); the lane's
sign-off 14 min, the top's 20 min and the own checks 5 min. The same
stages took up to three times as long on an earlier machine (R10, R11).

A level's sign-off run is made by `make signoff-level-LEVEL`. It is not
repeated when the level's last run passed and none of its inputs changed
since: every file that the run's report lists with its hash, the level's
configuration and limits, `signoff/pending`, the constraints' sourced
scripts, the `signoff` version and, at the top, the lane's views, GDS and
run (`flow/signoff_resume.py`). It then prints that run's verdict, marked
as such. A release run from a clean checkout has no earlier run and runs
both levels in full.

## Hand-off views

    make handoff

writes each level's GDS, LEF abstract with antenna data, Liberty at the
slow, typical and fast corners, logical and LVS netlists, SPEF at each
corner and the constraints of each mode into `build/handoff/LEVEL/`, reads
every view back with the tool that consumes it, and compares the top's
Liberty with the top's own timing on its port paths (see the integration
notes). `make handoff-selftest` shows the read-back failing on a damaged
view. On the release run's final databases (R12) the views of both levels
and their read-back pass, and the top's Liberty is within 0.061 ns of its
own timing on every port group, against 2% of the period (0.167 ns):
`runs/handoff/hcu_top_r12_liberty_compare.txt`. Writing and reading back
both levels' views took about 10 minutes (R12: written in 390 s, read back
in 200 s).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`common/`, `lane/`, `top/`) |
| `tb/` | The self-checking top-level testbench and SRAM models with a fault hook |
| `model/` | Bit-exact Python reference model, vector generator and its tests |
| `tests/` | Project tests (`lane_latency/`, `cases/` for inputs the project writes) |
| `flow/` | Cell-set script, constraints, synthesis settings, physical stages, checks |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations |
| `runs/` | Run table, run records and layout pictures |
