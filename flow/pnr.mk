# Physical stages through placement, for hcu_lane and hcu_top
#
# Each stage reads the database of the stage before and writes its own under
# build/pnr/LEVEL, with reports/ and logs/ beside them: 2_floorplan.odb,
# 3_scan.odb, 4_pdn.odb and 5_place.odb. The lane's abstract/ holds a LEF
# and one Liberty view per corner written from its 5_place.odb, which the
# top's early checks read before the lane is routed. The top's floorplan
# reads the routed lane's views/ (backend.mk).

OPENROAD ?= openroad
PNR_SCRIPTS := flow/pnr
PNR_BUILD := build/pnr
LANE_PNR := $(PNR_BUILD)/hcu_lane
TOP_PNR := $(PNR_BUILD)/hcu_top

LANE_NETLIST ?= build/synth/hcu_lane/1_synth.v
TOP_NETLIST ?= build/synth/hcu_top/1_synth.v
LANE_SDC ?= flow/sdc/hcu_lane_func.sdc
TOP_SDC ?= flow/sdc/hcu_top_func.sdc

PNR_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
  SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
  CELLS_DIR=build/cells \
  LANE_VIEWS=$(LANE_PNR)/views
LANE_ENV := $(PNR_ENV) PNR_LEVEL=hcu_lane PNR_DIR=$(LANE_PNR) \
  PNR_NETLIST=$(LANE_NETLIST) PNR_SDC=$(LANE_SDC)
# The top is placed on the routed lane's views; CI places it on the placed
# lane's abstract (check-floorplan-top-ci)
TOP_LANE_VIEWS ?= $(LANE_PNR)/views
TOP_ENV := $(PNR_ENV) PNR_LEVEL=hcu_top PNR_DIR=$(TOP_PNR) \
  PNR_NETLIST=$(TOP_NETLIST) PNR_SDC=$(TOP_SDC) LANE_VIEWS=$(TOP_LANE_VIEWS)

# environment, stage script, log name
run_stage = mkdir -p $(@D)/logs && flow/stage_timer.sh $(@D)/logs/$(3) env $(1) \
  $(OPENROAD) -no_init -no_splash -threads 4 -exit -log $(@D)/logs/$(3).log $(PNR_SCRIPTS)/$(2).tcl

PNR_COMMON := $(call src,$(PNR_SCRIPTS)/load.tcl) build/cells/dont_use.txt

.PHONY: floorplan-lane scan-lane pdn-lane place-lane abstract-lane \
  floorplan-top scan-top pdn-top place-top check-floorplan

floorplan-lane: $(LANE_PNR)/2_floorplan.odb
scan-lane: $(LANE_PNR)/3_scan.odb
pdn-lane: $(LANE_PNR)/4_pdn.odb
place-lane: $(LANE_PNR)/5_place.odb
abstract-lane: $(LANE_PNR)/abstract/hcu_lane.lef

floorplan-top: $(TOP_PNR)/2_floorplan.odb
scan-top: $(TOP_PNR)/3_scan.odb
pdn-top: $(TOP_PNR)/4_pdn.odb
place-top: $(TOP_PNR)/5_place.odb

# Lane
$(LANE_PNR)/2_floorplan.odb: $(LANE_NETLIST) $(call src,$(LANE_SDC) flow/sdc/port_budget.tcl) $(PNR_COMMON) \
    $(call src,$(PNR_SCRIPTS)/floorplan.tcl) $(call src,$(PNR_SCRIPTS)/hcu_lane.tcl)
	$(call run_stage,$(LANE_ENV),floorplan,2_floorplan)

$(LANE_PNR)/3_scan.odb: $(LANE_PNR)/2_floorplan.odb $(call src,$(PNR_SCRIPTS)/scan.tcl)
	$(call run_stage,$(LANE_ENV),scan,3_scan)

$(LANE_PNR)/4_pdn.odb: $(LANE_PNR)/3_scan.odb $(call src,$(PNR_SCRIPTS)/pdn.tcl)
	$(call run_stage,$(LANE_ENV),pdn,4_pdn)

$(LANE_PNR)/5_place.odb: $(LANE_PNR)/4_pdn.odb $(call src,$(PNR_SCRIPTS)/place.tcl)
	$(call run_stage,$(LANE_ENV),place,5_place)

# One corner per session, so that each view keeps its own clock-to-output
$(LANE_PNR)/abstract/hcu_lane.lef: $(LANE_PNR)/5_place.odb $(call src,$(PNR_SCRIPTS)/abstract.tcl)
	mkdir -p $(@D)
	for corner in fast typ slow; do \
	  $(call run_stage,$(LANE_ENV) PNR_CORNER=$$corner,abstract,abstract_$$corner) || exit 1; \
	done

