# Arguments: TOP FILELIST SDC OUT_DIR VT_LIST THREADS
lassign $argv top file_list sdc_file out_dir vt_list threads

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# LIBRARIES
# The first file sets the time unit (ps), so the SRAM's ns view goes last.
foreach vt $vt_list {
  set tag [string map {LVT L RVT R SLVT SL} $vt]
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  set tag [string map {LVT L RVT R SLVT SL} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# CELL CHOICE
# Every flop is DFFHQNx1, the one flop with a scan twin of the same pins
# (SDFHx1), so that layout can swap it in place. The small xp cells are
# barred as on the platform, for pin access. The full adder cell is barred
# too: chains of it made the lanes' sums 60 to 120 ps slower than gates do.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*
  DFFL* DHL* DLL* *DC_ASAP7* FAx1*}

# DESIGN
set files {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend files $line }
}
close $list
read_rtl -top $top {*}$files

# REGISTERS
# Registers keep their names and polarity, and constant or equal ones stay,
# so that the sign-off comparison with the RTL pairs every register.
# UNITS
# Modules stay as groups of cells, with logic optimised across their borders,
# so that every cell of the flat netlist names its unit.
set_keep_hierarchy -all -across

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

source $platform/setRC.tcl
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers once the
# tree is built, so the tree's depth must not shorten outputs or lengthen
# inputs here. A zero latency ends the estimate of the tree.
set_clock_latency 0 [all_clocks]

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort high -stages $out_dir/stages

file mkdir $out_dir
write_netlist -flat -paths $out_dir/synth.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_register_record $out_dir/registers.tsv
