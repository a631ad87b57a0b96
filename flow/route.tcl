set corners {slow SS fast FF}
source flow/setup.tcl
read_db $run_dir/5_1_grt.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_parasitics

# DETAILED ROUTE
detailed_route -output_drc $run_dir/5_2_route.drc.rpt -verbose 1
route_cleanup
check_antennas
write_stage 5_2_route
