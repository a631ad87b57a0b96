# NETLIST SIMULATION
NETLIST ?= build/flow/run/6_final.v
NETSIM_DIR ?= build/netsim
NETSIM_SEED ?= 1
NETSIM_TIMEOUT ?= 600
NETSIM_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETSIM_MODELS := sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv
NETSIM_CELLS := $(NETSIM_DIR)/cells.v
SCAN_CHAINS := $(shell sed -n 's/^set scan_chains {\(.*\)}$$/\1/p' flow/settings.tcl)

.PHONY: scan-shift reset-four-state netsim-cells

# CELL MODELS
# Written again on every run, since NETLIST may name another file.
netsim-cells:
	@[ -f "$(NETLIST)" ] || (echo "netsim: no netlist $(NETLIST)"; exit 1)
	@[ -n "$(FOUR_STATE_RUN)" ] || (echo "netsim: the tools include names no four-state simulator"; exit 1)
	mkdir -p $(NETSIM_DIR)
	python3 scripts/sim_cells.py $(NETLIST) $(NETSIM_CELLS) --kit $(NETSIM_KIT) --models $(NETSIM_MODELS)

# SCAN SHIFT
scan-shift: netsim-cells
	@[ -n "$(SCAN_CHAINS)" ] || (echo "scan-shift: no scan_chains in flow/settings.tcl"; exit 1)
	python3 scripts/scan_trace.py $(NETLIST) --chains "$(SCAN_CHAINS)" --args $(NETSIM_DIR)/chains.args \
	  --order $(NETSIM_DIR)/chains.txt > $(NETSIM_DIR)/scan_trace.rpt || (cat $(NETSIM_DIR)/scan_trace.rpt; exit 1)
	cat $(NETSIM_DIR)/scan_trace.rpt
	printf '%s\n' tb/scan_shift_tb.sv $(NETSIM_CELLS) $(NETSIM_MODELS) $(NETLIST) > $(NETSIM_DIR)/scan_shift.f
	timeout $(NETSIM_TIMEOUT) $(call FOUR_STATE_RUN,$(NETSIM_DIR)/scan_shift.f,scan_shift_tb,$(NETSIM_SEED)) \
	  $$(cat $(NETSIM_DIR)/chains.args) > $(NETSIM_DIR)/scan_shift.log 2>&1 \
	  && grep -qx 'SCAN SHIFT PASS' $(NETSIM_DIR)/scan_shift.log \
	  || (tail -n 30 $(NETSIM_DIR)/scan_shift.log; echo "scan-shift: FAIL, see $(NETSIM_DIR)/scan_shift.log"; exit 1)
	sed -n '/^chain clock/,$$p' $(NETSIM_DIR)/scan_shift.log

# FOUR-STATE RESET
reset-four-state: netsim-cells
	printf '%s\n' tb/reset_four_state_tb.sv $(NETSIM_CELLS) $(NETSIM_MODELS) $(NETLIST) > $(NETSIM_DIR)/reset.f
	timeout $(NETSIM_TIMEOUT) $(call FOUR_STATE_RUN,$(NETSIM_DIR)/reset.f,reset_four_state_tb,$(NETSIM_SEED)) \
	  > $(NETSIM_DIR)/reset.log 2>&1 \
	  && grep -qx 'RESET FOUR-STATE PASS' $(NETSIM_DIR)/reset.log \
	  || (tail -n 30 $(NETSIM_DIR)/reset.log; echo "reset-four-state: FAIL, see $(NETSIM_DIR)/reset.log"; exit 1)
	sed -n '/^samples unknown/,$$p' $(NETSIM_DIR)/reset.log
