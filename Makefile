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

.PHONY: synth floorplan place picture early check-floorplan signoff

# CONTENT STAMPS
# A stage runs again only when the contents of its inputs or of the stage
# before it change. Each stamp is named by a hash over those contents.
hash = $(shell cat $(1) | sha256sum | cut -c1-16)
RTL_FILES ?= $(shell jq -r '.files[]' design.json)
FILE_LIST := $(SYNTH_DIR)/files.f

SYNTH_INPUTS := design.json $(RTL_FILES) tools/synth.tcl $(wildcard constraints/*.sdc)
SYNTH_HASH := $(call hash,$(SYNTH_INPUTS))
SYNTH_STAMP := $(SYNTH_DIR)/stamp.$(SYNTH_HASH)

FLOORPLAN_INPUTS := flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl
FLOORPLAN_HASH := $(shell (echo $(SYNTH_HASH); cat $(FLOORPLAN_INPUTS)) | sha256sum | cut -c1-16)
FLOORPLAN_STAMP := $(RUN_DIR)/floorplan.$(FLOORPLAN_HASH)

PLACE_INPUTS := flow/place_global.tcl flow/place.tcl flow/fanout.tcl flow/register_copies.tcl \
  flow/scan_stitch.tcl flow/spares.tcl
PLACE_HASH := $(shell (echo $(FLOORPLAN_HASH); cat $(PLACE_INPUTS)) | sha256sum | cut -c1-16)
PLACE_STAMP := $(RUN_DIR)/place.$(PLACE_HASH)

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

# PICTURE AND CHECKS
picture: $(PLACE_STAMP)
	FLOW_DEF=$(RUN_DIR)/3_2_place.def FLOW_PICTURE=$(abspath $(PICTURE)) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit flow/picture.tcl > $(RUN_DIR)/picture.log 2>&1

early: $(PLACE_STAMP)
	signoff run $(SIGNOFF_CONFIG) --early $(RUN_DIR)/3_2_place.def

check-floorplan: $(PLACE_STAMP)
	CHECK_DEF=$(RUN_DIR)/2_floorplan.def openroad -exit -no_init scripts/check_floorplan.tcl
	CHECK_DEF=$(RUN_DIR)/3_2_place.def openroad -exit -no_init scripts/check_floorplan.tcl

signoff:
	signoff run $(SIGNOFF_CONFIG)
