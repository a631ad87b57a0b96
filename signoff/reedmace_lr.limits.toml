kind = "block"
kit = "asap7"
cells = 160000                 # twice the planned 80,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 1.5 }

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "idle"]
period_ns = 0.68
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "pclk"
modes = ["func", "idle"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# PORTS
[[timing.port]]
name = "cdef_*"
modes = ["func", "idle"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]

[[timing.port]]
name = "bnd_*"
modes = ["func", "idle"]
input_ns = [0.0, 0.272]
output_ns = [0.0, 0.272]

[[timing.port]]
name = "wb_*"
modes = ["func", "idle"]
input_ns = [0.0, 0.306]
output_ns = [0.0, 0.306]

[[timing.port]]
name = "prm_*"
modes = ["func", "idle"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "apb_*"
modes = ["func", "idle"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# GOALS
[[goal]]
figure = "superblock_cycles_x_lanes"
value = "bench_sb_cycles * bench_lanes"
max = 6758

[[goal]]
figure = "bench_latency"
max = 15

# Outline fixed at RTL freeze: 62% starting utilization of the frozen netlist
# (core 68,506 um2 at about 1.6:1, die 334.7 x 211.7 um = 70,848 um2), about 1% either way
[[goal]]
figure = "die_area_um2"
min = 70000
max = 71600
