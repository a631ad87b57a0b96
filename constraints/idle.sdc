set clk_period 680
set pclk_period 10000
source constraints/clocks.sdc

# MODE
# In functional use scan_en and test_mode are held at 0.
set_case_analysis 0 [get_ports {scan_en test_mode}]
# Idle closes the root clock gate while both clocks run, so only the ungated
# main-domain logic and the APB domain switch.
set_case_analysis 0 [get_pins u_root_gate.u_icg/ENA]

source constraints/common.sdc
