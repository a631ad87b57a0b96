TOP := reedmace_lr
FLOW_DIR := build/flow
SYNTH_DIR := $(FLOW_DIR)/synth
RUN_DIR := $(FLOW_DIR)/run
THREADS := 8
VT := LVT RVT SLVT
PICTURE := doc/layout.png
SIGNOFF_CONFIG := signoff/$(TOP).toml

-include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
include flow/gds.mk
-include scripts/layoutchecks.mk
-include scripts/netsim.mk
-include scripts/port_registers.mk
-include scripts/port_timing.mk
-include scripts/netbench.mk
-include scripts/flowgate.mk
-include tools/equiv.mk
-include scripts/views.mk
-include formal/formal.mk

.PHONY: synth floorplan place cts route-global route eco final layout picture early check-floorplan signoff port-slack

# CONTENT STAMPS
# A stage runs again only when the contents of its inputs or of the stage
# before it change. Each stamp is named by a hash over those contents.
hash = $(shell cat $(1) | sha256sum | cut -c1-16)
RTL_FILES ?= $(shell jq -r '.files[]' design.json)
FILE_LIST := $(SYNTH_DIR)/files.f

SYNTH_INPUTS := design.json $(RTL_FILES) tools/synth.tcl constraints/func.sdc constraints/clocks.sdc constraints/common.sdc
SYNTH_HASH := $(call hash,$(SYNTH_INPUTS))
SYNTH_STAMP := $(SYNTH_DIR)/stamp.$(SYNTH_HASH)

FLOORPLAN_INPUTS := flow/settings.tcl flow/setup.tcl tools/layout.tcl flow/floorplan.tcl flow/port_regions.tcl flow/scan_swap.tcl
FLOORPLAN_HASH := $(shell (echo $(SYNTH_HASH); cat $(FLOORPLAN_INPUTS)) | sha256sum | cut -c1-16)
FLOORPLAN_STAMP := $(RUN_DIR)/floorplan.$(FLOORPLAN_HASH)

PLACE_INPUTS := flow/place_global.tcl flow/place.tcl flow/fanout.tcl flow/register_copies.tcl \
  flow/scan_stitch.tcl flow/spares.tcl
PLACE_HASH := $(shell (echo $(FLOORPLAN_HASH); cat $(PLACE_INPUTS)) | sha256sum | cut -c1-16)
PLACE_STAMP := $(RUN_DIR)/place.$(PLACE_HASH)

CTS_HASH := $(shell (echo $(PLACE_HASH); cat flow/cts.tcl flow/sram_clocks.tcl) | sha256sum | cut -c1-16)
CTS_STAMP := $(RUN_DIR)/cts.$(CTS_HASH)
GRT_HASH := $(shell (echo $(CTS_HASH); cat flow/route_global.tcl) | sha256sum | cut -c1-16)
GRT_STAMP := $(RUN_DIR)/grt.$(GRT_HASH)
ROUTE_HASH := $(shell (echo $(GRT_HASH); cat flow/route.tcl) | sha256sum | cut -c1-16)
ROUTE_STAMP := $(RUN_DIR)/route.$(ROUTE_HASH)
ECO_HASH := $(shell (echo $(ROUTE_HASH); cat flow/eco.tcl flow/writeback_paths.tcl) | sha256sum | cut -c1-16)
ECO_STAMP := $(RUN_DIR)/eco.$(ECO_HASH)
FINAL_HASH := $(shell (echo $(ECO_HASH); cat flow/final.tcl) | sha256sum | cut -c1-16)
FINAL_STAMP := $(RUN_DIR)/final.$(FINAL_HASH)

LAYOUT_ENV := FLOW_NETLIST=$(SYNTH_DIR)/synth.v FLOW_RUN=$(RUN_DIR) FLOW_VT="$(VT)"

# SYNTHESIS
synth: $(SYNTH_STAMP)

$(SYNTH_STAMP):
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/stamp.*
	printf '%s\n' $(RTL_FILES) > $(FILE_LIST)
	$(SYNTHESIS) $(TOP) $(FILE_LIST) constraints/func.sdc $(SYNTH_DIR) "$(VT)" $(THREADS) \
	  > $(SYNTH_DIR)/synth.log 2>&1
	scripts/unit_cells.sh $(SYNTH_DIR)/synth.v > $(SYNTH_DIR)/units.txt
	touch $@

# LAYOUT
floorplan: $(FLOORPLAN_STAMP)

$(FLOORPLAN_STAMP): $(SYNTH_STAMP)
	mkdir -p $(RUN_DIR)
	rm -f $(RUN_DIR)/floorplan.* $(RUN_DIR)/place.*
	$(LAYOUT_ENV) $(LAYOUT) flow/floorplan.tcl > $(RUN_DIR)/2_floorplan.log 2>&1
	touch $@

place: $(PLACE_STAMP)

