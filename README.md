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

*Release 1.2's top after its antenna ECO (R16). The lanes lie along the
south edge, the buffer SRAMs along the north edge, and the top's logic in
the band between.*

Release 1.2, the current release, is commit 5fd32c1, signed off by its
release run [R16](runs/r16_release_1_2.rst). It adds to release 1.0's top
an antenna ECO that keeps every net's wire. Release 1.3 (power and area
recovery at both levels) is in development on main and is not yet built
from one commit or signed off (below). Release 1.2 stays named by commit 5fd32c1 and buildable from
it. Earlier releases are in the [release history](runs/history.rst).

## Targets and results of release 1.2

The top's figures are those after the antenna ECO (`hcu_top_antenna`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Output rate at the link ceiling | at least 240 Mhit/s | 240 Mhit/s, no hit lost (`bench_output_mhits`) | R16 |
| Lane latency, FIFO read to output register | at most 40 core cycles | 31 (`tests/lane_latency`), 34 in the bench with the FIFO's synchronizer (`bench_lane_latency_cycles`) | R16 |
| Cells, lane (`SQRT_WIDTH` 16) and top's own | about 19,000 and 11,000 | 19,018 and 12,010 with scan and test logic (`synth_cells`), 11,188 at R02 | R16 |
| Start utilization, outline | 53% lane, 52% top, 1.6:1 | 53.0%, 52.8%, 3657.60 x 2286.00 um | R16 |
| Channels, lane corridor | at most 40 um, at least 60 um | 11.52 um, 97.28 um | R16 |
| Removed cells | none | none at any stage (`make cell-usage`) | R16 |
| Line and branch coverage | 90% each, each level | lane 99.60% and 98.76%, top 99.81% and 99.24% | R16 |
| Mutants caught | 85% of 30, 70% of 20 in control | lane 28 and 20, top 29 and 19 | R16 |
| Setup and hold, lane | no violation | +0.303 ns, +0.048 ns (both modes, three corners) | R16 |
| Setup and hold, top | no violation | +0.284 ns (`out_ready` into `u_out/skid_data[48]`) and +0.053 ns, as for release 1.0's top. Flat timing (`make check-flat-timing`) slow +0.284 ns and +0.049 ns, fast +1.716 ns and +0.048 ns | R16 |
| Hold buffers | at most 10% of cell area | lane 1.65%, top 3.42% | R16 |
| Routing | no violation or overflow | 0 overflow, 0 router violations after every stage, 0 antenna violations at each level's end | R16 |
| Static IR drop, VDD and VSS | 2.0% lane, 1.0% top | lane 0.087% and 0.076%, top 0.270% and 0.122% (`make check-ir-split`) | R16 |
| DRC, LVS, antenna | clean | pass at both levels and after the ECO (DRC with the kit's extra rules) | R16 |
| Sign-off | `SIGNOFF PASS` | `hcu_lane` 29 checks, `hcu_top` 30, `hcu_top_antenna` 31, recorded in `runs/signoff.csv`, and 30, 31 and 32 with `--release`. Every own check passes | R16 |
| Scan shift | every bit out after the chain's length | lane 4 x 934 and 701 flops, top 4 x 4,553 or 4,554 and 4 x 701, no mismatch | R16 |
| Hand-off views | read back, top's Liberty within 2% of the period | pass, within 0.061 ns on every port group (limit 0.167 ns) | R16 |
| Antenna ratio at own gates, stricter deck | at most 200 | none over (`make check-strict-antenna`), the 58 markers (24 lane, 34 top) all in the kit's SRAMs (202.7 to 222.0). Largest 199.6 top, 199.2 lane (`make report-antenna-margin`) | R16 |

## Release 1.3 in development

Release 1.3 rebuilds both levels with new clock and tie structure. The
lane's clock tree is built from its register map and balanced again on
extracted parasitics, the top's branches use the same builder, and tie
cells serve up to eight pins each. The targets and the best figures of the
development builds ([R18](runs/r18_clock_trees.rst); release 1.2's from
[R17](runs/r17_power_before.rst) and R16) are:

| Target | Release 1.2 | Best so far | Build |
|---|---|---|---|
| Lane `power_mw`, at most 19.0 mW | 21.296 | 17.701 | R18d |
| Top `power_mw`, at most 110.0 mW | 123.213 | 97.316 | R18b |
| Lane `cell_area_um2`, at most 555,000 um2 | 587,372 | 530,840 | R18d |
| Top `cell_area_um2`, at most 440,000 um2 | 455,893 | 405,870 | R18b |
| Lane clock buffers, at most 1,000 | 1,712 | 858 | R18d |
| Lane mean insertion, at most 2.2 ns; spread, at most 0.45 ns | 3.042 and 0.684 ns | 2.263 and 0.370 ns (mean missed) | R18d |
| Top balancing delay buffers, at most 300 | 972 | 29 | R18b |
| Tie cells, one per eight tied pins (597 lane, 413 top) | one per pin | 614 and 432 | R18b |
| Setup and hold, at least +0.100 and +0.030 ns | see below | lane +0.300 and +0.050 ns (R18d), top +0.161 and +0.048 ns (R18b) | R18 |

R18d, the lane with main's scripts, passes every sign-off check but
`record` (its figures moved from release 1.2's). The top was built only
on an earlier lane (R18b), and no build has run main's scripts at both
levels, so nothing of release 1.3 is signed off.

## Status

Closed since release 1.0:

- Release 1.0's two hold buffers over the antenna limit have diodes (since release 1.1).
- The timing models move by at most 9.1 ps against release 1.0's (release 1.1's by 523 ps).

Open, with details under Known weaknesses in the [integration notes](doc/integration.rst):

- Density rules and metal fill, and ATPG were not run. Power by group at the three corners is `make report-power` (R17, R18).
- A top rebuild lands on one of two or more layouts, so a top figure's fourth decimal holds only for its run.
- The stricter antenna deck is an own check, since sign-off can't see the gates it judges.
- A chip that integrates release 1.0 or 1.1 must time the block with release 1.2's models.
- The block's own gates have almost no margin under the stricter deck (199.6 of 200).

The RTL is frozen at commit 53db21b. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit.

## Tools

The project needs the machine's OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with its built-in `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3 with pytest, the IHP SG13G2 kit in `$PDK_ROOT`,
and the `signoff` command, which is the project's sign-off. Only its
`SIGNOFF PASS` counts as signed off.

## Test command

    make ci

This runs the model's tests, the checks' self-tests, the four-state reset
simulation, the lane latency test, both syntheses on the restricted set,
`signoff run --only lock,design,bench,mutants,coverage` at both levels and
`--only lock,design` on `hcu_top_antenna`, the lane's placement and the
top's on the lane's abstract with their floorplan checks (the top's with a
self-test on a moved output register), `signoff run --early` and the
per-stage cell-usage report. `.ci/run` installs what it needs and calls
it.

## Sign-off

    make signoff

This builds both levels and the top's antenna ECO from committed files,
runs `signoff run --record` on `hcu_lane`, then on `hcu_top` (release 1.0's
top) and `hcu_top_antenna` side by side, and then the project's own checks
on the final layouts (`make own-checks`, listed with the
[run table](runs/index.rst)). It fails if any of them failed. R16 took
4 h 40 min from an empty build folder. `make signoff-level-NAME` runs one
configuration, and skips it when its last run passed on the same inputs.

## Hand-off

    make handoff

This writes each level's views into `build/handoff/LEVEL/`, the top's
from the antenna ECO, and release 1.0's top views into
`build/handoff/release_1.0/hcu_top/`, reads every view back, and compares
the top's Liberty with its own timing and with release 1.0's. `make
handoff-selftest` shows these checks failing on damaged inputs. The views and R16's results
are described in the [integration notes](doc/integration.rst).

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
