# Lane back end after placement: scan stitching, clock tree, routing, GDS
# and the views that the top reads. Included after flow/pnr.mk, whose
# settings and lane environment it shares.

BACKEND_SCRIPTS := flow/backend
BACKEND_COMMON := $(call src,$(BACKEND_SCRIPTS)/session.tcl) $(PNR_COMMON)
# Threads of every back-end session, pinned, since the router's results
# follow the thread count
BACKEND_THREADS := 8
LANE_VIEWS := $(LANE_PNR)/views
VIEW_CORNERS := fast typ slow

# The picture and the congestion map are drawn without a display
BACKEND_ENV := $(LANE_ENV) QT_QPA_PLATFORM=offscreen

# environment, stage script, log name
run_backend = mkdir -p $(LANE_PNR)/logs && flow/stage_timer.sh $(LANE_PNR)/logs/$(3) env $(1) \
  $(OPENROAD) -no_init -no_splash -threads $(BACKEND_THREADS) -exit -log $(LANE_PNR)/logs/$(3).log $(BACKEND_SCRIPTS)/$(2).tcl

.PHONY: stitch-lane cts-lane grt-lane route-lane eco-lane hold-lane finish-lane views-lane scan-shift-lane \
  scan-shift-top scan-shift-selftest

stitch-lane: $(LANE_PNR)/6_stitch.odb
cts-lane: $(LANE_PNR)/7_cts.odb
grt-lane: $(LANE_PNR)/8_grt.odb
route-lane: $(LANE_PNR)/9_drt.odb
eco-lane: $(LANE_PNR)/10_eco.odb
hold-lane: $(LANE_PNR)/11_hold.odb
finish-lane: $(LANE_PNR)/final.gds
views-lane: $(LANE_VIEWS)/hcu_lane.lef

$(LANE_PNR)/6_stitch.odb: $(LANE_PNR)/5_place.odb $(call src,$(BACKEND_SCRIPTS)/stitch.tcl) $(BACKEND_COMMON)
	$(call run_backend,$(BACKEND_ENV),stitch,6_stitch)

$(LANE_PNR)/scan_chains.txt: $(LANE_PNR)/6_stitch.odb ;

$(LANE_PNR)/7_cts.odb: $(LANE_PNR)/6_stitch.odb $(call src,$(BACKEND_SCRIPTS)/cts.tcl $(BACKEND_SCRIPTS)/clock_tree.tcl) \
    $(BACKEND_COMMON) \
    $(CELLS)/clock_cells.txt
	$(call run_backend,$(BACKEND_ENV),cts,7_cts)

$(LANE_PNR)/8_grt.odb: $(LANE_PNR)/7_cts.odb $(call src,$(BACKEND_SCRIPTS)/grt.tcl) $(BACKEND_COMMON)
	$(call run_backend,$(BACKEND_ENV),grt,8_grt)

$(LANE_PNR)/9_drt.odb: $(LANE_PNR)/8_grt.odb $(call src,$(BACKEND_SCRIPTS)/drt.tcl) $(BACKEND_COMMON)
	$(call run_backend,$(BACKEND_ENV),drt,9_drt)

$(LANE_PNR)/9_drt.spef: $(LANE_PNR)/9_drt.odb ;

# Hold repair on the extracted routed lane, as an ECO with rerouting
$(LANE_PNR)/10_eco.odb: $(LANE_PNR)/9_drt.odb $(LANE_PNR)/9_drt.spef \
    $(call src,$(BACKEND_SCRIPTS)/eco.tcl $(BACKEND_SCRIPTS)/clock_tree.tcl) \
    $(BACKEND_COMMON)
	$(call run_backend,$(BACKEND_ENV),eco,10_eco)

$(LANE_PNR)/10_eco.spef: $(LANE_PNR)/10_eco.odb ;

