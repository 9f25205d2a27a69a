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

*Release 1.3's top as its own flow leaves it (R24). The lanes lie along
the south edge, the buffer SRAMs along the north edge, and the top's logic
in the band between.*

Release 1.3 is in development on main: R19 built both levels from the
repaired lane RTL with new clock and tie structure, R20 mended two lane
antenna gates, R21 built both levels again after the coefficient command
repair, and R23 added a last stage at each level that judges every gate,
SRAM inputs included, as the stricter antenna deck does and draws a diode
where one is needed ([record](runs/r23_antenna_joins.rst)). The top's own
final layout is the released top; no antenna ECO runs after it. R24 ran
`make signoff` once from a clean checkout of 7cbbcfc with an empty build
folder ([record](runs/r24_no_antenna_eco.rst)): `SIGNOFF PASS` at
`hcu_lane` (29 checks) and `hcu_top` (30), and every own check passes, the
stricter antenna deck on both final GDS files included. The design is
still not signed off for release 1.3: its two tie targets miss (616 ties
against 599 in the lane, 431 against 413 at the top) and stand in
`signoff/pending`, where the structure report reads them as open. Release
1.2, the last release, is commit 5fd32c1, signed off by its release run
[R16](runs/r16_release_1_2.rst), and stays buildable from it. Earlier
releases are in the [release history](runs/history.rst).

## Targets and results

The figures are R24's ([record](runs/r24_no_antenna_eco.rst)), from one
`make signoff` at 7cbbcfc; the top's are those of its own final layout.

