# One corner a session: with both loaded, the fast model took the slow
# clock-to-output. The SDC is the written functional one without its driving
# cells, because a driver on the clock port would be counted into every arc.
# Each gate input is timed by itself, as the cell tables give it, so that the
# model holds what a timer reads from the netlist (tools/timing_tables.tcl).
set views $::env(VIEWS_DIR)
set view_corner $::env(VIEWS_CORNER)
set corners [list [dict get {SS slow FF fast} $view_corner] $view_corner]
source flow/setup.tcl
source tools/timing_tables.tcl
set_thread_count $::env(VIEWS_THREADS)
read_db $run_dir/6_final.odb
time_by_tables

read_spef $views/reedmace_lr.$view_corner.spef
read_sdc $::env(VIEWS_SDC)
read_spef $views/reedmace_lr.$view_corner.spef

# MODEL
write_timing_model -library_name reedmace_lr_[string tolower $view_corner] -cell_name reedmace_lr \
  $views/reedmace_lr.$view_corner.lib
