include = "signoff/reedmace_lr.limits.toml"
design = "design.json"

# The layout stage to judge; the routed one unless named on the command line
# (-D stage=3_2_place), as for checks of the netlist before routing.
[vars]
stage = "6_final"

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/run/$stage.def"
gds = "build/flow/run/6_final.gds"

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

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# CROSSINGS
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
from = ["u_apb_regs.*"]
to = ["u_apb_regs.u_main.u_sync_*"]
reason = "APB reset, RUN and the commit and bank-load requests, each a level held until acknowledged, enter clk through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_main.*"]
to = ["u_apb_regs.u_sync_*"]
reason = "acknowledges, main reset, status levels, error bits, the committed configuration and the Gray-coded superblock count enter pclk through two-stage synchronizers"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_en tree are added at placement; in functional use scan_en and test_mode are 0"
