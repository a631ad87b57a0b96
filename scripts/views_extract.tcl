# One corner a session, so that each SPEF is extracted with only its own
# corner's libraries loaded.
set views $::env(VIEWS_DIR)
set view_corner $::env(VIEWS_CORNER)
set corners [list [dict get {SS slow FF fast} $view_corner] $view_corner]
source flow/setup.tcl
set_thread_count $::env(VIEWS_THREADS)
read_db $run_dir/6_final.odb

# EXTRACTION
# The platform's rules hold one process corner, so SS and FF differ only in
# the libraries that the session loaded.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/reedmace_lr.$view_corner.spef
