include = "signoff/reedmace_lr.limits.toml"
design = "design.json"

# The layout stage to judge; the routed one unless named on the command line
# (-D stage=3_2_place), as for checks of the netlist before routing. The run
# folder can be moved the same way (-D run=build/trial).
[vars]
stage = "6_final"
run = "build/flow/run"

[files]
synth = "build/flow/synth/synth.v"
def = "$run/$stage.def"
gds = "$run/$stage.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "idle"
sdc = ["constraints/idle.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# The tester's budget on the scan ports, a quarter of the period each way.
[[timing.port]]
name = "scan_*"
modes = ["func", "idle"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# In shift the functional ports keep their functional budgets, all at least
# that of the CDEF stream.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "prm_data[121]", "prm_data[122]", "prm_data[123]", "prm_data[124]", "prm_data[125]", "prm_data[126]", "prm_data[127]"]
reason = "APB addresses are word aligned, so bits 1:0 are ignored, and bits 127:121 of the parameter word are reserved"

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_apb_regs.u_main.u_sync_apb_reset_held.*"]
modes = ["func", "idle"]
reason = "the main side clears BANK_CUT in a reset only while both reset pins are seen low on two clk edges in a row, and reads presetn through a two-stage synchronizer on clk without a reset, since the APB tree stays low for five pclk edges after the pin rises"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_apb_regs.u_main.u_sync_own_reset_held.*"]
modes = ["func", "idle"]
reason = "the main side reads its own rst_n pin through a two-stage synchronizer on clk without a reset, beside presetn's, so that the two pins are compared with the same delay and not through the main tree, which stays low for five clk edges after the pin rises"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_apb_regs.u_sync_main_reset_held.*"]
modes = ["func", "idle"]
reason = "the APB side clears BANK_ABORT in a reset only while both reset pins are seen low on two pclk edges in a row, and reads rst_n through a two-stage synchronizer on pclk without a reset, since the main reset flag stays high for several cycles after the pin rises"

[[crossing]]
scheme = "synchroniser"
from = ["presetn"]
to = ["u_apb_regs.u_sync_own_reset_held.*"]
modes = ["func", "idle"]
reason = "the APB side reads its own presetn pin through a two-stage synchronizer on pclk without a reset, beside rst_n's, so that the two pins are compared with the same delay and not through the APB tree, which stays low for five pclk edges after the pin rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "idle"]
reason = "rst_n asserts asynchronously into the main reset synchronizer, which releases it on clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func", "idle"]
reason = "presetn asserts asynchronously into the APB reset synchronizer, which releases it on pclk"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "under test_mode the reset synchronizers pass the pins straight to the reset trees, which the tester drives as data"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.*", "rst_tree_apb_*"]
to = ["u_apb_regs.u_main.u_sync_*"]
reason = "the APB reset tree's last level, RUN and the commit and bank-load requests, each a level held until acknowledged, enter clk through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_main.*"]
to = ["u_apb_regs.u_sync_*"]
reason = "acknowledges, main reset, status levels, error bits, the committed configuration and the Gray-coded superblock count enter pclk through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.width*", "u_apb_regs.height*", "u_apb_regs.qset*"]
to = ["u_apb_regs.u_main.cfg_*"]
reason = "WIDTH, HEIGHT and QSET stay unchanged while a commit is pending; the main side loads them on the commit request that u_main.u_sync_commit_request brings across"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.bank_entry*", "u_apb_regs.bank_mask*", "u_apb_regs.bank_data*"]
to = ["u_apb_regs.u_main.bank_*"]
reason = "the staged bank entry, mask and data stay unchanged while a bank load is pending; the main side loads them on the bank request that u_main.u_sync_bank_request brings across"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_en tree are added at placement; in functional use scan_en and test_mode are 0"

# LAYOUT COPIES
# The layout's copies of these registers read other copies (the reset tree's,
# next_valid's) in their next-state logic, and the RTL comparison pairs none
# of them; listed, every next state of the routed netlist is proved (run
# ret_final, runs/rtl-copies-2.rst). Each copy takes its source's D net and
# clock, and make equiv proves the final netlist equal to the synthesized one
# with every copy paired to its source.
[[retimed]]
registers = ["u_window.u_kept.inflight*", "u_output.read_slot*"]
reason = "the layout copies of these registers read other layout copies in their next-state logic, which the RTL comparison can not pair; make equiv proves every copy equal to its source (runs/rtl-copies-2.rst)"

# HAND-OFF VIEWS
# The committed small views of the signed-off layout (make views-update)
[[rebuilt]]
committed = "views/reedmace_lr.lef"
built = "build/views/reedmace_lr.lef"

[[rebuilt]]
committed = "views/reedmace_lr.*.lib"
built = "build/views/reedmace_lr.*.lib"

[[rebuilt]]
committed = "views/reedmace_lr.*.sdc"
built = "build/views/reedmace_lr.*.sdc"

# FAULTS
# One planted bad input for each of the project's own checks, all on the
# routed build, so they run under --release. Each damages a built file in
# the copy or patches a committed input, and the check must fail on it for
# the reason it exists.

# LAYOUT CHECKS, FLOORPLAN CHECK AND FLOW GATE
[[fault]]
name = "stage7_multicycle"
patch = "tests/faults/stage7_multicycle.patch"
command = "make stage-fill"
says = "FAIL stage fill: stage 7 under 476 ps"
release = true

