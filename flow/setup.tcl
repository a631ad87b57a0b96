source flow/settings.tcl
source tools/layout.tcl
set_thread_count $threads

# LIBRARIES
# The first library sets the units (ps, fF); the SRAM's ns view goes last.
# Stages up to placement read SS alone. From the clock tree on, a stage sets
# corners to {slow SS fast FF} before this file, for hold at FF. The SRAM has
# one view, read in both.
set lib_dir $platform/lib/NLDM
if {![info exists corners]} { set corners {slow SS} }
set corner_flag {}
if {[dict size $corners] > 1} { define_corners {*}[dict keys $corners] }
foreach {corner tag} $corners {
  if {[dict size $corners] > 1} { set corner_flag [list -corner $corner] }
  foreach vt $vt_list {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty {*}$corner_flag [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*.lib.gz]] 0]
    }
    read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty {*}$corner_flag $lib_dir/$sram_master.lib
}

proc read_physical {} {
  global platform vt_list sram_master
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_list {
    set tag [string map {SLVT SL LVT L RVT R} $vt]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform/lef/$sram_master.lef
}

proc write_stage {name} {
  global run_dir
  write_db $run_dir/$name.odb
  write_def $run_dir/$name.def
}

# The paths from the stream and parameter inputs are timed port_aim short of
# the period for hold repair, which breaks no setup check, so that it leaves
# that slack in hand on them, and for the routed repair, which also works for
# it. It is set just before these repairs: the clock tree, its edits and the
# setup repairs before them time the SDC alone, as does the final report.
# The outputs already have more than the aim.
proc aim_port_inputs {} {
  global port_aim port_aim_inputs
  set period [get_property [get_clocks clk] period]
  set inputs [get_ports $port_aim_inputs -filter "direction == input"]
  # Ending at registers leaves out the unused parameter bits, which would
  # be ends of their own.
  set_max_delay [expr {$period - $port_aim}] -from $inputs -to [all_registers]
}

proc set_parasitics {} {
  global platform
  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
  # Clock wires go on M5 to M7, nearer M5's 19 ohm/um than the platform's mean.
  set_wire_rc -clock -layer M5
}

set run_dir $::env(FLOW_RUN)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DHL* DLL* *DC_ASAP7*}

# scan_en and test_mode are constant under case analysis in every mode, and
# design-rule repair passes constant nets by. It runs with the case analysis
# lifted, so that the scan enable and clock-gate test enable trees are
# buffered for slew too.
proc repair_design_rules {} {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design
  set_case_analysis 0 $test_ports
}
