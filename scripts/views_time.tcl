# The block as integration times it: the routed netlist, one corner's
# libraries and SPEF, and a written SDC that must read without a message.
set views $::env(VIEWS_DIR)
set view_corner $::env(VIEWS_CORNER)
set sdc $::env(VIEWS_SDC)
set out $::env(VIEWS_OUT)

# NETLIST
# setup.tcl sets the flow's dont-use list, which needs a linked design, so
# the libraries come after the link.
source flow/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {SLVT SL LVT L RVT R} $vt]_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_verilog $views/reedmace_lr.v
link_design reedmace_lr
set corners [list [dict get {SS slow FF fast} $view_corner] $view_corner]
source flow/setup.tcl
set_thread_count $::env(VIEWS_THREADS)
read_spef $views/reedmace_lr.$view_corner.spef

# CONSTRAINTS
# Object queries are wrapped while the file is read, because one that
# matches nothing leaves no message under -quiet.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}
set empty {}
foreach query $queries {
  rename ::$query ::watched_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [uplevel 1 [list ::watched_QUERY {*}$args]]
    if {![llength $found]} { lappend ::empty "QUERY $args" }
    return $found
  }]
}
utl::redirectStringBegin
set failed [catch {read_sdc $sdc} error]
set messages [utl::redirectStringEnd]
foreach query $queries {
  rename ::$query {}
  rename ::watched_$query ::$query
}
read_spef $views/reedmace_lr.$view_corner.spef

set log [open $out.txt w]
puts $log "sdc $sdc"
puts $log "corner $view_corner"
if {$failed} { puts $log "fault read_sdc stopped: $error" }
foreach line [split $messages \n] {
  if {[regexp {^(\[(WARNING|ERROR|CRITICAL) |Warning: |Error: )} $line]} { puts $log "fault $line" }
}
foreach query $empty { puts $log "fault nothing matches $query" }
write_sdc -digits 4 $out.sdc

# FIGURES
puts $log [format "worst max %.3f" [worst_slack -max]]
puts $log [format "worst min %.3f" [worst_slack -min]]
puts $log [format "total max %.3f" [total_negative_slack -max]]
close $log

# PORT PATHS
# The setup and hold of one input, and the clock-to-output of one output
# from its clock (a reset port also reaches it, under a max delay),
# for the comparison with the Liberty model.
set input [get_ports $::env(VIEWS_INPUT)]
set output [get_ports $::env(VIEWS_OUTPUT)]
foreach side {max min} {
  report_checks -from $input -path_delay $side -format full_clock_expanded -fields {slew} -digits 3 \
    > $out.input_$side.rpt
  report_checks -from [all_clocks] -to $output -path_delay $side -format full_clock_expanded -fields {slew} -digits 3 \
    > $out.output_$side.rpt
}
