# Builds the testbench with Verilator and runs each of its runs.
BENCH_BUILD := build/bench
BENCH_TOP := reedmace_lr_tb
BENCH_RTL := $(sort $(wildcard rtl/*.sv))
BENCH_MODELS := sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv
BENCH_SOURCES := tb/reedmace_lr_tb.sv
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)
BENCH_PERIOD_NS := 0.68
BENCH_SEED := 1

# One entry a run, its plusargs joined by commas
BENCH_RUNS := \
  test=workload,case=workload \
  test=edges,case=edge32 \
  test=edges,case=edge60,then=edge8 \
  test=edges,case=edge62 \
  test=units,case=units \
  test=taps,case=taps \
  test=rows3,case=rows3 \
  test=stalls,case=edge60,seed=3 \
  test=bankload \
  test=resets,case=small \
  test=errors,case=small \
  test=idle,case=small

.PHONY: bench bench-build bench-four-state

$(BENCH_BUILD):
	mkdir -p $@

$(BENCH_BUILD)/obj/$(BENCH_TOP): $(BENCH_FILES) | $(BENCH_BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/obj -o $(BENCH_TOP) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || (tail -n 20 $(BENCH_BUILD)/build.log; exit 1)

bench-build: $(BENCH_BUILD)/obj/$(BENCH_TOP)

bench: $(BENCH_BUILD)/obj/$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  log=$(BENCH_BUILD)/$$run.log; \
	  $(BENCH_BUILD)/obj/$(BENCH_TOP) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -v '^- ' $$log | tail -n 1); \
	  printf '%-34s %s\n' "$$run" "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "bench: $$failed of $(words $(BENCH_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]

$(BENCH_BUILD)/files.f: $(BENCH_FILES) | $(BENCH_BUILD)
	printf '%s\n' $(BENCH_FILES) > $@

bench-four-state: $(BENCH_BUILD)/files.f
	@[ -n "$(FOUR_STATE_RUN)" ] || (echo "bench-four-state: the tools include names no four-state simulator"; exit 1)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "+$$run" | sed 's/,/ +/g'); \
	  seed=$$(echo "$$run" | sed -n 's/.*seed=\([0-9]*\).*/\1/p'); \
	  log=$(BENCH_BUILD)/four_state_$$run.log; \
	  $(call FOUR_STATE_RUN,$(BENCH_BUILD)/files.f,$(BENCH_TOP),$${seed:-$(BENCH_SEED)}) \
	    $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(tail -n 1 $$log); \
	  printf '%-34s %s\n' "$$run" "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	echo "bench-four-state: $$failed of $(words $(BENCH_RUNS)) runs failed"; \
	[ $$failed -eq 0 ]
