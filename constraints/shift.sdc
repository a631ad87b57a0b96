set clk_period 5000
set pclk_period 5000
source constraints/clocks.sdc

# MODE
# Scan shift holds scan_en and test_mode at 1: every flop takes its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports {scan_en test_mode}]

source constraints/common.sdc
