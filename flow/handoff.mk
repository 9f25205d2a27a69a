# Hand-off views of both levels for chip integration
# Each level's views are written into build/handoff/LEVEL/ from its final
# database and then read back by the tools that consume them.

HANDOFF_DIR ?= build/handoff
HANDOFF_SCRIPTS := flow/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_SRAM_hcu_lane := RM_IHPSG13_1P_512x64_c2_bm_bist
HANDOFF_SRAM_hcu_top := RM_IHPSG13_2P_512x32_c2_bm_bist

HANDOFF_COMMON := $(call src,$(HANDOFF_SCRIPTS)/layout.tcl $(HANDOFF_SCRIPTS)/liberty.tcl $(HANDOFF_SCRIPTS)/sdc.tcl \
  $(BACKEND_SCRIPTS)/abstract_antenna.tcl $(BACKEND_SCRIPTS)/timing_model.tcl flow/sdc/port_budget.tcl) $(BACKEND_COMMON)

.PHONY: handoff handoff-selftest

# level, environment, session script, log name
handoff_session = flow/stage_timer.sh $(HANDOFF_DIR)/$(1)/logs/$(4) env $(2) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
  $(OPENROAD) -no_init -no_splash -threads 4 -exit $(HANDOFF_SCRIPTS)/$(3).tcl > $(HANDOFF_DIR)/$(1)/logs/$(4).log 2>&1 || \
  { tail -20 $(HANDOFF_DIR)/$(1)/logs/$(4).log; exit 1; }

# One session for the abstract, the netlists and the extraction, then one
# for each corner's Liberty and SPEF and one for each mode's constraints at
# that corner, so that every model and every budget sees one corner only.
# level, environment, place-and-route folder
handoff_views = rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)/logs && start=$$(date +%s) && \
  cp -p $(3)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds && \
  $(call handoff_session,$(1),$(2),layout,layout) && \
  for corner in $(HANDOFF_CORNERS); do \
    $(call handoff_session,$(1),$(2) HANDOFF_CORNER=$$corner,liberty,liberty_$$corner); \
    for mode in $(HANDOFF_MODES); do \
      $(call handoff_session,$(1),$(2) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode,sdc,sdc_$${mode}_$$corner); \
    done; \
  done && \
  echo "$(1) hand-off views written in $$(( $$(date +%s) - start )) s"

$(HANDOFF_DIR)/hcu_lane/views.done: $(LANE_PNR)/final.odb $(LANE_PNR)/final.gds $(HANDOFF_COMMON) \
    $(call src,flow/sdc/hcu_lane_func.sdc flow/sdc/hcu_lane_shift.sdc)
	$(call handoff_views,hcu_lane,$(LANE_ENV),$(LANE_PNR))
	touch $@

# The top's models and budgets count the lanes by the views it was built on.
TOP_VIEW_INPUTS := $(HANDOFF_COMMON) \
    $(TOP_LANE_VIEWS)/hcu_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_LANE_VIEWS)/hcu_lane_$(corner).lib) \
    $(call src,flow/sdc/hcu_top_func.sdc flow/sdc/hcu_top_shift.sdc)

$(HANDOFF_DIR)/hcu_top/views.done: $(TOP_PNR)/final.odb $(TOP_PNR)/final.gds $(TOP_VIEW_INPUTS)
	$(call handoff_views,hcu_top,$(TOP_ENV),$(TOP_PNR))
	touch $@

# Release 1.3's views are also compared with release 1.2's, written by
# 'make handoff' in a checkout of release 1.2 (commit 5fd32c1): give their
# folder as PREVIOUS_VIEWS.
PREVIOUS_VIEWS ?=

# Read-back
# level, further options
handoff_readback = env $(PNR_ENV) $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/readback.py --level $(1) \
  --dir $(HANDOFF_DIR)/$(1) --sram $(HANDOFF_SRAM_$(1)) $(2)
handoff_top_readback = $(call handoff_readback,hcu_top,--block-views $(HANDOFF_DIR)/hcu_lane --block hcu_lane $(1))

# Every check runs before the target fails
handoff: $(HANDOFF_DIR)/hcu_lane/views.done $(HANDOFF_DIR)/hcu_top/views.done
	@status=0; \
	for level in hcu_lane hcu_top; do \
	  start=$$(date +%s); \
	  if [ $$level = hcu_lane ]; then $(call handoff_readback,hcu_lane) || status=1; \
	  else $(handoff_top_readback) || status=1; fi; \
	  echo "$$level read back in $$(( $$(date +%s) - start )) s"; \
	done; \
	env $(PNR_ENV) $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/liberty_compare.py --dir $(HANDOFF_DIR)/hcu_top \
	  --output $(HANDOFF_DIR)/hcu_top/liberty_compare.txt || status=1; \
	if [ -z "$(PREVIOUS_VIEWS)" ]; then \
	  echo "FAIL  release compare: no views of the previous release (PREVIOUS_VIEWS)"; status=1; \
	else for level in hcu_lane hcu_top; do \
	  $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/release_compare.py --old $(PREVIOUS_VIEWS)/$$level \
	    --new $(HANDOFF_DIR)/$$level --level $$level --output $(HANDOFF_DIR)/$$level/previous_compare.txt || status=1; \
	done; fi; \
	exit $$status

