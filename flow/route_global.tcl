set corners {slow SS fast FF}
source flow/setup.tcl
# High effort here took a trial on the tree of run route-4 from -35.8 to
# -15.2 ps, and closed the stream-port paths.
layout_effort high
read_db $run_dir/4_cts.odb
keep_port_buffers
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL ROUTE
global_route -congestion_report_file $run_dir/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# CLOCK TREE ON ROUTES
# Clock nets that detour round the crowded band between the SRAM rows spread
# the gated branches by up to 110 ps at FF, which scan shift paths between
# neighbouring flops cannot take. The tree is evened out on its routes first.
even_clock_tree
adopt_clock_tree $clock_skew
estimate_parasitics -global_routing

# REGISTER COPIES
# The repairs behind the tree rebuilt logic that took five registers of run
# route-3 over the sink limit. Those get copies before the repair on routes,
# and from here on no repair rebuilds logic, so that the count holds.
global_route -start_incremental
set keep_repeaters 1
source flow/register_copies.tcl
detailed_placement
check_placement
global_route -end_incremental
keep_register_sinks

# REPAIR
estimate_parasitics -global_routing
repair_design_rules
repair_timing -setup -skip_gate_cloning
aim_port_inputs
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
check_placement

# SRAM CLOCKS ON ROUTES
estimate_parasitics -global_routing
set sram_clock_moves {earlier}
source flow/sram_clocks.tcl
adopt_clock_tree $clock_skew
global_route -end_incremental

# ANTENNAS
# ASAP7's technology LEF states no antenna rules, so the check finds nothing
# to repair. It runs to show that.
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
write_stage 5_1_grt
