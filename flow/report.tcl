source flow/setup.tcl
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "3_2_place"}]
read_db $run_dir/$stage.odb
read_sdc constraints/func.sdc
set_parasitics
estimate_parasitics -placement
set report [open $run_dir/$stage.timing.rpt w]

# SLACK
puts $report "worst setup slack [format %.1f [worst_slack -max]] ps, total [format %.1f [total_negative_slack -max]] ps"
with_output_to_variable ends { report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end }
with_output_to_variable paths { report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 }
puts $report $ends
puts $report $paths

# THRESHOLD VOLTAGES
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts $report [format "SLVT cells %d of %d (%.1f%%, limit 32%%)\n" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# STAGES
# Endpoints group by the pipeline stage in their register name (sN_). The
# fill is the share of the period that the worst path of the stage uses.
set period [get_property [get_clocks clk] period]
set worst {}
foreach pin [all_registers -data_pins] {
  if {![regexp {\.s([0-9]+)_} [get_full_name $pin] -> number]} continue
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack > 1e20} continue
  if {![dict exists $worst $number] || $slack < [lindex [dict get $worst $number] 0]} {
    dict set worst $number [list $slack [get_full_name $pin]]
  }
}
# Stage 3 ends at the banks' address pins, whose input latch is its register
foreach pin [get_pins -hierarchical *u_coeff_select*u_macro/addr_in*] {
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack > 1e20} continue
  if {![dict exists $worst 3] || $slack < [lindex [dict get $worst 3] 0]} {
    dict set worst 3 [list $slack [get_full_name $pin]]
  }
}
puts $report "stage  worst slack (ps)  fill  endpoint"
foreach number [lsort -integer [dict keys $worst]] {
  lassign [dict get $worst $number] slack endpoint
  puts $report [format "%5d  %16.1f  %3.0f%%  %s" $number $slack [expr {100 * ($period - $slack) / $period}] $endpoint]
}

# REGISTER FANOUT
source flow/fanout.tcl
set counts [lmap output [register_outputs] {
  list [llength [net_sinks [$output getNet]]] [[$output getInst] getName]
}]
set counts [lsort -integer -decreasing -index 0 $counts]
puts $report "\nregisters with the most sinks, through buffers and inverters (limit $max_sinks)"
foreach item [lrange $counts 0 9] { puts $report [format "%5d  %s" {*}$item] }
close $report
