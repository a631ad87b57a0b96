# HAND-OFF VIEWS
# The views that chip integration takes from the routed layout, and the
# checks that read each back. VIEWS_RUN and VIEWS_DIR can name another
# layout and folder.
VIEWS_RUN ?= build/flow/run
VIEWS_DIR ?= build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_EXCERPTS := $(VIEWS_DIR)/excerpts
VIEWS_THREADS := 4
VIEWS_TIMEOUT := 1800
VIEWS_MODES := func idle shift
VIEWS_CORNERS := SS FF
VIEW := $(VIEWS_DIR)/$(TOP)
VIEWS_SIGNOFF_SDC := /opt/signoff/sdc.tcl

# Port paths compared with the Liberty models, and the bound on the difference
VIEWS_INPUT := cdef_valid
VIEWS_OUTPUT := wb_valid
VIEWS_TOLERANCE_PS := 5

VIEWS_ENV := FLOW_RUN=$(VIEWS_RUN) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_THREADS=$(VIEWS_THREADS)
VIEWS_TIMER := timeout $(VIEWS_TIMEOUT) openroad -no_init -no_splash -threads $(VIEWS_THREADS) -exit

# INPUTS
# The run's files are no prerequisites here, so that no rule of the flow
# (the GDS merge, say) is started from this fragment. A stamp named by their
# times and sizes stands for them.
VIEWS_INPUTS := $(addprefix $(VIEWS_RUN)/6_final.,odb def v gds)
VIEWS_STAMP := $(VIEWS_WORK)/inputs.$(shell stat -c '%n %Y %s' $(VIEWS_INPUTS) 2>/dev/null | sha256sum | cut -c1-16)

$(VIEWS_STAMP):
	@for file in $(VIEWS_INPUTS); do test -f $$file || { echo "views: no $$file"; exit 1; }; done
	mkdir -p $(VIEWS_WORK)
	rm -f $(VIEWS_WORK)/inputs.*
	touch $@

# The routed DEF's digest, which the header of each committed view names
VIEWS_DIGEST := $(VIEWS_WORK)/layout.sha256
views_header = python3 scripts/views_header.py $(1) --layout $(VIEWS_RUN)/6_final.def --digest $(VIEWS_DIGEST)

$(VIEWS_DIGEST): $(VIEWS_STAMP)
	sha256sum $(VIEWS_RUN)/6_final.def > $@.run
	mv $@.run $@

# One layout session: $(1) script, $(2) variables, $(3) log. A failed
# session leaves no target behind.
views_layout = $(VIEWS_ENV) $(2) timeout $(VIEWS_TIMEOUT) $(LAYOUT) scripts/$(1).tcl > $(3) 2>&1 \
  || (rm -f $@; tail -n 5 $(3); exit 1)

VIEWS_FILES := $(VIEW).gds $(VIEW).v $(VIEW).lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEW).$(corner).spef $(VIEW).$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEW).$(mode).sdc)

.PHONY: views views-update views-check views-check-lef views-check-ports views-check-timing views-check-sdc views-check-gds \
  views-check-note views-recheck-note integration-tables

# At most two tool sessions at a time, each with its own threads, since the
# flow may be running beside them.
.NOTPARALLEL: views views-check

views: $(VIEWS_FILES) $(VIEWS_EXCERPTS)/views.txt

# COMMITTED VIEWS
# The small views are committed in views/, and sign-off holds them equal to
# the ones just built. views-update copies a new build in after a layout
# change and writes the integration note's tables from it.
COMMITTED_VIEWS := views
COMMITTED_VIEW_FILES := $(TOP).lef $(foreach corner,$(VIEWS_CORNERS),$(TOP).$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(TOP).$(mode).sdc)

views-update: views
	mkdir -p $(COMMITTED_VIEWS)
	for file in $(COMMITTED_VIEW_FILES); do cp $(VIEWS_DIR)/$$file $(COMMITTED_VIEWS)/$$file || exit 1; done
	$(MAKE) --no-print-directory integration-tables

views-check: views-check-gds views-check-lef views-check-ports views-check-sdc views-check-timing views-check-note

# GDS AND NETLIST
# The merged layout that sign-off judged, and the netlist that the router
# wrote with it.
$(VIEW).gds: $(VIEWS_STAMP)
	cp $(VIEWS_RUN)/6_final.gds $@

$(VIEW).v: $(VIEWS_STAMP)
	cp $(VIEWS_RUN)/6_final.v $@

# PARASITICS
$(VIEW).%.spef: $(VIEWS_STAMP) scripts/views_extract.tcl flow/setup.tcl flow/settings.tcl
	$(call views_layout,views_extract,VIEWS_CORNER=$*,$(VIEWS_WORK)/extract_$*.log)

