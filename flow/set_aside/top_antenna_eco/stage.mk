# Set aside: the stage recipe of the top's antenna ECO, as it stood in
# flow/backend.mk at 6099478, the last commit at which the ECO is in the
# build. The top's own flow ends with the same antenna joins, so the ECO
# changes nothing on the current layout. It runs at 6099478 (ECO_PNR was
# build/pnr/hcu_top_antenna, set in the Makefile); this file is not
# included by the build, make signoff or CI.

# Antenna ECO on the released top
# Reads the top's final database and runs the antenna joins on it again,
# into $(ECO_PNR), which from here on holds the top's final views. The
# stages above are left as they are, so that make still rebuilds the top's
# own final database.

.PHONY: antenna-eco-top
antenna-eco-top: $(ECO_PNR)/final.gds

$(ECO_PNR)/final.gds: $(TOP_PNR)/final.odb $(TOP_PNR)/final.spef $(LANE_PNR)/final.gds $(JOIN_SCRIPTS) $(BACKEND_COMMON)
	$(call antenna_joins,$(TOP_BACKEND_ENV),$(ECO_PNR),final,$(TOP_PNR)/final.spef,antenna_eco)

$(ECO_PNR)/final.odb $(ECO_PNR)/final.def $(ECO_PNR)/final.v $(ECO_PNR)/final.spef: $(ECO_PNR)/final.gds ;
