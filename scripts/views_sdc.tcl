# A mode's constraints are read once with both corners loaded, so that each
# port budget's reference register is the one nearest the mean clock arrival
# at every corner, and written back as plain SDC. The same session times
# the constraints for the read-back check (VIEWS_SDC_KIND view reads a
# written file and writes none).
set views $::env(VIEWS_DIR)
set sdc $::env(VIEWS_SDC)
set kind $::env(VIEWS_SDC_KIND)
set corners {slow SS fast FF}
source flow/setup.tcl
set_thread_count $::env(VIEWS_THREADS)
read_db $run_dir/6_final.odb

proc read_parasitics {} {
  global views
  foreach {corner tag} {slow SS fast FF} {
    read_spef -corner $corner $views/reedmace_lr.$tag.spef
  }
}

# CONSTRAINTS
# The source needs the wires before it is read, since its port budgets
# measure the tree. The SPEF is read again after the SDC, because a port load
# set after the parasitics is timed wrongly until then.
read_parasitics
if {$kind eq "source"} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $sdc
}
read_parasitics
if {$kind eq "source"} {
  write_sdc -digits 4 $::env(VIEWS_SDC_OUT)
}

# FIGURES
# Worst slacks at each corner, and each port's worst slack each way.
set figures [open $::env(VIEWS_FIGURES) w]
foreach corner {slow fast} {
  foreach side {max min} {
    puts $figures [format "%s %s worst %.3f" $corner $side [worst_slack -corner $corner -$side]]
  }
  puts $figures [format "%s max total %.3f" $corner [total_negative_slack -corner $corner -max]]
}
foreach port [concat [all_inputs] [all_outputs]] {
  puts $figures [format "port %s %s %s" [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $figures
