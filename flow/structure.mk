# Structure report: the next release's targets that sign-off does not
# measure, on each level's final layout.
# It reads what the stages left and builds none of them.

.PHONY: report-structure report-structure-lane report-structure-top report-structure-selftest

STRUCTURE_LANE_DB ?= $(LANE_PNR)/final.odb
STRUCTURE_LANE_SPEF ?= $(LANE_PNR)/11_hold.spef
STRUCTURE_TOP_DB ?= $(TOP_PNR)/final.odb
STRUCTURE_TOP_SPEF ?= $(TOP_PNR)/final.spef

# environment, database, SPEF, report. The report ends in a verdict line; a
# run that wrote none gets a failing one.
run_structure = rm -f $(4); mkdir -p $(dir $(4))structure; \
  env $(1) PNR_DIR=$(dir $(4))structure STRUCTURE_DB=$(2) STRUCTURE_SPEF=$(3) STRUCTURE_REPORT=$(4) \
    $(OPENROAD) -no_init -no_splash -threads 4 -exit flow/structure/structure.tcl \
    > $(dir $(4))structure/structure.log 2>&1; \
  if ! tail -1 $(4) 2>/dev/null | grep -q "^[A-Z]*  structure "; then \
    echo "FAIL  structure: no verdict, see $(dir $(4))structure/structure.log" >> $(4); \
  fi; \
  cat $(4); tail -1 $(4) | grep -qE "^(PASS|OPEN)"

report-structure-lane:
	@$(call run_structure,$(LANE_ENV),$(STRUCTURE_LANE_DB),$(STRUCTURE_LANE_SPEF),$(REPORTS)/hcu_lane/structure.txt)

report-structure-top:
	@$(call run_structure,$(TOP_ENV),$(STRUCTURE_TOP_DB),$(STRUCTURE_TOP_SPEF),$(REPORTS)/hcu_top/structure.txt)

# Both levels, each to its end
report-structure:
	@status=0; \
	$(MAKE) --no-print-directory report-structure-lane || status=1; \
	$(MAKE) --no-print-directory report-structure-top || status=1; \
	exit $$status

# Self-test
# The report must fail a missing extraction, and fail each item on a copy
# of the level's final layout made worse on purpose
# (tests/cases/structure/worse_layout.tcl): one tie per tied pin, and in the
# lane a chain of clock buffers at the root, another ahead of one leaf's
# registers and a dead-end chain past the clock cell target; at the top a
# dead-end chain of balancing buffers past its target.
STRUCTURE_SELFTEST := $(REPORTS)/structure_selftest
STRUCTURE_LANE_FAILS := ties clock.cells insertion.mean.core_clk insertion.spread.core_clk
STRUCTURE_TOP_FAILS := ties branch.delays

# environment, good database, level, items that must fail
worse_structure = mkdir -p $(STRUCTURE_SELFTEST); \
  env $(1) GOOD_DB=$(2) WORSE_DB=$(STRUCTURE_SELFTEST)/$(3)_worse.odb \
    $(OPENROAD) -no_init -no_splash -exit tests/cases/structure/worse_layout.tcl \
    > $(STRUCTURE_SELFTEST)/$(3)_worse.log 2>&1 || \
    { echo "FAIL: could not write the worse $(3) layout"; tail -5 $(STRUCTURE_SELFTEST)/$(3)_worse.log; exit 1; }; \
  if ( $(call run_structure,$(1),$(STRUCTURE_SELFTEST)/$(3)_worse.odb,$(4),$(STRUCTURE_SELFTEST)/$(3)/structure.txt) ) \
      > $(STRUCTURE_SELFTEST)/$(3).log 2>&1; then \
    echo "FAIL: the structure report passed the worse $(3) layout"; exit 1; \
  fi; \
  for item in $(5); do \
    if grep -q "^FAIL  $$item:" $(STRUCTURE_SELFTEST)/$(3).log; then \
      echo "PASS: the worse $(3) layout fails $$item"; \
    else \
      echo "FAIL: the worse $(3) layout does not fail $$item"; cat $(STRUCTURE_SELFTEST)/$(3).log; exit 1; \
    fi; \
  done

report-structure-selftest:
	@mkdir -p $(STRUCTURE_SELFTEST); \
	if ( $(call run_structure,$(LANE_ENV),$(STRUCTURE_LANE_DB),$(STRUCTURE_SELFTEST)/missing.spef,$(STRUCTURE_SELFTEST)/missing/structure.txt) ) \
	    > $(STRUCTURE_SELFTEST)/missing.log 2>&1; then \
	  echo "FAIL: the structure report passed without an extraction"; exit 1; \
	elif grep -q "^FAIL  inputs: STRUCTURE_SPEF" $(STRUCTURE_SELFTEST)/missing.log; then \
	  echo "PASS: the structure report fails without an extraction"; \
	else \
	  echo "FAIL: the structure report failed for another reason without an extraction"; \
	  cat $(STRUCTURE_SELFTEST)/missing.log; exit 1; \
	fi
	@$(call worse_structure,$(LANE_ENV) STRUCTURE_PENDING=/dev/null,$(STRUCTURE_LANE_DB),hcu_lane,$(STRUCTURE_LANE_SPEF),$(STRUCTURE_LANE_FAILS))
	@$(call worse_structure,$(TOP_ENV) STRUCTURE_PENDING=/dev/null,$(STRUCTURE_TOP_DB),hcu_top,$(STRUCTURE_TOP_SPEF),$(STRUCTURE_TOP_FAILS))
	@printf 'structure-hcu_lane-lanes  a row under an item that the lane does not have\n' > $(STRUCTURE_SELFTEST)/stale_pending; \
	if ( $(call run_structure,$(LANE_ENV) STRUCTURE_PENDING=$(STRUCTURE_SELFTEST)/stale_pending,$(STRUCTURE_LANE_DB),$(STRUCTURE_LANE_SPEF),$(STRUCTURE_SELFTEST)/stale/structure.txt) ) \
	    > $(STRUCTURE_SELFTEST)/stale.log 2>&1; then \
	  echo "FAIL: the structure report passed a pending row that names no item"; exit 1; \
	elif grep -q "^FAIL  lanes: pending row structure-hcu_lane-lanes names no item" $(STRUCTURE_SELFTEST)/stale.log; then \
	  echo "PASS: the structure report fails a pending row that names no item"; \
	else \
	  echo "FAIL: the structure report failed for another reason with a stale pending row"; \
	  cat $(STRUCTURE_SELFTEST)/stale.log; exit 1; \
	fi
