set corners {slow SS fast FF}
source flow/setup.tcl
read_db $run_dir/5_3_eco.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_parasitics

# FILL
# Fillers have only rails, so they can follow the route.
filler_placement $filler_masters
global_connect
check_placement

# CHECKS
detailed_route -check_only -output_drc $run_dir/6_final.drc.rpt
check_antennas

write_stage 6_final
write_verilog $run_dir/6_final.v
