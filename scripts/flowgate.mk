# FLOW GATE
# CI's gate on the routed design. RUN_DIR holds the router's final violation
# report, and SDC_DIR and PENDING can point at copies for a trial.
DEF ?= build/flow/run/6_final.def
RUN_DIR ?= build/flow/run
SDC_DIR ?= constraints
PENDING ?= signoff/pending
FLOW_GATE_DIR := build/flowgate
FLOW_GATE_THREADS ?= 4
FLOW_GATE_TIMEOUT := 1200

.PHONY: check-flow

# A run that ends without a verdict line (a crash or the time-out) fails.
check-flow:
	@mkdir -p $(FLOW_GATE_DIR); log=$(FLOW_GATE_DIR)/check_flow.log; \
	CHECK_DEF=$(DEF) CHECK_RUN_DIR=$(RUN_DIR) CHECK_SDC_DIR=$(SDC_DIR) CHECK_PENDING=$(PENDING) \
	  CHECK_WORK=$(FLOW_GATE_DIR) CHECK_THREADS=$(FLOW_GATE_THREADS) \
	  timeout $(FLOW_GATE_TIMEOUT) openroad -exit -no_init -no_splash -threads $(FLOW_GATE_THREADS) \
	  scripts/check_flow.tcl > $$log 2>&1; \
	status=$$?; grep -e '^pass ' -e '^FAIL' -e '^listed ' -e '^\[ERROR' -e '^         ' -e '^run time' -e '^session for' $$log; \
	if ! tail -n 1 $$log | grep -q -e '^PASS ' -e '^FAIL '; then \
	  echo "FAIL flow gate: no verdict, openroad ended with status $$status (see $$log)"; [ $$status -ne 0 ] || status=1; \
	fi; \
	exit $$status
