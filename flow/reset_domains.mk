# Reset-domain check of the lane RTL (flow/checks/reset_domains.py)
# Functional mode only. Each reset in RESET_DOMAIN_INPUTS writes its own report.

RESET_DOMAIN_INPUTS ?= link_rst_n
RESET_DOMAINS := build/reports/reset_domains
RESET_DOMAINS_WORK := build/checks/reset_domains

.PHONY: check-reset-domains

check-reset-domains:
	@mkdir -p $(RESET_DOMAINS); status=0; \
	for reset in $(RESET_DOMAIN_INPUTS); do \
	  report=$(RESET_DOMAINS)/hcu_lane_$$reset.txt; \
	  $(PYTHON) flow/checks/reset_domains.py designs/hcu_lane.json --reset $$reset \
	    --work $(RESET_DOMAINS_WORK)/$$reset > $$report 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)  " $$report || { echo "FAIL  reset domains: $$reset: no verdict, see $$report"; status=1; }; \
	done; \
	exit $$status