# ABSTRACT
$(VIEW).lef: $(VIEWS_STAMP) $(VIEWS_DIGEST) scripts/views_abstract.tcl scripts/views_lef.py scripts/views_header.py
	$(call views_layout,views_abstract,,$(VIEWS_WORK)/abstract.log)
	python3 scripts/views_lef.py --abstract $(VIEWS_WORK)/abstract.lef --straps $(VIEWS_WORK)/straps.txt -o $@
	$(call views_header,$@)

# CONSTRAINTS
# Each mode's SDC is read from the project's root, as the flow reads it, and
# written back flat. The figures of the source are kept for the check. The
# writer names the SS library of each driving cell, which no FF session has,
# so the name is taken out and the cell alone is given.
$(VIEW).%.sdc: constraints/%.sdc constraints/clocks.sdc constraints/common.sdc $(VIEWS_SIGNOFF_SDC) \
  $(VIEW).SS.spef $(VIEW).FF.spef $(VIEWS_DIGEST) scripts/views_sdc.tcl scripts/views_header.py
	$(call views_layout,views_sdc,VIEWS_SDC=$< VIEWS_SDC_KIND=source VIEWS_SDC_OUT=$@.run \
	  VIEWS_FIGURES=$(VIEWS_WORK)/figures.$*.source.txt,$(VIEWS_WORK)/sdc_$*.log)
	(echo "# $(TOP), mode $*: constraints/$*.sdc as read on the routed layout, written flat"; \
	  sed -E 's/^set_driving_cell -library [^ ]+ /set_driving_cell /' $@.run) > $@
	rm -f $@.run
	$(call views_header,$@)

# TIMING MODELS
# The functional SDC without its driving cells
$(VIEWS_WORK)/func.model.sdc: $(VIEW).func.sdc
	sed '/^set_driving_cell /d' $< > $@

# The writer puts the SDC's derates into each check, and a top applies the
# check derate again, so the setup and hold tables are divided by it.
$(VIEW).%.lib: $(VIEW).%.spef $(VIEWS_WORK)/func.model.sdc $(VIEWS_DIGEST) scripts/views_model.tcl \
  scripts/views_model.py tools/timing_tables.tcl scripts/views_header.py
	$(call views_layout,views_model,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_WORK)/func.model.sdc,$(VIEWS_WORK)/model_$*.log)
	python3 scripts/views_model.py $@ --sdc $(VIEWS_WORK)/func.model.sdc || (rm -f $@; exit 1)
	$(call views_header,$@)

# HEADERS
$(VIEWS_EXCERPTS)/views.txt: $(VIEWS_FILES) scripts/views_check.py
	mkdir -p $(VIEWS_EXCERPTS)
	python3 scripts/views_check.py headers --views $(VIEWS_DIR) --top $(TOP) --excerpts $(VIEWS_EXCERPTS) > $@.run
	mv $@.run $@

# READ-BACK CHECKS
# Each check prints its verdict, which is kept as an excerpt too.
views_excerpt = mkdir -p $(VIEWS_EXCERPTS); $(1) > $(VIEWS_EXCERPTS)/$(2).txt; status=$$?; \
  cat $(VIEWS_EXCERPTS)/$(2).txt; exit $$status

views-check-gds: $(VIEW).gds $(VIEWS_STAMP)
	@$(call views_excerpt,$(PYTHON_EXE) scripts/views_check.py gds --gds $< --def $(VIEWS_RUN)/6_final.def --top $(TOP),check_gds)

views-check-lef: $(VIEW).lef $(VIEWS_STAMP)
	@$(call views_excerpt,python3 scripts/views_check.py lef --lef $< --def $(VIEWS_RUN)/6_final.def,check_lef)

views-check-ports: $(VIEW).v $(VIEW).SS.lib $(VIEW).FF.lib $(VIEW).func.sdc
	@$(call views_excerpt,python3 scripts/views_check.py ports --netlist $(VIEW).v --top $(TOP) \
	  --liberty $(VIEW).SS.lib $(VIEW).FF.lib --sdc $(VIEW).func.sdc,check_ports)

# The written SDC of each mode, timed by the layout tool against its source
$(VIEWS_WORK)/figures.%.view.txt: $(VIEW).%.sdc scripts/views_sdc.tcl
	$(call views_layout,views_sdc,VIEWS_SDC=$< VIEWS_SDC_KIND=view \
	  VIEWS_FIGURES=$@,$(VIEWS_WORK)/figures_$*.log)

