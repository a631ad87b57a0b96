# Worst slack of each interface's port paths on the routed layout, at one
# corner, with the parasitics that sign-off extracted (PORT_SPEF). Used to
# judge layout trials before a whole sign-off run; sign-off's own tables
# (scripts/port_slack.py) give the figures of record. Environment:
# FLOW_RUN, PORT_CORNER (SS or FF), PORT_SPEF, PORT_MODE (func or idle).
set port_corner $::env(PORT_CORNER)
set corners [list [dict get {SS slow FF fast} $port_corner] $port_corner]
source flow/setup.tcl
read_db $run_dir/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/$::env(PORT_MODE).sdc
set_propagated_clock [all_clocks]
set_parasitics
read_spef $::env(PORT_SPEF)
set delay [dict get {SS max FF min} $port_corner]

proc worst {args} {
  global delay
  set paths [find_timing_paths {*}$args -group_path_count 1 -path_delay $delay]
  if {![llength $paths]} { return {} }
  set path [lindex $paths 0]
  list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

foreach group {cdef_* bnd_* prm_* wb_* apb_*} {
  foreach dir {input output} {
    set ports [get_ports -quiet $group -filter "direction == $dir"]
    if {![llength $ports]} continue
    if {$dir eq "input"} { set found [worst -from $ports] } else { set found [worst -to $ports] }
    if {![llength $found]} { puts "PORT $group $dir: no path"; exit 1 }
    lassign $found slack from to
    puts [format "PORT %-5s %-4s %-7s %-6s %s %9s  %s -> %s" $::env(PORT_MODE) $port_corner $group $dir \
      [dict get {max setup min hold} $delay] $slack $from $to]
  }
}
report_worst_slack -$delay -digits 1
