source flow/setup.tcl
read_db $run_dir/3_1_global.odb
keep_port_buffers
read_sdc constraints/func.sdc
set_parasitics
estimate_parasitics -placement

# DESIGN RULES
repair_design_rules
detailed_placement

# TIMING
# A few paths miss by more than repair can mend, and repair would stop at
# them. It closes every other end that can meet. Gate copies would take
# registers over the sink limit again.
estimate_parasitics -placement
close_reachable_ends
repair_timing -setup -skip_gate_cloning

# REGISTER COPIES
# Logic that timing repair rebuilds can take a few registers over the sink
# limit again. Those get copies that keep the repair's buffers.
set keep_repeaters 1
source flow/register_copies.tcl
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_stage 3_2_place
