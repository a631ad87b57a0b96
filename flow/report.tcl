source flow/setup.tcl
source scripts/layout_figures.tcl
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
set census [vt_census]
puts $report [format "SLVT cells %d of %d (%.1f%%, limit 32%%)\n" [dict get $census slvt] [dict get $census cells] \
  [expr {100.0 * [dict get $census slvt] / [dict get $census cells]}]]

# STAGES
# The fill is the share of the period that the worst path of the stage uses.
set period [get_property [get_clocks clk] period]
set worst [stage_worst]
puts $report "stage  worst slack (ps)  fill  endpoint"
foreach number [lsort -integer [dict keys $worst]] {
  lassign [dict get $worst $number] slack endpoint
  puts $report [format "%5d  %16.1f  %3.0f%%  %s" $number $slack [expr {100 * ($period - $slack) / $period}] $endpoint]
}

# REGISTER FANOUT
source flow/fanout.tcl
set counts [register_sink_counts]
puts $report "\nregisters with the most sinks, through buffers and inverters (limit $max_sinks)"
foreach item [lrange $counts 0 9] { puts $report [format "%5d  %s" {*}$item] }
close $report
