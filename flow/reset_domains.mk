# Reset-domain check of the lane RTL (flow/checks/reset_domains.py)
# Functional mode only. Each reset in RESET_DOMAIN_INPUTS writes its own report.

RESET_DOMAIN_INPUTS ?= link_rst_n
RESET_DOMAINS := build/reports/reset_domains
RESET_DOMAINS_WORK := build/checks/reset_domains

.PHONY: check-reset-domains check-reset-domains-selftest

check-reset-domains:
	@mkdir -p $(RESET_DOMAINS); status=0; \
	for reset in $(RESET_DOMAIN_INPUTS); do \
	  report=$(RESET_DOMAINS)/hcu_lane_$$reset.txt; \
	  $(PYTHON) flow/checks/reset_domains.py designs/hcu_lane.json --reset $$reset \
	    --work $(RESET_DOMAINS_WORK)/$$reset > $$report 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)  " $$report || { echo "FAIL  reset domains: $$reset: no verdict, see $$report"; status=1; }; \
	done; \
	exit $$status

# Release 1.2's lane, whose link reset cleared the write-resume count at once,
# must fail with the write pointer listed
RESET_DOMAINS_BAD := tests/cases/reset_domains
RESET_DOMAINS_BAD_PATHS := write_bin write_gray

check-reset-domains-selftest:
	@mkdir -p $(RESET_DOMAINS); report=$(RESET_DOMAINS)/selftest_release_1.2.txt; \
	if $(PYTHON) flow/checks/reset_domains.py designs/hcu_lane.json --reset link_rst_n \
	    --substitute $(RESET_DOMAINS_BAD) --work $(RESET_DOMAINS_WORK)/selftest > $$report 2>&1; then \
	  echo "FAIL  reset domains self-test: release 1.2's lane passed, see $$report"; exit 1; \
	fi; \
	for register in $(RESET_DOMAINS_BAD_PATHS); do \
	  grep -qx "FAIL  reset domains: link_rst_n reaches u_fifo.$$register from u_fifo.resume_count" $$report || \
	    { echo "FAIL  reset domains self-test: u_fifo.$$register from u_fifo.resume_count not listed, see $$report"; exit 1; }; \
	done; \
	echo "PASS  reset domains self-test: release 1.2's lane fails, with its write-pointer paths:"; \
	grep -E "^FAIL  .* reaches u_fifo\.write_(bin|gray) " $$report
