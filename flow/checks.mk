# The project's own checks, beside what signoff measures

OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
CHECKS := build/checks
CHECK_CELLS := build/cells
CHECK_LIBERTY := $(CHECK_CELLS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
check_openroad = $(OPENROAD) -no_init -no_splash -threads 4 -exit

# Level databases; CHECK_DB=... points a check at another stage
CHECK_DB ?= build/pnr/$(LEVEL)/final.odb
need_level = $(if $(filter hcu_lane hcu_top,$(LEVEL)),,$(error give LEVEL=hcu_lane or LEVEL=hcu_top))
clock_ports = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$(1).json)

.PHONY: check-reset-x check-hold-buffers check-clock-cells check-channels check-ir-split check-flat-timing
.PHONY: check-selftests

check-reset-x:
	@status=0; \
	for level in hcu_lane hcu_top; do \
	  tests/reset_x/run.sh $$level || status=1; \
	done; \
	exit $$status

check-hold-buffers:
	$(need_level)CHECK_DB=$(CHECK_DB) $(check_openroad) flow/checks/hold_buffers.tcl

check-clock-cells: cells
	$(need_level)CHECK_DB=$(CHECK_DB) CLOCK_PORTS="$(call clock_ports,$(LEVEL))" \
	  CLOCK_CELLS=$(CHECK_CELLS)/clock_cells.txt CELL_LIBERTY=$(CHECK_LIBERTY) \
	  $(check_openroad) flow/checks/clock_net_cells.tcl

check-channels:
	CHECK_DB=build/pnr/hcu_top/5_place.odb $(check_openroad) flow/checks/channels.tcl

check-ir-split:
	$(PYTHON) flow/checks/ir_split.py --work $(CHECKS)/ir_split \
	  --level hcu_lane build/signoff/hcu_lane build/pnr/hcu_lane/final.odb \
	  --level hcu_top build/signoff/hcu_top $(TOP_PNR)/final.odb

# Both corners are run before the target fails. The top is read as its
# sign-off run resolved it.
FLAT_TOP_OUT ?= build/signoff/hcu_top
check-flat-timing: cells
	@mkdir -p $(CHECKS); status=0; \
	for corner in slow fast; do \
	  FLAT_CORNER=$$corner FLAT_TOP_OUT=$(FLAT_TOP_OUT) $(STA) -no_init -no_splash -threads 4 -exit flow/checks/flat_timing.tcl \
	    > $(CHECKS)/flat_timing_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)|^flat timing" $(CHECKS)/flat_timing_$$corner.log || \
	    { echo "FAIL  flat timing $$corner: no verdict, see $(CHECKS)/flat_timing_$$corner.log"; status=1; }; \
	done; \
	exit $$status

# Self-tests
# Each runs a check on a bad input, which must fail with the expected line.
# command, log name, expected line
expect_failure = mkdir -p $(CHECKS)/selftest; \
  if $(1) > $(CHECKS)/selftest/$(2).log 2>&1; then \
    echo "FAIL: $(2) passed a bad input"; cat $(CHECKS)/selftest/$(2).log; exit 1; \
  elif grep -q -- "$(3)" $(CHECKS)/selftest/$(2).log; then \
    echo "PASS: $(2) fails as expected:"; grep -m 3 -- "$(3)" $(CHECKS)/selftest/$(2).log; \
  else \
    echo "FAIL: $(2) failed without \"$(3)\""; cat $(CHECKS)/selftest/$(2).log; exit 1; \
  fi

# command, log name
expect_pass = mkdir -p $(CHECKS)/selftest; \
  if $(1) > $(CHECKS)/selftest/$(2).log 2>&1; then \
    echo "PASS: $(2) passes a good input"; \
  else \
    echo "FAIL: $(2) failed a good input"; cat $(CHECKS)/selftest/$(2).log; exit 1; \
  fi

SMALL_CASES := $(CHECKS)/cases/checks_small_good.odb $(CHECKS)/cases/checks_small_bad.odb

$(SMALL_CASES) &: tests/cases/checks_small.tcl tests/cases/checks_small.v $(CHECK_CELLS)/removed_cells.txt
	mkdir -p $(CHECKS)/cases
	$(OPENROAD) -no_init -no_splash -threads 4 -exit tests/cases/checks_small.tcl > $(CHECKS)/cases/checks_small.log 2>&1 || \
	  { tail -20 $(CHECKS)/cases/checks_small.log; exit 1; }