# The written SDC of each mode, read by the timer with the netlist alone
$(VIEWS_WORK)/time.%.txt: $(VIEW).v $(VIEW).SS.spef $(VIEW).FF.spef $(VIEW).func.sdc $(VIEW).idle.sdc $(VIEW).shift.sdc \
  scripts/views_time.tcl
	mode=$(word 1,$(subst ., ,$*)); corner=$(word 2,$(subst ., ,$*)); \
	$(VIEWS_ENV) VIEWS_CORNER=$$corner VIEWS_SDC=$(VIEW).$$mode.sdc VIEWS_OUT=$(VIEWS_WORK)/time.$* \
	  VIEWS_INPUT=$(VIEWS_INPUT) VIEWS_OUTPUT=$(VIEWS_OUTPUT) \
	  $(VIEWS_TIMER) scripts/views_time.tcl > $(VIEWS_WORK)/time.$*.log 2>&1 \
	  || (rm -f $@; tail -n 5 $(VIEWS_WORK)/time.$*.log; exit 1)

views-check-sdc: $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/figures.$(mode).view.txt $(VIEWS_WORK)/time.$(mode).SS.txt) \
  $(VIEWS_WORK)/time.func.FF.txt
	@$(call views_excerpt,python3 scripts/views_check.py sdc --work $(VIEWS_WORK) --views $(VIEWS_DIR) --top $(TOP) \
	  --modes $(VIEWS_MODES),check_sdc)

views-check-timing: $(VIEW).SS.lib $(VIEW).FF.lib $(VIEWS_WORK)/time.func.SS.txt $(VIEWS_WORK)/time.func.FF.txt
	@$(call views_excerpt,python3 scripts/views_check.py timing --work $(VIEWS_WORK) --views $(VIEWS_DIR) --top $(TOP) \
	  --corners $(VIEWS_CORNERS) --tolerance-ps $(VIEWS_TOLERANCE_PS),check_timing)

# CHECKS ON THE FILES PRESENT
# The read-back comparisons without prerequisites, for a copy of the build
# that holds only some of the views. Nothing is rebuilt, and a missing file
# fails the check. The SDC check times each written SDC again first, because
# its figures come from that session.
.PHONY: views-recheck-gds views-recheck-lef views-recheck-ports views-recheck-sdc views-recheck-timing

views-recheck-gds:
	@$(PYTHON_EXE) scripts/views_check.py gds --gds $(VIEW).gds --def $(VIEWS_RUN)/6_final.def --top $(TOP)

views-recheck-lef:
	@python3 scripts/views_check.py lef --lef $(VIEW).lef --def $(VIEWS_RUN)/6_final.def

views-recheck-ports:
	@python3 scripts/views_check.py ports --netlist $(VIEW).v --top $(TOP) \
	  --liberty $(VIEW).SS.lib $(VIEW).FF.lib --sdc $(VIEW).func.sdc

views-recheck-sdc:
	@for mode in $(VIEWS_MODES); do \
	  figures=$(VIEWS_WORK)/figures.$$mode.view.txt; \
	  $(VIEWS_ENV) VIEWS_SDC=$(VIEW).$$mode.sdc VIEWS_SDC_KIND=view VIEWS_FIGURES=$$figures \
	    timeout $(VIEWS_TIMEOUT) $(LAYOUT) scripts/views_sdc.tcl > $(VIEWS_WORK)/figures_$$mode.log 2>&1 \
	    || { rm -f $$figures; tail -n 5 $(VIEWS_WORK)/figures_$$mode.log; exit 1; }; \
	done
	@python3 scripts/views_check.py sdc --work $(VIEWS_WORK) --views $(VIEWS_DIR) --top $(TOP) --modes $(VIEWS_MODES)

views-recheck-timing:
	@python3 scripts/views_check.py timing --work $(VIEWS_WORK) --views $(VIEWS_DIR) --top $(TOP) \
	  --corners $(VIEWS_CORNERS) --tolerance-ps $(VIEWS_TOLERANCE_PS)

# INTEGRATION NOTE
# The tables of doc/integration.rst are generated from the committed views.
# The check builds them again from $(VIEWS_DIR) and compares them with the
# committed ones: port timing within 1% or 0.5 ps, the rest exactly.
NOTE_VIEWS := views
NOTE_TABLES := doc/integration
NOTE_BUILD ?= build/integration
NOTE_COMPARE = python3 scripts/integration_tables.py compare --views $(VIEWS_DIR) --out $(NOTE_BUILD) \
  --committed $(NOTE_TABLES) --note doc/integration.rst --target $@

integration-tables:
	python3 scripts/integration_tables.py write --views $(NOTE_VIEWS) --out $(NOTE_TABLES) --target $@

views-check-note: $(VIEW).lef $(VIEW).SS.lib $(VIEW).FF.lib $(VIEW).func.sdc
	@$(call views_excerpt,$(NOTE_COMPARE),check_note)

# The same comparison on whatever $(VIEWS_DIR) holds, with no prerequisites,
# so that a copy of a built tree is checked without rebuilding its views. A
# missing view fails.
views-recheck-note:
	@$(NOTE_COMPARE)
