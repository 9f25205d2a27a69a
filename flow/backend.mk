# Lane back end after placement: scan stitching, clock tree, routing, GDS
# and the views that the top reads. Included after flow/pnr.mk, whose
# settings and lane environment it shares.

BACKEND_SCRIPTS := flow/backend
BACKEND_COMMON := $(BACKEND_SCRIPTS)/session.tcl $(PNR_COMMON)
LANE_VIEWS := $(LANE_PNR)/views
VIEW_CORNERS := fast typ slow

# The picture and the congestion map are drawn without a display
BACKEND_ENV := $(LANE_ENV) QT_QPA_PLATFORM=offscreen

# environment, stage script, log name
run_backend = mkdir -p $(LANE_PNR)/logs && env $(1) \
  $(OPENROAD) -no_init -no_splash -threads 4 -exit -log $(LANE_PNR)/logs/$(3).log $(BACKEND_SCRIPTS)/$(2).tcl

.PHONY: stitch-lane cts-lane grt-lane route-lane finish-lane views-lane scan-shift-lane \
  scan-shift-selftest

stitch-lane: $(LANE_PNR)/6_stitch.odb
cts-lane: $(LANE_PNR)/7_cts.odb
grt-lane: $(LANE_PNR)/8_grt.odb
route-lane: $(LANE_PNR)/9_drt.odb
finish-lane: $(LANE_PNR)/final.gds
views-lane: $(LANE_VIEWS)/hcu_lane.lef

$(LANE_PNR)/6_stitch.odb: $(LANE_PNR)/5_place.odb $(BACKEND_SCRIPTS)/stitch.tcl $(BACKEND_COMMON)
	$(call run_backend,$(BACKEND_ENV),stitch,6_stitch)

$(LANE_PNR)/scan_chains.txt: $(LANE_PNR)/6_stitch.odb ;

$(LANE_PNR)/7_cts.odb: $(LANE_PNR)/6_stitch.odb $(BACKEND_SCRIPTS)/cts.tcl $(BACKEND_COMMON) \
    $(CELLS)/clock_cells.txt
	$(call run_backend,$(BACKEND_ENV),cts,7_cts)

$(LANE_PNR)/8_grt.odb: $(LANE_PNR)/7_cts.odb $(BACKEND_SCRIPTS)/grt.tcl $(BACKEND_COMMON)
	$(call run_backend,$(BACKEND_ENV),grt,8_grt)

$(LANE_PNR)/9_drt.odb: $(LANE_PNR)/8_grt.odb $(BACKEND_SCRIPTS)/drt.tcl $(BACKEND_COMMON)
	$(call run_backend,$(BACKEND_ENV),drt,9_drt)

$(LANE_PNR)/9_drt.spef: $(LANE_PNR)/9_drt.odb ;

$(LANE_PNR)/final.gds: $(LANE_PNR)/9_drt.odb $(LANE_PNR)/9_drt.spef $(BACKEND_SCRIPTS)/finish.tcl \
    $(BACKEND_SCRIPTS)/gds.py $(BACKEND_COMMON)
	$(call run_backend,$(BACKEND_ENV),finish,finish)

$(LANE_PNR)/final.odb $(LANE_PNR)/final.def $(LANE_PNR)/final.v: $(LANE_PNR)/final.gds ;

# One corner per session, so that each model keeps its own clock-to-output.
# The abstract comes with the slow one, last.
$(LANE_VIEWS)/hcu_lane.lef: $(LANE_PNR)/final.odb $(BACKEND_SCRIPTS)/views.tcl $(BACKEND_COMMON)
	for corner in $(VIEW_CORNERS); do \
	  $(call run_backend,$(BACKEND_ENV) VIEW_CORNER=$$corner,views,views_$$corner) || exit 1; \
	done

$(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/hcu_lane_$(corner).lib): $(LANE_VIEWS)/hcu_lane.lef ;

# Scan shift through every chain of the routed netlist
scan-shift-lane: $(LANE_PNR)/final.v $(LANE_PNR)/scan_chains.txt
	tests/scan_shift/run.sh $(LANE_PNR)/final.v $(LANE_PNR)/scan_chains.txt

# The shift test must fail on a chain description whose length is one off
scan-shift-selftest: $(LANE_PNR)/final.v $(LANE_PNR)/scan_chains.txt
	@mkdir -p build/tests/scan_shift
	@awk '$$1 == "chain" && $$2 == 2 { $$5 = $$5 + 1 } { print }' $(LANE_PNR)/scan_chains.txt \
	  > build/tests/scan_shift/chains_one_long.txt
	@if tests/scan_shift/run.sh $(LANE_PNR)/final.v build/tests/scan_shift/chains_one_long.txt \
	     > build/tests/scan_shift/selftest.log 2>&1; then \
	  echo "FAIL: the scan shift test passed chain 2 one flop too long"; exit 1; \
	elif grep -q "^chain 2: .* [1-9][0-9]* mismatches" build/tests/scan_shift/selftest.log; then \
	  echo "PASS: the scan shift test rejects chain 2 one flop too long"; \
	else \
	  echo "FAIL: the scan shift test failed for another reason"; tail -5 build/tests/scan_shift/selftest.log; exit 1; \
	fi

# Picture of the routed lane for runs/ (a generated file, kept in the repository)
KLAYOUT_TECH := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
picture-lane:
	echo "read_db $(LANE_PNR)/9_drt.odb; write_def $(LANE_PNR)/9_drt.def" | $(OPENROAD) -no_init -no_splash -exit
	klayout -zz -r $(BACKEND_SCRIPTS)/route_picture.py -rd def_file=$(LANE_PNR)/9_drt.def \
	  -rd lef_files="$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef" \
	  -rd layer_map=$(KLAYOUT_TECH)/sg13g2.map -rd layer_properties=$(KLAYOUT_TECH)/sg13g2.lyp \
	  -rd image_file=runs/lane_route.png
