set corners {slow SS fast FF}
source flow/setup.tcl
layout_effort high
read_db $run_dir/3_2_place.odb
keep_port_buffers
read_sdc constraints/func.sdc
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# CLOCK NETS
# ASAP7's width tables allow no double-width wire on M5 to M7, so the clock
# rule doubles the spacing alone.
create_ndr -name clock_spacing -spacing [list M5:M7 $clock_ndr_spacing]

# CLOCK TREES
# The tree is about 500 ps deep with the library's own choice of buffers, and
# 5% OCV on that much latency costs port paths 75 ps. SLVT buffers shorten it.
clock_tree_synthesis -apply_ndr full -max_skew $clock_skew -buf_list $clock_buffers -root_buf $clock_root_buffer
assign_ndr -ndr clock_spacing -all_clocks

# CONSTRAINTS BEHIND THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Each SRAM's clock is set from the slacks left by setup repair. The tree
# with those edits is then taken as built, because repair leaves an edited
# tree alone, and its clock moves are what closes the port paths of run
# route-3. A second setup repair here was taken back in full in that run,
# so the paths that gave slack away wait for the repair on global routes.
repair_design_rules
repair_timing -setup -skip_gate_cloning
source flow/sram_clocks.tcl
adopt_clock_tree $clock_skew
aim_port_inputs
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_tns
report_worst_slack -min
write_stage 4_cts
