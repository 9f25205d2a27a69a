# Leopon-HCU build, flow and checks

SHELL := /bin/bash
.DEFAULT_GOAL := all

# Tool runs use four threads, so results repeat from run to run
NUM_CORES = 4
SIGNOFF_CORES ?= 8
export NUM_CORES
PYTHON ?= python3

LEVELS = hcu_lane hcu_top
CELLS = build/cells
REPORTS = build/reports
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES)

# Source stamps
# Stages depend on a stamp of each source file, which changes only with the
# file's content. A fresh checkout over an old build/ then redoes only the
# stages whose inputs differ. A stamp made for the first time is dated at the
# epoch, so it never outdates a stage that was built before it.
STAMPS := build/stamps
src = $(patsubst %,$(STAMPS)/%.md5,$(1))

$(STAMPS)/%.md5: % FORCE
	@mkdir -p $(@D); sum=$$(md5sum < $<); \
	if [ ! -f $@ ]; then echo "$$sum" > $@; touch -d @0 $@; \
	elif [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi

# A design description's stamp for synthesis leaves out what only sign-off
# reads (the bench runs, the specification and the model), so that a new
# test does not rebuild the layouts.
$(STAMPS)/%.synth.md5: %.json FORCE
	@mkdir -p $(@D); sum=$$($(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  [d.pop(key, None) for key in ("bench", "spec", "model", "goal", "lineage")]; print(json.dumps(d, sort_keys=True))' $< | md5sum); \
	if [ ! -f $@ ]; then echo "$$sum" > $@; touch -d @0 $@; \
	elif [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi

.PHONY: FORCE
FORCE:

.PHONY: all cells synth-lane synth-top cell-usage check-cell-usage-selftest
.PHONY: bench test-model early ci lane-latency signoff signoff-lane signoff-top

all: synth-lane synth-top

# Restricted cell set

cells: $(CELLS)/removed_cells.txt

$(CELLS)/removed_cells.txt: $(call src,flow/cells/restricted_cells.py)
	$(PYTHON) flow/cells/restricted_cells.py --out $(CELLS)

$(CELLS)/dont_use.txt $(CELLS)/clock_cells.txt: $(CELLS)/removed_cells.txt ;

# Synthesis
# Each level runs the stock ORFS synthesis in a work folder of its own, which
# is cleared first because ORFS does not track its settings. The netlist, its
# database and the constraints it was read with are copied to
# build/synth/LEVEL/, where the later stages and sign-off find them.

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
ORFS_RESULTS = build/synth/$(1)/orfs/results/ihp-sg13g2/$(1)/base

synth-lane: build/synth/hcu_lane/1_synth.v
synth-top: build/synth/hcu_top/1_synth.v

build/synth/hcu_lane/1_synth.v: $(STAMPS)/designs/hcu_lane.synth.md5 $(call src,$(call design_files,designs/hcu_lane.json) \
    flow/hcu_lane/config.mk flow/sdc/hcu_lane_func.sdc) $(CELLS)/removed_cells.txt
	rm -rf build/synth/hcu_lane/orfs
	flow/stage_timer.sh build/synth/hcu_lane/1_synth $(ORFS) DESIGN_CONFIG=flow/hcu_lane/config.mk WORK_HOME=build/synth/hcu_lane/orfs synth
	cp -p $(call ORFS_RESULTS,hcu_lane)/1_synth.odb $(call ORFS_RESULTS,hcu_lane)/1_synth.sdc build/synth/hcu_lane/
	cp -p $(call ORFS_RESULTS,hcu_lane)/1_2_yosys.v $@
	$(PYTHON) flow/cells/cell_usage.py $@ --top hcu_lane --removed $(CELLS)/removed_cells.txt \
	  --report $(REPORTS)/hcu_lane/cell_usage_synth.txt

# The lanes are black boxes here. The top's database is built by the
# floorplan stage, once the lane's abstract exists.
build/synth/hcu_top/1_synth.v: $(STAMPS)/designs/hcu_top.synth.md5 $(call src,$(call design_files,designs/hcu_top.json) \
    flow/hcu_top/config.mk flow/sdc/hcu_top_func.sdc) $(CELLS)/removed_cells.txt
	rm -rf build/synth/hcu_top/orfs
	flow/stage_timer.sh build/synth/hcu_top/1_synth $(ORFS) DESIGN_CONFIG=flow/hcu_top/config.mk WORK_HOME=build/synth/hcu_top/orfs \
	  $(call ORFS_RESULTS,hcu_top)/1_2_yosys.v
	cp -p $(call ORFS_RESULTS,hcu_top)/1_2_yosys.v $@
	$(PYTHON) flow/cells/cell_usage.py $@ --top hcu_top --removed $(CELLS)/removed_cells.txt \
	  --report $(REPORTS)/hcu_top/cell_usage_synth.txt

# Cell usage
# One report for every stage that has been built, from the synthesized netlist
# to the last database. Every report is written before the target fails.

STAGE_DIRS = build/pnr build/eco

cell-usage: cells
	@status=0; \
	for level in $(LEVELS); do \
	  for design in build/synth/$$level/1_synth.v $(foreach dir,$(STAGE_DIRS),$(dir)/$$level/*.odb); do \
	    [ -f "$$design" ] || continue; \
	    stage=$$(basename $$design); stage=$${stage%.*}; stage=$${stage#[0-9]_}; \
	    report=$(REPORTS)/$$level/cell_usage_$$stage.txt; \
	    if $(PYTHON) flow/cells/cell_usage.py $$design --top $$level \
	         --removed $(CELLS)/removed_cells.txt --report $$report > /dev/null; then \
	      echo "PASS $$report"; \
	    else \
	      echo "FAIL $$report"; tail -n 3 $$report; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# The check must fail on a netlist that holds a removed cell
check-cell-usage-selftest: cells
	@if $(PYTHON) flow/cells/cell_usage.py tests/cases/bad_cell_usage.v \
	     --removed $(CELLS)/removed_cells.txt > build/cell_usage_selftest.txt; then \
	  echo "FAIL: cell_usage.py passed a netlist with sg13g2_nand4_1"; exit 1; \
	elif grep -q "^FAIL: 1 x sg13g2_nand4_1 is a removed cell" build/cell_usage_selftest.txt; then \
	  echo "PASS: cell_usage.py rejects sg13g2_nand4_1"; \
	else \
	  echo "FAIL: cell_usage.py failed for another reason"; cat build/cell_usage_selftest.txt; exit 1; \
	fi

# Function

bench:
	signoff run signoff/hcu_top.toml --only design,bench --out build/signoff-bench/hcu_top -j $(NUM_CORES)

test-model:
	$(PYTHON) -m pytest -q model

# Constraints and taps of each level, on its placed database where there is
# one and on its synthesized netlist otherwise
EARLY_hcu_lane = $(firstword $(wildcard build/pnr/hcu_lane/5_place.odb) build/synth/hcu_lane/1_synth.v)
EARLY_hcu_top = $(firstword $(wildcard build/pnr/hcu_top/5_place.odb) build/synth/hcu_top/1_synth.v)

early:
	signoff run signoff/hcu_lane.toml --early $(EARLY_hcu_lane) --out build/signoff-early/hcu_lane -j $(NUM_CORES)
	signoff run signoff/hcu_top.toml --early $(EARLY_hcu_top) -D lane_views=build/pnr/hcu_lane/abstract --out build/signoff-early/hcu_top -j $(NUM_CORES)

# Continuous integration
# The physical stages add their own prerequisites to ci in flow/pnr.mk.

# The two levels' function checks run side by side, four cores each.

CI_CHECKS = lock,design,bench,mutants,coverage

ci: check-cell-usage-selftest check-selftests check-strict-antenna-selftest check-known-mutants test-model check-reset-x check-reset-domains check-reset-domains-selftest lane-latency synth-lane synth-top abstract-lane
	$(MAKE) --no-print-directory -j 2 ci-function-hcu_lane ci-function-hcu_top
	$(MAKE) --no-print-directory early cell-usage

ci-function-%:
	signoff run signoff/$*.toml --only $(CI_CHECKS) --out build/signoff-ci/$* -j $(NUM_CORES)

lane-latency:
	tests/lane_latency/run.sh

# Floorplan, power grid, scan, placement, clock tree, routing and ECO
-include flow/pnr.mk
-include flow/checks.mk
-include flow/backend.mk
-include flow/handoff.mk
-include flow/power.mk
-include flow/structure.mk
-include flow/reset_domains.mk

# Sign-off (after the included stages, whose paths it names)
# make signoff builds both levels' final layouts with make, antenna joins
# included; signs off the lane, then the top (whose levels check needs the
# lane's passing run), recording the figures; and then runs every own check
# on the final layouts (own-checks, flow/checks.mk). Every part runs
# whatever an earlier one gave, one verdict line each at the end, and the
# target fails if any failed.

SIGNOFF_CONFIGS = hcu_lane hcu_top

signoff: $(LANE_PNR)/final.gds $(LANE_PNR)/views/hcu_lane.lef $(TOP_PNR)/final.gds
	@mkdir -p $(CHECKS)/own; status=0; \
	$(MAKE) --no-print-directory signoff-level-hcu_lane || status=1; \
	$(MAKE) --no-print-directory signoff-level-hcu_top || status=1; \
	$(MAKE) --no-print-directory own-checks > $(CHECKS)/own/own_checks.log 2>&1 || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  verdict=$$(grep -E "^SIGNOFF [A-Z]+" $(CHECKS)/own/signoff_$$config.log | tail -1); \
	  echo "$${verdict:-SIGNOFF FAIL $$config: no verdict, see $(CHECKS)/own/signoff_$$config.log}"; \
	done; \
	grep -E "^(PASS|FAIL)  " $(CHECKS)/own/own_checks.log || echo "FAIL  own checks: no verdict, see $(CHECKS)/own/own_checks.log"; \
	exit $$status

# One configuration's recorded run. One whose last run passed on the same
# inputs (flow/signoff_resume.py) is not run again.
signoff-level-%:
	@mkdir -p $(CHECKS)/own; log=$(CHECKS)/own/signoff_$*.log; \
	if $(PYTHON) flow/signoff_resume.py check $* > $$log 2>&1; then \
	  cat $$log; \
	else \
	  signoff run signoff/$*.toml --record -j $(SIGNOFF_CORES) >> $$log 2>&1; status=$$?; \
	  $(PYTHON) flow/signoff_resume.py save $*; \
	  tail -1 $$log; exit $$status; \
	fi

signoff-lane: $(LANE_PNR)/final.gds $(LANE_PNR)/views/hcu_lane.lef
	signoff run signoff/hcu_lane.toml -j $(NUM_CORES)

signoff-top: $(TOP_PNR)/final.gds
	signoff run signoff/hcu_top.toml -j $(NUM_CORES)