# The read-back must fail on a lane abstract without one pin, and on
# constraints that name a port the lane does not have. Each runs on a copy
# of the lane's views, at one corner in one mode.
HANDOFF_SELFTEST := $(HANDOFF_DIR)/selftest

handoff_damaged_copy = rm -rf $(1) && mkdir -p $(1)/work && \
  for file in $(abspath $(HANDOFF_DIR)/hcu_lane)/*.*; do ln -s $$file $(1)/; done && \
  for file in $(abspath $(HANDOFF_DIR)/hcu_lane)/work/*_ports.txt; do ln -s $$file $(1)/work/; done

handoff_expect_failure = if $(call handoff_readback,hcu_lane,--dir $(1) --work $(1)/work --corners slow --modes func) \
    > $(1).log 2>&1; then \
    echo "FAIL: the read-back passed $(2)"; cat $(1).log; exit 1; \
  elif grep -q -- "$(3)" $(1).log; then \
    echo "PASS: the read-back rejects $(2):"; grep -m 2 -- "$(3)" $(1).log | cut -c1-200; \
  else \
    echo "FAIL: the read-back failed $(2) for another reason"; grep "^FAIL" $(1).log; exit 1; \
  fi

handoff-selftest: $(HANDOFF_DIR)/hcu_lane/views.done
	@$(call handoff_damaged_copy,$(HANDOFF_SELFTEST)/no_pin)
	@rm $(HANDOFF_SELFTEST)/no_pin/hcu_lane.lef
	@awk '$$1 == "PIN" && $$2 == "bist_mode" { skip = 1 } !skip { print } $$1 == "END" && $$2 == "bist_mode" { skip = 0 }' \
	  $(HANDOFF_DIR)/hcu_lane/hcu_lane.lef > $(HANDOFF_SELFTEST)/no_pin/hcu_lane.lef
	@$(call handoff_expect_failure,$(HANDOFF_SELFTEST)/no_pin,a LEF without pin bist_mode,Liberty pin bist_mode is not in the LEF)
	@$(call handoff_damaged_copy,$(HANDOFF_SELFTEST)/renamed_port)
	@rm $(HANDOFF_SELFTEST)/renamed_port/hcu_lane_func_slow.sdc
	@sed 's/\bscan_en\b/scan_enable/' $(HANDOFF_DIR)/hcu_lane/hcu_lane_func_slow.sdc \
	  > $(HANDOFF_SELFTEST)/renamed_port/hcu_lane_func_slow.sdc
	@$(call handoff_expect_failure,$(HANDOFF_SELFTEST)/renamed_port,constraints that name port scan_enable,scan_enable.* not found)

# The release comparison must fail on the top's views with one pin shape
# moved by 0.2 um, and list one hold constraint moved by 10 ps
handoff-selftest: handoff-release-compare-selftest
.PHONY: handoff-release-compare-selftest
handoff-release-compare-selftest: $(HANDOFF_DIR)/hcu_top/views.done
	@rm -rf $(HANDOFF_SELFTEST)/release_compare && mkdir -p $(HANDOFF_SELFTEST)/release_compare
	@cp $(HANDOFF_DIR)/hcu_top/hcu_top.lef $(HANDOFF_DIR)/hcu_top/hcu_top_*.lib $(HANDOFF_SELFTEST)/release_compare/
	@awk '!done && $$1 == "RECT" { $$3 += 0.2; $$5 += 0.2; done = 1 } { print }' $(HANDOFF_DIR)/hcu_top/hcu_top.lef \
	  > $(HANDOFF_SELFTEST)/release_compare/hcu_top.lef
	@awk '!done && /timing_type : hold_rising/ { hold = 1 } hold && !done && /values\("/ { \
	    match($$0, /"[^"]*"/); value = substr($$0, RSTART + 1, RLENGTH - 2) + 0.010; \
	    sub(/"[^"]*"/, "\"" value "\""); done = 1 } { print }' $(HANDOFF_DIR)/hcu_top/hcu_top_slow.lib \
	  > $(HANDOFF_SELFTEST)/release_compare/hcu_top_slow.lib
	@if $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/release_compare.py --old $(HANDOFF_DIR)/hcu_top \
	     --new $(HANDOFF_SELFTEST)/release_compare --level hcu_top > $(HANDOFF_SELFTEST)/release_compare.log 2>&1; then \
	  echo "FAIL: the release comparison passed a moved pin shape"; exit 1; \
	elif grep -q "^LEF pin .* differs" $(HANDOFF_SELFTEST)/release_compare.log && \
	     grep -q "largest move in .* 10.00 ps (.* hold_rising rise_constraint)" $(HANDOFF_SELFTEST)/release_compare.log; then \
	  echo "PASS: the release comparison rejects a moved pin shape and lists a hold constraint moved by 10 ps:"; \
	  grep -E "^LEF pin|largest move in .* 10.00 ps" $(HANDOFF_SELFTEST)/release_compare.log | cut -c1-160; \
	else \
	  echo "FAIL: the release comparison failed for another reason"; cat $(HANDOFF_SELFTEST)/release_compare.log; exit 1; \
	fi
