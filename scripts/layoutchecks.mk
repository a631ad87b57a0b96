# LAYOUT CHECKS
# The project's own checks of the final layout, beside the sign-off run.
# PARASITICS=placement times a placed DEF with estimated wires; a bound can be
# set tighter for a trial (STAGE_FILL_PS, MAX_SINKS, SLVT_PCT,
# UTILIZATION_PCT).
DEF ?= build/flow/run/6_final.def
PARASITICS ?= extracted
LAYOUT_CHECK_DIR := build/layoutchecks
LAYOUT_CHECK_THREADS := 4
LAYOUT_CHECK_TIMEOUT := 3600

# A run that ends without a verdict line (a crash or the time-out) fails.
LAYOUT_CHECK = mkdir -p $(LAYOUT_CHECK_DIR) && log=$(LAYOUT_CHECK_DIR)/$(1).log && \
  CHECK_DEF=$(DEF) CHECK_WORK=$(LAYOUT_CHECK_DIR) CHECK_THREADS=$(LAYOUT_CHECK_THREADS) \
  CHECK_PARASITICS=$(PARASITICS) CHECK_MIN_FILL=$(STAGE_FILL_PS) CHECK_MAX_SINKS=$(MAX_SINKS) \
  CHECK_MAX_SLVT=$(SLVT_PCT) CHECK_MAX_UTILIZATION=$(UTILIZATION_PCT) \
  timeout $(LAYOUT_CHECK_TIMEOUT) openroad -exit -no_init -no_splash -threads $(LAYOUT_CHECK_THREADS) \
  scripts/$(1).tcl > $$log 2>&1; \
  status=$$?; grep -v -e '^\[INFO' -e '^\[WARNING' $$log; \
  if ! tail -n 1 $$log | grep -q -e '^PASS ' -e '^FAIL '; then \
    echo "FAIL $(1): no verdict, openroad ended with status $$status"; [ $$status -ne 0 ] || status=1; \
  fi; \
  exit $$status

.PHONY: stage-fill register-fanout slvt-share utilization layout-checks

stage-fill:
	@$(call LAYOUT_CHECK,stage_fill)

register-fanout:
	@$(call LAYOUT_CHECK,register_fanout)

slvt-share:
	@$(call LAYOUT_CHECK,slvt_share)

utilization:
	@$(call LAYOUT_CHECK,utilization)

# One check at a time, since each takes its own threads.
.NOTPARALLEL: layout-checks
layout-checks: stage-fill register-fanout slvt-share utilization
