# PORT REGISTERS
# The readies and wb_valid must come from registers through logic alone, with
# test_mode and scan_en held at 0 as in functional use. NETLIST names another
# netlist than the synthesized one, such as build/flow/run/6_final.v.
PORT_REGISTER_NETLIST := $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(SYNTH_DIR)/synth.v)
PORT_REGISTER_PORTS := cdef_ready bnd_ready prm_ready wb_valid
PORT_REGISTER_HOLD := test_mode=0 scan_en=0
PORT_REGISTER_LIBERTY := $(wildcard $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach vt,LVT RVT SLVT, \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib)

.PHONY: port-registers

port-registers:
	@[ -f "$(PORT_REGISTER_NETLIST)" ] || (echo "port-registers: no netlist $(PORT_REGISTER_NETLIST) (make synth writes it)"; exit 1)
	@[ $(words $(PORT_REGISTER_LIBERTY)) -eq 16 ] || (echo "port-registers: found $(words $(PORT_REGISTER_LIBERTY)) of the 16 libraries"; exit 1)
	python3 scripts/port_registers.py $(PORT_REGISTER_NETLIST) --liberty $(PORT_REGISTER_LIBERTY) \
	  --ports $(PORT_REGISTER_PORTS) --hold $(PORT_REGISTER_HOLD)
