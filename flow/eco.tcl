set corners {slow SS fast FF}
source flow/setup.tcl
read_db $run_dir/5_2_route.odb
keep_port_buffers
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_parasitics

# WRITEBACK READY PATHS
source flow/writeback_paths.tcl

# ECO
# Setup and hold are repaired on extracted parasitics of the routed design,
# and the touched nets are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
aim_port_inputs
repair_routed $eco_setup_margin $hold_margin
route_cleanup
check_antennas

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
write_stage 5_3_eco
