# GDS
# KLayout streams a stage's DEF and merges the cells' layouts into it. The
# macros of design.json have no layout and are written as their outlines.
PYTHON_EXE ?= python3
BLACK_BOXES := $(shell jq -r '.macros[]' design.json)

.PHONY: gds

gds: $(RUN_DIR)/6_final.gds

$(RUN_DIR)/%.gds: $(RUN_DIR)/%.def flow/gds.py design.json
	$(PYTHON_EXE) flow/gds.py $< $@ --vt "$(VT)" $(foreach macro,$(BLACK_BOXES),--black-box $(macro)) \
	  > $(RUN_DIR)/$*_gds.log 2>&1