$(CHECKS)/cases/channels_wide.odb: tests/cases/channels_wide.tcl
	mkdir -p $(CHECKS)/cases
	$(OPENROAD) -no_init -no_splash -exit tests/cases/channels_wide.tcl > $(CHECKS)/cases/channels_wide.log 2>&1 || \
	  { tail -20 $(CHECKS)/cases/channels_wide.log; exit 1; }

check-selftests: cells $(SMALL_CASES) $(CHECKS)/cases/channels_wide.odb
	@$(call expect_failure,tests/reset_x/run.sh hcu_top -DLEAVE_X_INPUT,reset_x_top,is x at core cycle)
	@$(call expect_failure,tests/reset_x/run.sh hcu_lane -DLEAVE_X_INPUT,reset_x_lane,is x at core cycle)
	@$(call expect_pass,env CHECK_DB=$(CHECKS)/cases/checks_small_good.odb $(check_openroad) flow/checks/hold_buffers.tcl,hold_buffers_good)
	@$(call expect_failure,env CHECK_DB=$(CHECKS)/cases/checks_small_bad.odb $(check_openroad) flow/checks/hold_buffers.tcl,hold_buffers,FAIL  hold buffers)
	@$(call expect_pass,env CHECK_DB=$(CHECKS)/cases/checks_small_good.odb CLOCK_PORTS=clk CLOCK_CELLS=$(CHECK_CELLS)/clock_cells.txt \
	  CELL_LIBERTY=$(CHECK_LIBERTY) $(check_openroad) flow/checks/clock_net_cells.tcl,clock_cells_good)
	@$(call expect_failure,env CHECK_DB=$(CHECKS)/cases/checks_small_bad.odb CLOCK_PORTS=clk CLOCK_CELLS=$(CHECK_CELLS)/clock_cells.txt \
	  CELL_LIBERTY=$(CHECK_LIBERTY) $(check_openroad) flow/checks/clock_net_cells.tcl,clock_cells,offender: u_clock_root (sg13g2_buf_2))
	@$(call expect_failure,env CHECK_DB=$(CHECKS)/cases/channels_wide.odb $(check_openroad) flow/checks/channels.tcl,channels,FAIL  channel u_lane1 to u_lane2)
	@$(call expect_pass,$(PYTHON) flow/checks/ir_split.py --work $(CHECKS)/selftest \
	  --level hcu_lane tests/cases/ir_split/hcu_lane tests/cases/ir_split/supply_wires.tsv \
	  --level hcu_top tests/cases/ir_split/hcu_top tests/cases/ir_split/supply_wires.tsv,ir_split_good)
	@$(call expect_failure,$(PYTHON) flow/checks/ir_split.py --work $(CHECKS)/selftest \
	  --level hcu_lane tests/cases/ir_split/hcu_lane_bad tests/cases/ir_split/supply_wires.tsv \
	  --level hcu_top tests/cases/ir_split/hcu_top tests/cases/ir_split/supply_wires.tsv,ir_split,segments over the DC current limit)
	@$(call expect_failure,env FLAT_LANE_OUT=$(CHECKS)/selftest/no_run FLAT_CORNER=slow \
	  $(STA) -no_init -no_splash -exit flow/checks/flat_timing.tcl,flat_timing,FAIL  flat timing slow: missing)

# Own checks on the final layouts of both levels (make signoff).
# Each check runs to its end, whatever the others gave, with its output in
# build/checks/own/NAME.log, and prints one line: its verdict and the
# verdict lines it wrote. The target fails at the end if any failed.
OWN_CHECKS := \
  flat-timing:check-flat-timing \
  hold-buffers-lane:check-hold-buffers@LEVEL=hcu_lane \
  hold-buffers-top:check-hold-buffers@LEVEL=hcu_top@CHECK_DB=$(TOP_PNR)/final.odb \
  clock-cells-lane:check-clock-cells@LEVEL=hcu_lane \
  clock-cells-top:check-clock-cells@LEVEL=hcu_top@CHECK_DB=$(TOP_PNR)/final.odb \
  cell-usage:cell-usage \
  floorplan-and-scan:check-floorplan-final \
  channels:check-channels \
  ir-split:check-ir-split \
  lane-latency:lane-latency \
  scan-shift-lane:scan-shift-lane \
  scan-shift-top:scan-shift-top \
  reset-x:check-reset-x \
  reset-domains:check-reset-domains \
  structure:report-structure \
  strict-antenna:check-strict-antenna

