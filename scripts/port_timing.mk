# PORT TIMING OF A LAYOUT TRIAL
# Each interface's worst port path in func and idle, setup at SS and hold at
# FF, on the routed layout with the parasitics of a sign-off run
# (PORT_SPEF_DIR). The figures of record come from sign-off's own tables
# (make port-slack); this serves between layouts.
PORT_SPEF_DIR ?= build/signoff/$(TOP)/parasitics
PORT_TIMING := build/port_timing.txt

.PHONY: port-timing

port-timing:
	mkdir -p build
	rm -f $(PORT_TIMING)
	for mode in func idle; do for corner in SS FF; do \
	  FLOW_RUN=$(RUN_DIR) PORT_MODE=$$mode PORT_CORNER=$$corner PORT_SPEF=$(PORT_SPEF_DIR)/$$corner.spef \
	    $(LAYOUT) scripts/port_timing.tcl > build/port_timing.$$mode.$$corner.log 2>&1 || exit 1; \
	  grep -e '^PORT' -e '^worst slack' build/port_timing.$$mode.$$corner.log >> $(PORT_TIMING); \
	done; done
	cat $(PORT_TIMING)
	test $$(grep -c '^PORT' $(PORT_TIMING)) -eq 40 || { echo "port-timing: rows missing"; exit 1; }