$(foreach corner,fast typ slow,$(LANE_PNR)/abstract/hcu_lane_$(corner).lib): $(LANE_PNR)/abstract/hcu_lane.lef ;

# Top
$(TOP_PNR)/2_floorplan.odb: $(TOP_NETLIST) $(call src,$(TOP_SDC) flow/sdc/port_budget.tcl) $(PNR_COMMON) \
    $(TOP_LANE_VIEWS)/hcu_lane.lef $(foreach corner,fast typ slow,$(TOP_LANE_VIEWS)/hcu_lane_$(corner).lib) \
    $(call src,$(PNR_SCRIPTS)/floorplan.tcl) $(call src,$(PNR_SCRIPTS)/hcu_top.tcl)
	$(call run_stage,$(TOP_ENV),floorplan,2_floorplan)

$(TOP_PNR)/3_scan.odb: $(TOP_PNR)/2_floorplan.odb $(call src,$(PNR_SCRIPTS)/scan.tcl)
	$(call run_stage,$(TOP_ENV),scan,3_scan)

$(TOP_PNR)/4_pdn.odb: $(TOP_PNR)/3_scan.odb $(call src,$(PNR_SCRIPTS)/pdn.tcl)
	$(call run_stage,$(TOP_ENV),pdn,4_pdn)

$(TOP_PNR)/5_place.odb: $(TOP_PNR)/4_pdn.odb $(call src,$(PNR_SCRIPTS)/place.tcl)
	$(call run_stage,$(TOP_ENV),place,5_place)

# Floorplan and scan targets, the top's output region among them, on each
# level's placed database, in CI as well. CI places the top on the placed
# lane's abstract, in a folder of its own. check-floorplan-final holds both
# levels' final databases to the same targets (make signoff).
.PHONY: check-floorplan-top check-floorplan-top-ci check-floorplan-final
ci: check-floorplan check-floorplan-top-ci

CHECK_LANE_DB ?= $(LANE_PNR)/5_place.odb
CHECK_TOP_DB ?= $(TOP_PNR)/5_place.odb

check-floorplan: $(CHECK_LANE_DB)
	env $(LANE_ENV) CHECK_START_DB=$(LANE_PNR)/3_scan.odb CHECK_DB=$(CHECK_LANE_DB) \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/checks/floorplan_check.tcl

check-floorplan-top: $(CHECK_TOP_DB)
	env $(TOP_ENV) CHECK_START_DB=$(TOP_PNR)/3_scan.odb CHECK_DB=$(CHECK_TOP_DB) \
	  $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/checks/floorplan_check.tcl

CI_TOP_PNR := build/ci/hcu_top
check-floorplan-top-ci: $(LANE_PNR)/abstract/hcu_lane.lef
	$(MAKE) --no-print-directory TOP_PNR=$(CI_TOP_PNR) TOP_LANE_VIEWS=$(LANE_PNR)/abstract check-floorplan-top

# The region check must fail on a placed top with one output register
# moved out of the region
.PHONY: check-floorplan-top-selftest
ci: check-floorplan-top-selftest
check-floorplan-top-selftest: check-floorplan-top-ci
	@mkdir -p build/checks/selftest
	@GOOD_DB=$(CI_TOP_PNR)/5_place.odb BAD_DB=build/checks/selftest/region_moved.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/region_moved.tcl > build/checks/selftest/region_moved.log 2>&1 || \
	  { echo "FAIL: could not write the bad database"; cat build/checks/selftest/region_moved.log; exit 1; }
	@if $(MAKE) --no-print-directory TOP_PNR=$(CI_TOP_PNR) TOP_LANE_VIEWS=$(LANE_PNR)/abstract \
	     CHECK_TOP_DB=build/checks/selftest/region_moved.odb check-floorplan-top > build/checks/selftest/region.log 2>&1; then \
	  echo "FAIL: the floorplan check passed an output register outside its region"; exit 1; \
	elif grep -q "^FAIL  region: .* 1 placed outside the box" build/checks/selftest/region.log; then \
	  echo "PASS: the floorplan check rejects an output register outside its region"; \
	else \
	  echo "FAIL: the floorplan check failed for another reason"; grep -E "^(PASS|FAIL)" build/checks/selftest/region.log; exit 1; \
	fi

check-floorplan-final:
	@status=0; \
	$(MAKE) --no-print-directory check-floorplan CHECK_LANE_DB=$(LANE_PNR)/final.odb || status=1; \
	$(MAKE) --no-print-directory check-floorplan-top CHECK_TOP_DB=$(TOP_PNR)/final.odb || status=1; \
	exit $$status