# The hold misses that the ECO's rerouting leaves, mended pin by pin on its
# extraction, as a second ECO with rerouting, and diodes at the gates named
# in flow/hcu_lane/antenna_gates.txt
$(LANE_PNR)/11_hold.odb: $(LANE_PNR)/10_eco.odb $(LANE_PNR)/10_eco.spef $(call src,$(BACKEND_SCRIPTS)/hold_eco.tcl) \
    $(call src,flow/hcu_lane/antenna_gates.txt) $(BACKEND_COMMON)
	$(call run_backend,$(BACKEND_ENV),hold_eco,11_hold)

$(LANE_PNR)/11_hold.spef: $(LANE_PNR)/11_hold.odb ;

$(LANE_PNR)/12_fill.odb: $(LANE_PNR)/11_hold.odb $(LANE_PNR)/11_hold.spef $(call src,$(BACKEND_SCRIPTS)/finish.tcl) \
    $(BACKEND_COMMON)
	$(call run_backend,$(BACKEND_ENV) FINISH_FROM=11_hold FINISH_TO=12_fill,finish,12_fill)

# Antenna joins
# A diode for each gate that check_antennas can't judge and that has no
# diffusion joined below Metal3 (flow/backend/antenna_joins.tcl), in rounds
# of two sessions: the diodes with the Metal2 that joins each to its gate,
# then the router's repair and the checks. A last session reports the
# timing. The folder is emptied first, so that no output of an earlier run
# stands in for one of this run.
JOIN_SCRIPTS := $(call src,$(BACKEND_SCRIPTS)/antenna_joins.tcl $(BACKEND_SCRIPTS)/antenna_joins_repair.tcl \
  $(BACKEND_SCRIPTS)/low_joins.tcl $(BACKEND_SCRIPTS)/antenna_joins_timing.tcl $(BACKEND_SCRIPTS)/wire_signatures.tcl \
  $(BACKEND_SCRIPTS)/gds.py)

# environment, folder, start database, its extraction, cell name prefix, session script
# The router's own lines on an unjoined net reach only its standard output,
# which the repair session reads back (antenna_joins_repair.tcl)
join_session = flow/stage_timer.sh $(2)/logs/$(6)_$$round env $(1) ECO_DIR=$(2) ECO_ROUND=$$round ECO_START=$(3) \
  ECO_SPEF=$(4) ECO_PREFIX=$(5) $(OPENROAD) -no_init -no_splash -threads $(BACKEND_THREADS) -exit \
  -log $(2)/logs/$(6)_$$round.log $(BACKEND_SCRIPTS)/$(6).tcl > $(2)/logs/$(6)_$$round.out 2>&1

# environment, folder, start database, its extraction, cell name prefix
antenna_joins = rm -rf $(2) && mkdir -p $(2)/logs && \
  for round in 1 2 3; do \
    $(call join_session,$(1),$(2),$(3),$(4),$(5),antenna_joins) || \
      { tail -20 $(2)/logs/antenna_joins_$$round.out; exit 1; }; \
    $(call join_session,$(1),$(2),$(3),$(4),$(5),antenna_joins_repair) || \
      { tail -20 $(2)/logs/antenna_joins_repair_$$round.out; exit 1; }; \
    [ -f $(2)/final.gds ] && break; \
  done; \
  [ -f $(2)/final.gds ] || { echo "the antenna joins wrote no $(2)/final.gds"; exit 1; }; \
  round=final; $(call join_session,$(1),$(2),$(3),$(4),$(5),antenna_joins_timing) || \
    { tail -20 $(2)/logs/antenna_joins_timing_final.out; exit 1; }

$(LANE_PNR)/final.gds: $(LANE_PNR)/12_fill.odb $(LANE_PNR)/11_hold.spef $(JOIN_SCRIPTS) $(BACKEND_COMMON)
	$(call antenna_joins,$(BACKEND_ENV),$(LANE_PNR)/joins,12_fill,$(LANE_PNR)/11_hold.spef,join)
	for file in final.odb final.def final.v final.spef hcu_lane.png final.gds; do \
	  cp $(LANE_PNR)/joins/$$file $(LANE_PNR)/$$file || exit 1; \
	done

