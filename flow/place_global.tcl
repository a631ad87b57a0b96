source flow/setup.tcl
read_db $run_dir/2_floorplan.odb
keep_port_buffers
read_sdc constraints/func.sdc
set_parasitics

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# REGISTER COPIES AND SCAN CHAINS
source flow/register_copies.tcl
source flow/scan_stitch.tcl

# SPARE CELLS
source flow/spares.tcl

# PORT BUFFERS
buffer_ports

# PLACEMENT OF THE NEW CELLS
global_placement -incremental -timing_driven -density $place_density
write_stage 3_1_global
