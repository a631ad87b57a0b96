set clk_period 680
set pclk_period 10000
source constraints/clocks.sdc

# MODE
# In functional use scan_en and test_mode are held at 0.
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Idle closes the root clock gate while both clocks run. The gate's enable is
# left free, because held at 0 it would stop the clock of every register
# behind it and leave them unconstrained. Timed as open, the gate covers the
# paths of idle with those of the gated domain.

source constraints/common.sdc
