# Power by group and corner with the workload's activity (flow/power/)
# The reports read the final netlists and extractions as they stand and
# build none of them. The lane's last extraction is that of its hold ECO,
# which its finish stage reads (backend.mk); the top's is its final one.

POWER_LANE_ENV = POWER_LANE_NETLIST=$(LANE_PNR)/final.v POWER_LANE_SPEF=$(LANE_PNR)/11_hold.spef
POWER_TOP_ENV = $(POWER_LANE_ENV) POWER_TOP_NETLIST=$(TOP_PNR)/final.v POWER_TOP_SPEF=$(TOP_PNR)/final.spef
POWER_SELFTEST := build/power/selftest

.PHONY: report-power report-power-lane report-power-top report-power-selftest

# One level after the other, since each builds a Verilator model on four
# threads
report-power:
	@status=0; \
	$(MAKE) --no-print-directory report-power-lane || status=1; \
	$(MAKE) --no-print-directory report-power-top || status=1; \
	exit $$status

report-power-lane:
	env $(POWER_LANE_ENV) flow/power/report.sh hcu_lane

report-power-top:
	env $(POWER_TOP_ENV) flow/power/report.sh hcu_top

# The lane's report, on the dump of its last run, must pass as it is, and
# fail when the dump is read at another lane's scope, when the dump has lost
# the clock pins of its registers and clock gates, and when the extraction
# holds no net of the netlist
power_selftest = env $(POWER_LANE_ENV) POWER_WORK=$(POWER_SELFTEST)/$(1) POWER_REPORTS=$(POWER_SELFTEST)/$(1) \
  POWER_DUMP=$(2) $(3) flow/power/report.sh hcu_lane > $(POWER_SELFTEST)/$(1).log 2>&1

# name, what the input is, dump, environment, expected failure
power_expect_failure = \
  if $(call power_selftest,$(1),$(3),$(4)); then \
    echo "FAIL: the lane's report passed $(2)"; status=1; \
  elif grep -q "^FAIL  power report hcu_lane: .*$(5)" $(POWER_SELFTEST)/$(1).log; then \
    echo "PASS: the lane's report fails $(2):"; tail -1 $(POWER_SELFTEST)/$(1).log; \
  else \
    echo "FAIL: the lane's report failed $(2) without \"$(5)\""; tail -3 $(POWER_SELFTEST)/$(1).log; status=1; \
  fi

report-power-selftest:
	@dump=build/power/hcu_lane/window.vcd; \
	if [ ! -f $$dump ]; then echo "FAIL: no $$dump (make report-power-lane)"; exit 1; fi; \
	mkdir -p $(POWER_SELFTEST); status=0; \
	if $(call power_selftest,good,$$dump,); then \
	  echo "PASS: the lane's report passes its own dump"; \
	else \
	  echo "FAIL: the lane's report failed its own dump"; tail -3 $(POWER_SELFTEST)/good.log; status=1; \
	fi; \
	$(call power_expect_failure,wrong_scope,a dump read at hcu_tb/dut/u_lane1,$$dump,POWER_VCD_SCOPE=hcu_tb/dut/u_lane1,of the pins annotated from the dump); \
	python3 tests/power/strip_clock_pins.py $$dump 3 $(POWER_SELFTEST)/no_clock_pins.vcd || status=1; \
	$(call power_expect_failure,no_clock_pins,a dump without the clock pins of its registers and clock gates,$(POWER_SELFTEST)/no_clock_pins.vcd,,of the clock pins annotated from the dump); \
	$(call power_expect_failure,no_nets,an extraction without the netlist's nets,$$dump,POWER_LANE_SPEF=tests/power/no_nets.spef,drivers of a loaded net have no parasitics); \
	exit $$status