$(PLACE_STAMP): $(FLOORPLAN_STAMP)
	rm -f $(RUN_DIR)/place.*
	$(LAYOUT_ENV) $(LAYOUT) flow/place_global.tcl > $(RUN_DIR)/3_1_global.log 2>&1
	$(LAYOUT_ENV) $(LAYOUT) flow/place.tcl > $(RUN_DIR)/3_2_place.log 2>&1
	touch $@

cts: $(CTS_STAMP)

$(CTS_STAMP): $(PLACE_STAMP)
	rm -f $(RUN_DIR)/cts.*
	$(LAYOUT_ENV) $(LAYOUT) flow/cts.tcl > $(RUN_DIR)/4_cts.log 2>&1
	touch $@

route-global: $(GRT_STAMP)

$(GRT_STAMP): $(CTS_STAMP)
	rm -f $(RUN_DIR)/grt.*
	$(LAYOUT_ENV) $(LAYOUT) flow/route_global.tcl > $(RUN_DIR)/5_1_grt.log 2>&1
	touch $@

route: $(ROUTE_STAMP)

$(ROUTE_STAMP): $(GRT_STAMP)
	rm -f $(RUN_DIR)/route.*
	$(LAYOUT_ENV) $(LAYOUT) flow/route.tcl > $(RUN_DIR)/5_2_route.log 2>&1
	touch $@

eco: $(ECO_STAMP)

$(ECO_STAMP): $(ROUTE_STAMP)
	rm -f $(RUN_DIR)/eco.*
	$(LAYOUT_ENV) $(LAYOUT) flow/eco.tcl > $(RUN_DIR)/5_3_eco.log 2>&1
	touch $@

final: $(FINAL_STAMP)

$(FINAL_STAMP): $(ECO_STAMP)
	rm -f $(RUN_DIR)/final.*
	$(LAYOUT_ENV) $(LAYOUT) flow/final.tcl > $(RUN_DIR)/6_final.log 2>&1
	touch $@

layout: final

$(RUN_DIR)/6_final.def $(RUN_DIR)/6_final.v $(RUN_DIR)/6_final.gds: $(FINAL_STAMP)

# PICTURE AND CHECKS
picture: $(FINAL_STAMP)
	FLOW_DEF=$(RUN_DIR)/6_final.def FLOW_PICTURE=$(abspath $(PICTURE)) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit flow/picture.tcl > $(RUN_DIR)/picture.log 2>&1

early: $(PLACE_STAMP)
	signoff run $(SIGNOFF_CONFIG) --early $(RUN_DIR)/3_2_place.def

check-floorplan: $(PLACE_STAMP)
	CHECK_DEF=$(RUN_DIR)/2_floorplan.def openroad -exit -no_init scripts/check_floorplan.tcl
	CHECK_DEF=$(RUN_DIR)/3_2_place.def openroad -exit -no_init scripts/check_floorplan.tcl

# SIGN-OFF
# The command judges the routed design in every mode and corner; the
# project's own scripts cover what it does not measure. The views with their
# read-back checks, and the scripts, run first, because the command compares
# the committed views with the built ones and plants its faults in a copy of
# the build. The views are built beside the scripts, on their own threads.
# Every step runs even after a failure, and the target fails if any did.
# SIGNOFF_OPTIONS=--record writes the run's figures to runs/signoff.csv,
# which later whole runs are held to; --release applies the release bars.
SIGNOFF_JOBS := 4
SIGNOFF_OPTIONS ?=
SIGNOFF_SCRIPTS := layout-checks scan-shift reset-four-state netlist-latency idle-power port-registers

signoff: $(RUN_DIR)/6_final.gds
	status=0; mkdir -p build; \
	$(MAKE) --no-print-directory views views-check > build/signoff_views.log 2>&1 & views=$$!; \
	for script in $(SIGNOFF_SCRIPTS); do \
	  $(MAKE) --no-print-directory $$script || { status=1; echo "signoff script $$script: FAIL"; }; \
	done; \
	wait $$views || { status=1; tail -n 20 build/signoff_views.log; echo "signoff views: FAIL"; }; \
	grep -e "^PASS" -e "^FAIL" build/signoff_views.log; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) || status=1; \
	$(MAKE) --no-print-directory port-slack || status=1; \
	exit $$status

# PORT SLACK
# The worst setup and hold slack of each interface's port paths, per mode and
# corner, from the timing tables of the last sign-off run; it fails when a
# setup slack at SS is under the aim of 10% of the period.
PORT_AIM := 68
SIGNOFF_TIMING := build/signoff/$(TOP)/timing

port-slack:
	mkdir -p build
	python3 scripts/port_slack.py $(SIGNOFF_TIMING) --aim $(PORT_AIM) > build/port_slack.txt; \
	status=$$?; cat build/port_slack.txt; exit $$status
