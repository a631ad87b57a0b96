# GATE-LEVEL BENCH
NETLIST ?= build/flow/run/6_final.v
DEF ?= build/flow/run/6_final.def
NETBENCH := build/netbench
NETBENCH_JOBS := 4
NETBENCH_CELLS := $(NETBENCH)/cells
NETBENCH_RTL := $(NETBENCH)/rtl
NETBENCH_NET := $(NETBENCH)/net_$(notdir $(basename $(NETLIST)))
NETBENCH_MAIN := scripts/netbench_main.cpp
NETBENCH_FULL_RUN := test=workload,case=workload
NETBENCH_IDLE_RUN := test=idle,case=small
NETBENCH_CORNER := TT
NETBENCH_POWER = $(NETBENCH_NET)/$(NETBENCH_CORNER)
NETBENCH_LIMIT_PCT := 15
NETBENCH_SCOPE := TOP/$(BENCH_TOP)/dut
NETBENCH_PLATFORM := $(FLOW_HOME)/platforms/asap7

# Random start state, the same in every run
NETBENCH_START := +verilator+rand+reset+2 +verilator+seed+1

NETBENCH_VERILATE := verilator --cc --exe --timing --prefix Vnetbench --top-module $(BENCH_TOP) \
  --x-initial unique -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
  -j $(NETBENCH_JOBS) --output-groups 16

# Plusargs of a run entry such as test=idle,case=small
netbench_args = $(shell echo "+$(1)" | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS) $(NETBENCH_START)

# One FIGURE of a log, or nothing
netbench_figure = $$(sed -n 's/^FIGURE $(2) \([0-9]*\)$$/\1/p' $(1))

.PHONY: netlist-latency idle-power

