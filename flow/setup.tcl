source flow/settings.tcl
set_thread_count $threads

# LIBRARIES
# The first library sets the units (ps, fF); the SRAM's ns view goes last.
set lib_dir $platform/lib/NLDM
foreach vt $vt_list {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/$sram_master.lib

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