.PHONY: own-checks
own-checks:
	@mkdir -p $(CHECKS)/own; status=0; \
	for entry in $(OWN_CHECKS); do \
	  name=$${entry%%:*}; goal=$${entry#*:}; \
	  log=$(CHECKS)/own/$$name.log; \
	  if $(MAKE) --no-print-directory $${goal//@/ } > $$log 2>&1; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  lines=$$(grep -E "^[A-Z_ ]*(PASS|FAIL|OPEN)|^flat timing|^floorplan check" $$log | tr -s ' ' | paste -sd';' -); \
	  echo "$$verdict  $$name: $${lines:-no verdict line, see $$log}"; \
	done; \
	exit $$status

# The stricter copy of the kit's antenna deck (flow/checks/strict_antenna.sh)
# on the two signed-off layouts, the lane and the top. It also runs on a
# copy of the lane's GDS without the diodes that global routing puts beside
# the gates of its input ports, on which it must fail at gates of own
# logic. The three runs go side by side;
# each prints its lines, and the target fails at the end if any verdict is
# wrong. The top runs get the lane's DEF to name the SRAMs inside the lane.
STRICT_ANTENNA := $(CHECKS)/strict_antenna
strict_antenna = flow/checks/strict_antenna.sh $(1) $(2) $(3) $(STRICT_ANTENNA)/$(1) $(4) \
  > $(STRICT_ANTENNA)/$(1).log 2>&1
STRICT_BAD_GDS := $(STRICT_ANTENNA)/hcu_lane_without_port_diodes.gds

.PHONY: check-strict-antenna
check-strict-antenna:
	@mkdir -p $(STRICT_ANTENNA); \
	$(HANDOFF_PYTHON) flow/checks/strip_diodes.py $(LANE_PNR)/final.gds $(LANE_PNR)/final.def port_diode_ \
	  $(STRICT_BAD_GDS) > $(STRICT_ANTENNA)/strip_diodes.log 2>&1 || \
	  { echo "FAIL  strict antenna self-test: no lane GDS without its port diodes"; cat $(STRICT_ANTENNA)/strip_diodes.log; exit 1; }; \
	$(call strict_antenna,hcu_lane,$(LANE_PNR)/final.gds,$(LANE_PNR)/final.def) & lane=$$!; \
	$(call strict_antenna,hcu_top,$(TOP_PNR)/final.gds,$(TOP_PNR)/final.def,hcu_lane=$(LANE_PNR)/final.def) & top=$$!; \
	$(call strict_antenna,without_port_diodes,$(STRICT_BAD_GDS),$(LANE_PNR)/final.def) & old=$$!; \
	status=0; wait $$lane || status=1; wait $$top || status=1; \
	for run in hcu_lane hcu_top; do \
	  grep -E "^(own logic|SRAM gate|kit's own|strict antenna deck)" $(STRICT_ANTENNA)/$$run.log; \
	  grep -E "^(PASS|FAIL)  strict antenna" $(STRICT_ANTENNA)/$$run.log || \
	    { echo "FAIL  strict antenna $$run: no verdict, see $(STRICT_ANTENNA)/$$run.log"; status=1; }; \
	done; \
	if wait $$old; then \
	  echo "FAIL  strict antenna self-test: the lane's GDS without its port diodes passed"; status=1; \
	elif grep -q "^own logic " $(STRICT_ANTENNA)/without_port_diodes.log; then \
	  echo "PASS  strict antenna self-test: the lane's GDS without its port diodes fails at gates of own logic:"; \
	  grep -E "^(PASS|FAIL)  strict antenna" $(STRICT_ANTENNA)/without_port_diodes.log; \
	else \
	  echo "FAIL  strict antenna self-test: the lane's GDS without its port diodes failed without a marker in own logic"; \
	  tail -3 $(STRICT_ANTENNA)/without_port_diodes.log; status=1; \
	fi; \
	exit $$status

# Self-test of the rule for gates inside the kit SRAMs, with no build needed
# (tests/cases/strict_antenna). One SRAM carries a Metal2 wire on A_ADDR[7]:
# cut long, it takes the pin's gate over the limit and the check must fail
# there; cut short, the check must pass. About a minute.
STRICT_CASES := $(CHECKS)/cases/strict_antenna
strict_case = flow/checks/strict_antenna.sh sram_$(1) $(STRICT_CASES)/$(1).gds $(STRICT_CASES)/$(1).def \
  $(STRICT_CASES)/$(1) > $(STRICT_CASES)/$(1).log 2>&1

.PHONY: check-strict-antenna-selftest
check-strict-antenna-selftest:
	@mkdir -p $(STRICT_CASES); \
	$(HANDOFF_PYTHON) tests/cases/strict_antenna/make_case.py --out $(STRICT_CASES) > $(STRICT_CASES)/make_case.log 2>&1 || \
	  { echo "FAIL  strict antenna SRAM self-test: no cases"; cat $(STRICT_CASES)/make_case.log; exit 1; }; \
	$(call strict_case,long) & long=$$!; \
	$(call strict_case,short) & short=$$!; \
	status=0; \
	if wait $$long; then \
	  echo "FAIL  strict antenna SRAM self-test: the long wire on A_ADDR[7] passed"; status=1; \
	elif grep -q "^SRAM gate .* pin A_ADDR\[7\] of u_sram " $(STRICT_CASES)/long.log; then \
	  echo "PASS  strict antenna SRAM self-test: the long wire on A_ADDR[7] fails at the SRAM's gate:"; \
	  grep -m 1 "^SRAM gate " $(STRICT_CASES)/long.log; \
	  grep -E "^(PASS|FAIL)  strict antenna" $(STRICT_CASES)/long.log; \
	else \
	  echo "FAIL  strict antenna SRAM self-test: the long wire on A_ADDR[7] failed without an SRAM gate marker at that pin"; \
	  tail -3 $(STRICT_CASES)/long.log; status=1; \
	fi; \
	if wait $$short; then \
	  echo "PASS  strict antenna SRAM self-test: the short wire on A_ADDR[7] passes:"; \
	  grep -E "^(PASS|FAIL)  strict antenna" $(STRICT_CASES)/short.log; \
	else \
	  echo "FAIL  strict antenna SRAM self-test: the short wire on A_ADDR[7] failed"; \
	  tail -3 $(STRICT_CASES)/short.log; status=1; \
	fi; \
	exit $$status

# Antenna margin report (flow/checks/antenna_margin.sh): the stricter deck
# with the metal and via limits at a quarter, on both levels' final GDS and
# on a copy of the lane's GDS without the diodes of its input ports, which
# must fail it at a gate over the kit's limit. Not part of own-checks,
# since it only reports how near the gates come.
ANTENNA_MARGIN := $(CHECKS)/antenna_margin
antenna_margin = flow/checks/antenna_margin.sh $(1) $(2) $(3) $(ANTENNA_MARGIN)/$(4) \
  > $(ANTENNA_MARGIN)/$(4).log 2>&1
MARGIN_BAD_GDS := $(ANTENNA_MARGIN)/hcu_lane_without_port_diodes.gds

.PHONY: report-antenna-margin
report-antenna-margin:
	@mkdir -p $(ANTENNA_MARGIN); \
	$(HANDOFF_PYTHON) flow/checks/strip_diodes.py $(LANE_PNR)/final.gds $(LANE_PNR)/final.def port_diode_ \
	  $(MARGIN_BAD_GDS) > $(ANTENNA_MARGIN)/strip_diodes.log 2>&1 || \
	  { echo "FAIL  antenna margin self-test: no lane GDS without its port diodes"; cat $(ANTENNA_MARGIN)/strip_diodes.log; exit 1; }; \
	$(call antenna_margin,hcu_lane,$(LANE_PNR)/final.gds,$(LANE_PNR)/final.def,hcu_lane) & lane=$$!; \
	$(call antenna_margin,hcu_top,$(TOP_PNR)/final.gds,$(TOP_PNR)/final.def,hcu_top) & top=$$!; \
	$(call antenna_margin,hcu_lane,$(MARGIN_BAD_GDS),$(LANE_PNR)/final.def,without_port_diodes) & old=$$!; \
	status=0; wait $$lane || status=1; wait $$top || status=1; \
	for run in hcu_lane hcu_top; do \
	  grep -vE "^over the kit" $(ANTENNA_MARGIN)/$$run.log; \
	  grep -qE "^REPORT  antenna margin" $(ANTENNA_MARGIN)/$$run.log || status=1; \
	done; \
	if wait $$old; then \
	  echo "FAIL  antenna margin self-test: the lane's GDS without its port diodes passed"; status=1; \
	elif grep -q "^over the kit's limit: " $(ANTENNA_MARGIN)/without_port_diodes.log; then \
	  echo "PASS  antenna margin self-test: the lane's GDS without its port diodes fails:"; \
	  grep -E "^(over the kit|FAIL)" $(ANTENNA_MARGIN)/without_port_diodes.log | sort -u; \
	else \
	  echo "FAIL  antenna margin self-test: the lane's GDS without its port diodes failed without a gate over the kit's limit"; \
	  tail -3 $(ANTENNA_MARGIN)/without_port_diodes.log; status=1; \
	fi; \
	exit $$status

# Known mutants
# Each patch in tests/cases/known_mutants/ puts back one fault that every
# test once passed, in a copy of the sources under $(CHECKS)/known_mutants.
# The top's bench must then fail, with the testbench's own failure line in
# the run that KNOWN_MUTANTS names for it. A patch that does not apply, a
# failing design check or a bench that fails for any other reason fails the
# target. Each patch takes a little over a minute.
#   lane_ctrl_last_piece: lane_ctrl takes every coefficient piece but the last as the last one
KNOWN_MUTANTS := lane_ctrl_last_piece:coef_update
KNOWN_MUTANT_CASES := tests/cases/known_mutants
KNOWN_MUTANT_WORK := $(CHECKS)/known_mutants

# What the top's design and bench checks read
KNOWN_MUTANT_SOURCES := rtl tb designs signoff model doc tests/cases flow/hcu_top flow/sdc

.PHONY: check-known-mutants
check-known-mutants:
	@mkdir -p $(KNOWN_MUTANT_WORK); status=0; \
	patches=$$(ls $(KNOWN_MUTANT_CASES)/*.patch 2>/dev/null); \
	[ -n "$$patches" ] || { echo "FAIL  known mutants: no patch in $(KNOWN_MUTANT_CASES)"; exit 1; }; \
	for entry in $(KNOWN_MUTANTS); do \
	  [ -f $(KNOWN_MUTANT_CASES)/$${entry%%:*}.patch ] || \
	    { echo "FAIL  known mutant $${entry%%:*}: no $(KNOWN_MUTANT_CASES)/$${entry%%:*}.patch"; status=1; }; \
	done; \
	for patch in $$patches; do \
	  name=$$(basename $$patch .patch); copy=$(KNOWN_MUTANT_WORK)/$$name; log=$(KNOWN_MUTANT_WORK)/$$name.log; \
	  test=; for entry in $(KNOWN_MUTANTS); do [ "$${entry%%:*}" = "$$name" ] && test=$${entry#*:}; done; \
	  if [ -z "$$test" ]; then echo "FAIL  known mutant $$name: KNOWN_MUTANTS names no test for it"; status=1; continue; fi; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  if ! cp -r --parents $(KNOWN_MUTANT_SOURCES) $$copy/ > $$log 2>&1; then \
	    echo "FAIL  known mutant $$name: the sources were not copied, see $$log"; status=1; continue; \
	  fi; \
	  if ! patch -d $$copy -p1 -F0 --batch --forward --no-backup-if-mismatch -r - < $$patch >> $$log 2>&1; then \
	    echo "FAIL  known mutant $$name: the patch does not apply, see $$log"; status=1; continue; \
	  fi; \
	  (cd $$copy && signoff run signoff/hcu_top.toml --only design,bench --out bench -j $(NUM_CORES)) >> $$log 2>&1; run=$$?; \
	  $(PYTHON) $(KNOWN_MUTANT_CASES)/bench_verdict.py $$copy/bench/report.json $$run $$name $$test || status=1; \
	done; \
	exit $$status