| Target | Specification | Measured | Release 1.2 (R16) |
|---|---|---|---|
| Output rate at the link ceiling | at least 240 Mhit/s | 240 Mhit/s, no hit lost (`bench_output_mhits`) | 240 |
| Lane latency, FIFO read to output register | at most 40 core cycles | 31 (`tests/lane_latency`), 34 in the bench (`bench_lane_latency_cycles`) | 31 and 34 |
| Cells, lane (`SQRT_WIDTH` 16) and top's own | about 19,000 and 11,000 | 19,328 and 12,010 with scan and test logic (`synth_cells`) | 19,018 and 12,010 |
| Start utilization, outline | 53% lane, 52% top, 1.6:1 | 53.6%, 52.8%, 3657.60 x 2286.00 um | 53.0%, 52.8% |
| Channels, lane corridor | at most 40 um, at least 60 um | 11.52 um, 97.28 um | the same |
| Removed cells | none | none at any stage (`make cell-usage`) | none |
| Line and branch coverage | 90% each, each level | lane 99.60% and 98.80%, top 99.81% and 99.25% | lane 99.60% and 98.76%, top 99.81% and 99.24% |
| Mutants caught | 85% of 30, 70% of 20 in control | lane 28 and 20, top 29 and 20 | lane 28 and 20, top 29 and 19 |
| Setup and hold, lane | no violation | +0.332 ns and +0.056 ns | +0.303 and +0.048 ns |
| Setup and hold, top | no violation | +0.346 ns and +0.062 ns; flat timing +0.346 and +0.060 ns | +0.284 and +0.053 ns |
| Hold buffers | at most 10% of cell area | lane 0.54%, top 4.00% | 1.65%, 3.42% |
| Routing | no violation or overflow | 0 overflow and 0 router violations after every stage, 0 antenna violations at each level's end | the same |
| Static IR drop, VDD and VSS | 2.0% lane, 1.0% top | lane 0.051% and 0.056%, top 0.063% and 0.060% (`make check-ir-split`) | lane 0.087% and 0.076%, top 0.270% and 0.122% |
| DRC, LVS, antenna | clean | pass at `hcu_lane` and `hcu_top` | pass |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` at `hcu_lane` (29 checks) and `hcu_top` (30) in one `make signoff` from a clean checkout. Every own check passes, and the tie targets are open on the pending list | `SIGNOFF PASS`, 29, 30 and 31 checks |
| Scan shift | every bit out after the chain's length | lane 4 x 935 and 729 flops, top 4 x 4,557 or 4,558 and 4 x 729, no mismatch | the same with 934 and 701 |
| Antenna ratio at every gate, SRAM gates included, stricter deck | at most 200 | no marker at `hcu_lane` or `hcu_top` (`make check-strict-antenna`), whose self-test on the lane without its port diodes fails at 258. R21's and R22's layouts: over at SRAM inputs, and in the top's own final layout at `u_port3/hold10330/A` | largest 199.6 top, 199.2 lane, SRAM gates not counted |

Release 1.3's own targets, with release 1.2's figures (R16 for sign-off's,
R17's rebuild for the structure report's):

| Target | Release 1.2 | R24 |
|---|---|---|
| Lane `power_mw`, at most 19.0 mW | 21.296 | 18.041 |
| Top `power_mw`, at most 110.0 mW | 123.213 | 99.101 |
| Lane `cell_area_um2`, at most 555,000 um2 | 587,372 | 543,740 |
| Top `cell_area_um2`, at most 440,000 um2 | 455,893 | 413,262 |
| Lane clock buffers, at most 1,000 | 1,712 | 987 |
| Lane `core_clk` insertion at the slow corner, mean at most 2.2 ns, spread at most 0.45 ns | 3.042 and 0.684 ns | 1.975 and 0.326 ns |
| Top balancing delay buffers, at most 300 | 972 | 20 |
| Tie cells, one per eight tied pins | 4,766 and 3,300, one per pin | 616 (599 allowed) and 431 (413), pending |
| Setup and hold slack, at least +0.100 and +0.030 ns | see above | lane +0.332 and +0.056 ns, top +0.346 and +0.062 ns |


## Status

Closed since release 1.2:

- Five lane faults are repaired (design review, section Lane repairs):
  the late window now also closes 1,024 link cycles after an epoch word,
  a link-reset flush discards the read register's word and keeps the drop
  marks of the words it discards, writes open and close in step with the
  link clock, and the drop count's crossing bound is 3.0 ns.
- The lane's clock tree is built from its register map, the top's
  branches by the same builder, and tie cells serve up to eight pins.
- A coefficient command enters its lane's pipeline within two unstalled
  cycles, whatever the link FIFO holds (design review, L6).
- The lane meets its setup goal, since the back end now also times the
  reset pins' test-mode path.
- Each level ends with antenna joins (design plan, *Antenna protection*):
  every gate and SRAM input is judged as the stricter deck judges it, and
  a diode is drawn onto its Metal2 where it needs one. Global routing puts
  diodes at the SRAMs' inputs and beside the gates of the top's input
  ports too. The stricter deck fails a marker inside an SRAM unless the
  SRAM's own layout has it (none has), and reads both levels' final
  layouts.
- The top's antenna ECO is out of the build: the top's own final layout,
  signed off by `signoff/hcu_top.toml` with release 1.3's top goals, is
  the released top, and `make signoff` builds and signs off both levels
  from a clean checkout (R24).
- The bench's `coef_update` test catches a lane that takes a coefficient
  piece other than the last as the last one, and CI's known-mutant check
  keeps that fault caught.

Open, with details under Known weaknesses in the [integration notes](doc/integration.rst):

- The tie targets miss by 17 and 18 ties. They stand in `signoff/pending`
  as project items, which the structure report reads as open.
- Sign-off's crossing check does not judge reset-domain crossings, so the
  link reset's repair is shown by the project's own check (`make
  check-reset-domains`).
- R21's and R22's layouts break the stricter deck as it now reads them.
- Four gates of the top's `cfg_in_data` ports (12, 15, 16 and 21) join
  their port through Metal4 with no diffusion, for want of a place for a
  diode, so the chip's wire into those ports adds to their ratio.
- No hand-off views or power reports were written since R16, the views
  were not compared with release 1.2's, and no second build has shown
  that a layout since R16 repeats.
- Density rules and metal fill, and ATPG were not run.
- The stricter antenna deck is an own check, since sign-off can't see the
  gates it judges.

`flow/set_aside/` keeps ECO scripts that the current layout no longer
uses, outside the build and CI: the stub form of the top's antenna ECO
(`antenna_eco_stubs/`), which runs at 41428da (R21), and the top's antenna
ECO (`top_antenna_eco/`: its stage recipe, the writer of its goals file,
its sign-off configuration `hcu_top_antenna.toml` and CI's stand-in for
that goals file), which runs at 6099478, the last commit at which it is
in the build.

The RTL changed at e1454c1 for the lane repairs and at e945f3b for the
coefficient command's issue. A later RTL change needs
a reason from a report, a review or a failing test, named in its commit.

## Tools

The project needs the machine's OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with its built-in `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`,
and the `signoff` command, which is the project's sign-off. Only its
`SIGNOFF PASS` counts as signed off.

## Test command

    make ci

This runs the model's tests, the checks' self-tests (the stricter antenna
deck's on one SRAM with a long Metal2 wire on an address pin among them),
the known-mutant check (each fault in `tests/cases/known_mutants` must fail
the bench in the test named for it), the four-state reset
simulation, the lane latency test, both syntheses on the restricted set,
the reset-domain check with its self-test,
`signoff run --only lock,design,bench,mutants,coverage` at both levels,
the lane's placement and the
top's on the lane's abstract with their floorplan checks (the top's with a
self-test on a moved output register), `signoff run --early` and the
per-stage cell-usage report. `.ci/run` installs what it needs and calls
it.

## Sign-off

    make signoff

This builds both levels from committed files, each ending with its antenna
joins, runs `signoff run --record` on `hcu_lane`, then on `hcu_top`, and
then the project's own checks on the final layouts (`make own-checks`,
listed with the [run table](runs/index.rst)). It fails if any of them
failed. R24 took 3 h 14 min at eight threads: the lane 56 min to its
views, the top 89 min to GDS, sign-off 33 min and the own checks 15 min. `make signoff-level-NAME` runs one
configuration, and skips it when its last run passed, or failed only on
pending items, on the same inputs.

## Hand-off

    make handoff

This writes each level's views into `build/handoff/LEVEL/` from its final
database, reads every view back, and compares the top's Liberty with its
own timing. Given `PREVIOUS_VIEWS`, the folder of release 1.2's views
(`make handoff` at 5fd32c1), it also compares both levels with them, and it
fails without it. `make handoff-selftest` shows these checks failing on
damaged inputs. The views and R16's results are described in the
[integration notes](doc/integration.rst).

## Documents and folders

| Document | Contents |
|---|---|
| [Leopon-HCU design plan](doc/plan.rst) | From data flow to antenna protection |
| [Leopon-HCU interface and behaviour](doc/interface.rst) | Ports, formats, registers and behaviour |
| [Integration notes](doc/integration.rst) | For the chip, and known weaknesses |
| [Design review](doc/design_review.rst) | Findings and the tests that cover them |
| [Runs](runs/index.rst), [Release history](runs/history.rst) | Run table, run records, releases |

`rtl/` holds the RTL, one module per file (`common/`, `lane/`, `top/`),
`tb/` the self-checking testbench and SRAM models with a fault hook,
`model/` the bit-exact reference model, vector generator and tests, and
`tests/` the project tests (`cases/` for inputs the project writes).
`flow/` holds the cell-set script, constraints, synthesis settings,
physical stages and checks, `designs/` and `signoff/` the design
descriptions, sign-off configurations and locked limits, and `runs/` the
run records and layout pictures.