$(LANE_PNR)/final.odb $(LANE_PNR)/final.def $(LANE_PNR)/final.v $(LANE_PNR)/final.spef: $(LANE_PNR)/final.gds ;

# One corner per session, so that each model keeps its own clock-to-output.
# The abstract comes with the slow one, last.
# The views are written into a scratch folder, and a view replaces the one
# in $(LANE_VIEWS) only where its content differs (the top's stages depend
# on the LEF and the Liberty files by date). views.done marks the run.
$(LANE_VIEWS)/views.done: $(LANE_PNR)/final.odb $(call src,$(BACKEND_SCRIPTS)/views.tcl $(BACKEND_SCRIPTS)/timing_model.tcl) \
    $(BACKEND_COMMON)
	rm -rf $(LANE_VIEWS).new && mkdir -p $(LANE_VIEWS).new $(LANE_VIEWS)
	for corner in $(VIEW_CORNERS); do \
	  $(call run_backend,$(BACKEND_ENV) VIEW_CORNER=$$corner VIEW_DIR=$(LANE_VIEWS).new,views,views_$$corner) || exit 1; \
	done
	for new in $(LANE_VIEWS).new/*; do \
	  old=$(LANE_VIEWS)/$$(basename $$new); \
	  if cmp -s $$new $$old; then echo "unchanged: $$old"; else mv -f $$new $$old; echo "written: $$old"; fi; \
	done
	rm -rf $(LANE_VIEWS).new
	touch $@

$(LANE_VIEWS)/hcu_lane.lef $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/hcu_lane_$(corner).lib): $(LANE_VIEWS)/views.done ;

# Scan shift through every chain of the routed netlists
scan-shift-lane: $(LANE_PNR)/final.v $(LANE_PNR)/scan_chains.txt
	tests/scan_shift/run.sh hcu_lane

scan-shift-top: $(TOP_PNR)/final.v $(TOP_PNR)/scan_chains.txt $(LANE_PNR)/final.v
	TOP_NETLIST=$(TOP_PNR)/final.v tests/scan_shift/run.sh hcu_top

# The shift test must fail on a chain description whose length is one off
scan-shift-selftest: $(LANE_PNR)/final.v $(LANE_PNR)/scan_chains.txt
	@mkdir -p build/tests/scan_shift
	@awk '$$1 == "chain" && $$2 == 2 { $$5 = $$5 + 1 } { print }' $(LANE_PNR)/scan_chains.txt \
	  > build/tests/scan_shift/chains_one_long.txt
	@if tests/scan_shift/run.sh hcu_lane build/tests/scan_shift/chains_one_long.txt \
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

# Top back end
# The top is placed on the lane's final views (pnr.mk), stitched through the
# lanes' chains, given its own tree against the lanes' insertion delay, and
# routed up to TopMetal1. Detailed routing, the ECO and the GDS run the
# lane's scripts on the top's databases.
TOP_BACKEND_ENV := $(TOP_ENV) QT_QPA_PLATFORM=offscreen \
  LANE_CHAINS=$(LANE_PNR)/scan_chains.txt LANE_GDS=$(LANE_PNR)/final.gds

run_top_backend = mkdir -p $(TOP_PNR)/logs && flow/stage_timer.sh $(TOP_PNR)/logs/$(2) env $(TOP_BACKEND_ENV) \
  $(OPENROAD) -no_init -no_splash -threads $(BACKEND_THREADS) -exit -log $(TOP_PNR)/logs/$(2).log $(BACKEND_SCRIPTS)/$(1).tcl

.PHONY: stitch-top cts-top grt-top route-top eco1-top eco-top finish-top

stitch-top: $(TOP_PNR)/6_stitch.odb
cts-top: $(TOP_PNR)/7_cts.odb
grt-top: $(TOP_PNR)/8_grt.odb
route-top: $(TOP_PNR)/9_drt.odb
eco1-top: $(TOP_PNR)/10_eco1.odb
eco-top: $(TOP_PNR)/10_eco.odb
finish-top: $(TOP_PNR)/final.gds

$(TOP_PNR)/6_stitch.odb: $(TOP_PNR)/5_place.odb $(LANE_PNR)/scan_chains.txt \
    $(call src,$(BACKEND_SCRIPTS)/top_stitch.tcl $(BACKEND_SCRIPTS)/scan_order.tcl) $(BACKEND_COMMON)
	$(call run_top_backend,top_stitch,6_stitch)

$(TOP_PNR)/scan_chains.txt: $(TOP_PNR)/6_stitch.odb ;

$(TOP_PNR)/7_cts.odb: $(TOP_PNR)/6_stitch.odb $(call src,$(BACKEND_SCRIPTS)/top_cts.tcl $(BACKEND_SCRIPTS)/clock_tree.tcl) \
    $(BACKEND_COMMON) \
    $(CELLS)/clock_cells.txt
	$(call run_top_backend,top_cts,7_cts)

$(TOP_PNR)/8_grt.odb: $(TOP_PNR)/7_cts.odb $(call src,$(BACKEND_SCRIPTS)/top_grt.tcl) $(BACKEND_COMMON)
	$(call run_top_backend,top_grt,8_grt)

$(TOP_PNR)/9_drt.odb: $(TOP_PNR)/8_grt.odb $(call src,$(BACKEND_SCRIPTS)/drt.tcl) $(BACKEND_COMMON)
	$(call run_top_backend,drt,9_drt)

$(TOP_PNR)/9_drt.spef: $(TOP_PNR)/9_drt.odb ;

# The top's first ECO mends what its first sign-off run found, the second
# what its second run found (record R07)
$(TOP_PNR)/10_eco1.odb: $(TOP_PNR)/9_drt.odb $(TOP_PNR)/9_drt.spef $(call src,$(BACKEND_SCRIPTS)/top_eco.tcl) \
    $(BACKEND_COMMON)
	$(call run_top_backend,top_eco,10_eco1)

$(TOP_PNR)/10_eco1.spef: $(TOP_PNR)/10_eco1.odb ;

$(TOP_PNR)/10_eco.odb: $(TOP_PNR)/10_eco1.odb $(TOP_PNR)/10_eco1.spef $(call src,$(BACKEND_SCRIPTS)/top_eco2.tcl) \
    $(BACKEND_COMMON)
	$(call run_top_backend,top_eco2,10_eco2)

$(TOP_PNR)/10_eco.spef: $(TOP_PNR)/10_eco.odb ;

$(TOP_PNR)/11_fill.odb: $(TOP_PNR)/10_eco.odb $(call src,$(BACKEND_SCRIPTS)/finish.tcl) $(BACKEND_COMMON)
	mkdir -p $(TOP_PNR)/logs && flow/stage_timer.sh $(TOP_PNR)/logs/11_fill env $(TOP_BACKEND_ENV) FINISH_TO=11_fill \
	  $(OPENROAD) -no_init -no_splash -threads $(BACKEND_THREADS) -exit -log $(TOP_PNR)/logs/11_fill.log \
	  $(BACKEND_SCRIPTS)/finish.tcl

$(TOP_PNR)/final.gds: $(TOP_PNR)/11_fill.odb $(TOP_PNR)/10_eco.spef $(LANE_PNR)/final.gds $(JOIN_SCRIPTS) $(BACKEND_COMMON)
	$(call antenna_joins,$(TOP_BACKEND_ENV),$(TOP_PNR)/joins,11_fill,$(TOP_PNR)/10_eco.spef,join)
	for file in final.odb final.def final.v final.spef hcu_top.png final.gds; do \
	  cp $(TOP_PNR)/joins/$$file $(TOP_PNR)/$$file || exit 1; \
	done

$(TOP_PNR)/final.odb $(TOP_PNR)/final.def $(TOP_PNR)/final.v $(TOP_PNR)/final.spef: $(TOP_PNR)/final.gds ;
