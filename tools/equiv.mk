# EQUIVALENCE
# The last netlist of the flow against the RTL, through the synthesized netlist.
NETLIST ?= $(RUN_DIR)/6_final.v
EQUIV_DIR ?= $(FLOW_DIR)/equiv
EQUIV_SYNTH_DIR ?= $(SYNTH_DIR)
EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 3600

.PHONY: equiv

equiv:
	python3 tools/equiv.py --netlist $(NETLIST) --synth-netlist $(EQUIV_SYNTH_DIR)/synth.v \
	  --stages $(EQUIV_SYNTH_DIR)/stages --work $(EQUIV_DIR) --vt "$(VT)" \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) \
	  --constant scan_en=0 --constant test_mode=0 --remove-port scan_out