# CELL MODELS
# Combinational cells and fillers come from the platform's RVT models with
# the names of each flavour; sequential cells from the SEQ Liberty files.
NETBENCH_SEQ_LIBS := $(foreach vt,RVT LVT SLVT,$(NETBENCH_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)

$(NETBENCH_CELLS)/cells.f: scripts/netbench_cells.py
	rm -rf $(NETBENCH_CELLS)
	mkdir -p $(NETBENCH_CELLS)
	for model in $(filter-out %SEQ_RVT_TT_220101.v %dff.v,$(wildcard $(NETBENCH_PLATFORM)/verilog/stdcell/*.v)); do \
	  for flavour in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(NETBENCH_CELLS)/$$(basename $$model .v)_$$flavour.v || exit 1; \
	  done; \
	done
	python3 scripts/netbench_cells.py -o $(NETBENCH_CELLS)/sequential.v $(NETBENCH_SEQ_LIBS)
	ls $(NETBENCH_CELLS)/*.v > $@

# SIMULATED NETLIST
# Cells without connections (taps, fillers and decaps, 756,000 of them in the
# first routed netlist) are left out of the simulated copy.
$(NETBENCH_NET)/netlist.v: $(NETLIST)
	@test -f $(NETLIST) || (echo "netbench: no netlist $(NETLIST)"; exit 1)
	mkdir -p $(NETBENCH_NET)
	sed -E '/^\s*[A-Za-z0-9_]+ +[^ ]+ +\(\);$$/d' $(NETLIST) > $@.run
	mv $@.run $@

# BUILDS
# Both builds share the bench, the loop and the options. The RTL build is
# the reference for the latency and the windows.
$(NETBENCH_RTL)/Vnetbench: $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) $(NETBENCH_MAIN)
	rm -rf $(NETBENCH_RTL)/obj
	mkdir -p $(NETBENCH_RTL)
	$(NETBENCH_VERILATE) -Mdir $(NETBENCH_RTL)/obj $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) \
	  $(NETBENCH_MAIN) > $(NETBENCH_RTL)/build.log 2>&1
	$(MAKE) -s -C $(NETBENCH_RTL)/obj -f Vnetbench.mk -j $(NETBENCH_JOBS) >> $(NETBENCH_RTL)/build.log 2>&1
	cp $(NETBENCH_RTL)/obj/Vnetbench $@

# The routed netlist takes about 5.5 GB to verilate and 17 minutes in all. The
# C++ is compiled in 16 groups, because 4 groups took 4 GB a compiler. Most
# nets and cells of the netlist are named with a leading underscore, which
# the simulator leaves out of its trace unless told otherwise.
$(NETBENCH_NET)/Vnetbench: $(NETBENCH_NET)/netlist.v $(NETBENCH_CELLS)/cells.f sim/fakeram_256x128.sv $(BENCH_SOURCES) \
  $(NETBENCH_MAIN)
	rm -rf $(NETBENCH_NET)/obj
	$(NETBENCH_VERILATE) --trace-saif --trace-underscore -Mdir $(NETBENCH_NET)/obj -f $(NETBENCH_CELLS)/cells.f \
	  sim/fakeram_256x128.sv $(NETBENCH_NET)/netlist.v $(BENCH_SOURCES) $(NETBENCH_MAIN) > $(NETBENCH_NET)/build.log 2>&1
	$(MAKE) -s -C $(NETBENCH_NET)/obj -f Vnetbench.mk -j $(NETBENCH_JOBS) >> $(NETBENCH_NET)/build.log 2>&1
	cp $(NETBENCH_NET)/obj/Vnetbench $@

# RTL RUNS
$(NETBENCH_RTL)/full.log: $(NETBENCH_RTL)/Vnetbench
	$< $(call netbench_args,$(NETBENCH_FULL_RUN)) > $@.run 2>&1 || (tail -n 5 $@.run; exit 1)
	mv $@.run $@

$(NETBENCH_RTL)/idle.log: $(NETBENCH_RTL)/Vnetbench
	$< $(call netbench_args,$(NETBENCH_IDLE_RUN)) > $@.run 2>&1 || (tail -n 5 $@.run; exit 1)
	mv $@.run $@

# NETLIST RUNS
# Each run traces the window that the RTL run of the same entry printed.
# The check below holds the netlist run to the same figures.
$(NETBENCH_NET)/full.log: $(NETBENCH_NET)/Vnetbench $(NETBENCH_RTL)/full.log
	from=$(call netbench_figure,$(NETBENCH_RTL)/full.log,tile_start_ns); \
	to=$(call netbench_figure,$(NETBENCH_RTL)/full.log,tile_end_ns); \
	[ -n "$$from" ] && [ -n "$$to" ] || (echo "netbench: no tile window in $(NETBENCH_RTL)/full.log"; exit 1); \
	$< $(call netbench_args,$(NETBENCH_FULL_RUN)) +saif_from_ns=$$from +saif_to_ns=$$to \
	  +saif=$(NETBENCH_NET)/full > $@.run 2>&1 || (tail -n 5 $@.run; exit 1)
	mv $@.run $@

$(NETBENCH_NET)/idle.log: $(NETBENCH_NET)/Vnetbench $(NETBENCH_RTL)/idle.log
	from=$(call netbench_figure,$(NETBENCH_RTL)/idle.log,idle_start_ns); \
	to=$(call netbench_figure,$(NETBENCH_RTL)/idle.log,idle_end_ns); \
	[ -n "$$from" ] && [ -n "$$to" ] || (echo "netbench: no idle window in $(NETBENCH_RTL)/idle.log"; exit 1); \
	$< $(call netbench_args,$(NETBENCH_IDLE_RUN)) +saif_from_ns=$$from +saif_to_ns=$$to \
	  +saif=$(NETBENCH_NET)/idle > $@.run 2>&1 || (tail -n 5 $@.run; exit 1)
	mv $@.run $@

# LATENCY
NETBENCH_LATENCY_CHECK = python3 scripts/netbench_check.py latency --run $(NETBENCH_FULL_RUN) \
  --rtl $(NETBENCH_RTL)/full.log --netlist $(NETBENCH_NET)/full.log

netlist-latency: $(NETBENCH_RTL)/full.log $(NETBENCH_NET)/full.log
	$(NETBENCH_LATENCY_CHECK)

# ACTIVITY
.SECONDARY: $(NETBENCH_NET)/full.saif $(NETBENCH_NET)/idle.saif

$(NETBENCH_NET)/%.saif: $(NETBENCH_NET)/%.log $(DEF) scripts/netbench_activity.py
	@test -f $(DEF) || (echo "netbench: no layout $(DEF)"; exit 1)
	python3 scripts/netbench_activity.py --netlist $(NETBENCH_NET)/netlist.v --def $(DEF) --scope $(NETBENCH_SCOPE) \
	  --top $(TOP) -o $@.run $(NETBENCH_NET)/$*.start.saif $(NETBENCH_NET)/$*.window.saif > $(NETBENCH_NET)/$*.activity.log
	mv $@.run $@

# POWER
# TT (0.70 V, 25 C) by default, the corner at which the standby budget is
# drawn up. NETBENCH_CORNER=SS or FF gives the others, each in its own folder.
$(NETBENCH_POWER)/power_%.json: $(NETBENCH_NET)/%.saif $(DEF) constraints/func.sdc scripts/netbench_power.tcl
	mkdir -p $(NETBENCH_POWER)
	NETBENCH_CORNER=$(NETBENCH_CORNER) NETBENCH_DEF=$(DEF) NETBENCH_SDC=constraints/func.sdc \
	  NETBENCH_SAIF=$< NETBENCH_SCOPE=$(TOP) NETBENCH_OUT=$(NETBENCH_POWER)/power_$* \
	  openroad -no_init -threads $(NETBENCH_JOBS) -exit scripts/netbench_power.tcl \
	  > $(NETBENCH_POWER)/power_$*.log 2>&1 || (rm -f $@; tail -n 5 $(NETBENCH_POWER)/power_$*.log; exit 1)

# The two power runs take about 4 minutes each and may go side by side (-j 2).
NETBENCH_POWER_CHECK = python3 scripts/netbench_check.py power --limit-pct $(NETBENCH_LIMIT_PCT) \
  --corner $(NETBENCH_CORNER) --folder $(NETBENCH_NET) --power-folder $(NETBENCH_POWER) \
  --full-rtl $(NETBENCH_RTL)/full.log --idle-rtl $(NETBENCH_RTL)/idle.log

idle-power: $(NETBENCH_POWER)/power_full.json $(NETBENCH_POWER)/power_idle.json
	$(NETBENCH_POWER_CHECK)

# CHECKS ALONE
# The comparison steps on the logs and reports already built. They have no
# prerequisites, because in a copied build the netlist and the flow's files
# may be missing or look newer, and the normal targets would rebuild them.
.PHONY: netlist-latency-check idle-power-check

netlist-latency-check:
	$(NETBENCH_LATENCY_CHECK)

idle-power-check:
	$(NETBENCH_POWER_CHECK)