[[fault]]
name = "copy_loads_merged"
build = "python3 tests/faults/merge_copy_loads.py build/flow/run/6_final.def"
command = "make register-fanout"
says = "FAIL register fanout: register outputs over 32 sinks"
release = true

[[fault]]
name = "filter_slvt"
build = "python3 tests/faults/slvt_filter.py build/flow/run/6_final.def"
command = "make slvt-share"
says = "of the standard cells are SLVT, over 32%"
release = true

[[fault]]
name = "core_rows_cut"
build = "python3 tests/faults/cut_core_rows.py build/flow/run/6_final.def"
command = "make utilization"
says = "FAIL utilization: cells and macros take"
release = true

[[fault]]
name = "sram_moved"
build = "python3 tests/faults/move_sram.py build/flow/run/3_2_place.def"
command = "CHECK_DEF=build/flow/run/2_floorplan.def openroad -exit -no_init scripts/check_floorplan.tcl && CHECK_DEF=build/flow/run/3_2_place.def openroad -exit -no_init scripts/check_floorplan.tcl"
says = "MISS  9 SRAM columns"
release = true
needs = ["build/flow/run/2_floorplan.def", "build/flow/run/3_2_place.def"]

[[fault]]
name = "router_short"
build = "python3 tests/faults/router_short.py build/flow/run/6_final.drc.rpt"
command = "make check-flow"
says = "1 of 7 items fail: router DRC violations"
release = true

# NETLIST SIMULATION
[[fault]]
name = "scan_enable_low"
build = "python3 tests/faults/scan_enable_low.py build/flow/run/6_final.v"
command = "make scan-shift"
says = "SCAN SHIFT FAIL: 1 of 8 chains"
release = true
needs = ["build/flow/run/6_final.v"]

[[fault]]
name = "reset_pin_open"
build = "python3 tests/faults/reset_pin_open.py build/flow/run/6_final.v"
command = "make reset-four-state"
says = "RESET FOUR-STATE FAIL: 2 outputs unknown"
release = true
needs = ["build/flow/run/6_final.v"]

# GATE-LEVEL BENCH
[[fault]]
name = "latency_figure"
build = "python3 tests/faults/latency_figure.py build/netbench/net_6_final/full.log"
command = "make netlist-latency-check"
says = "the netlist latency differs from the RTL latency"
release = true

[[fault]]
name = "idle_from_full"
build = "bash tests/faults/idle_from_full.sh"
command = "make idle-power-check"
says = "of full load is over 15%"
release = true
needs = ["build/netbench/net_6_final/full.saif", "build/flow/run/6_final.def"]

# VIEW CHECKS
# Each fault damages one built view and runs its read-back comparison again
# on the files present (make views-recheck-*), which rebuilds nothing.

# A pin shape of the merged GDS reaches past the die
[[fault]]
name = "views_gds_pin_outside"
build = "$PYTHON_EXE tests/faults/views_gds_pin.py build/views/reedmace_lr.gds"
command = "make views-recheck-gds"
says = "reaches beyond the die"
release = true
needs = ["build/views/reedmace_lr.gds"]

# The abstract puts bnd_valid one track off the routed pin
[[fault]]
name = "views_lef_pin_moved"
build = "python3 tests/faults/views_lef_pin.py build/views/reedmace_lr.lef"
command = "make views-recheck-lef"
says = "bnd_valid: shape"
release = true

# The SS model lost the setup and hold checks of prm_valid
[[fault]]
name = "views_liberty_arcs_dropped"
build = "python3 tests/faults/views_liberty_arcs.py build/views/reedmace_lr.SS.lib"
command = "make views-recheck-ports"
says = "prm_valid has no timing arc or check"
release = true
needs = ["build/views/reedmace_lr.v", "build/views/reedmace_lr.SS.lib", "build/views/reedmace_lr.FF.lib"]

# The written func SDC lost the SRAM's derates, which only the figures cover
[[fault]]
name = "views_sdc_sram_derate_lost"
build = "python3 tests/faults/views_sdc_derate.py build/views/reedmace_lr.func.sdc"
command = "make views-recheck-sdc"
says = "func: fast max worst"
release = true
needs = ["build/flow/run/6_final.odb", "build/views/reedmace_lr.SS.spef", "build/views/reedmace_lr.FF.spef"]

# The SS model gives wb_valid's late clock-to-output 10 ps short
[[fault]]
name = "views_liberty_delay_short"
build = "python3 tests/faults/views_liberty_delay.py build/views/reedmace_lr.SS.lib"
command = "make views-recheck-timing"
says = "SS: wb_valid clock-to-output max from clk ("
release = true
needs = ["build/views/reedmace_lr.SS.lib", "build/views/reedmace_lr.FF.lib"]

# INTEGRATION NOTE
[[fault]]
name = "integration_route4"
patch = "tests/faults/integration_route4.patch"
command = "make views-recheck-note"
says = "the committed integration tables differ from the views"
release = true
needs = ["build/views/reedmace_lr.lef", "build/views/reedmace_lr.SS.lib", "build/views/reedmace_lr.FF.lib", "build/views/reedmace_lr.func.sdc"]
