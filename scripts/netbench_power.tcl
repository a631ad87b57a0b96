set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(NETBENCH_CORNER)
set out $::env(NETBENCH_OUT)

# LIBRARIES
# The first library sets the units (ps, fF), as the constraints expect.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAM has a typical view only. Its power is read but not counted.
read_liberty $lib_dir/fakeram_256x128.lib

# LAYOUT
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(NETBENCH_DEF)
read_sdc $::env(NETBENCH_SDC)

# CLOCKS
# A clock port that drives its registers directly has no tree yet, and its
# clock stays ideal. Propagating it would give one net with every clock pin
# on it a slew far beyond the tables.
set block [ord::get_db_block]
set tree yes
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set sinks [llength [$net getITerms]]
    puts "NETBENCH clock_root [get_full_name $source] $sinks"
    if {$sinks > 64} {
      set tree no
    }
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
  puts "NETBENCH clocks propagated"
} else {
  puts "NETBENCH clocks ideal"
}

# PARASITICS
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed > 0.9 * $signal_nets} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out.spef
  read_spef $out.spef
  puts "NETBENCH parasitics extracted $routed of $signal_nets nets routed"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts "NETBENCH parasitics estimated $routed of $signal_nets nets routed"
}

# ACTIVITY
read_saif -scope $::env(NETBENCH_SCOPE) $::env(NETBENCH_SAIF)
report_activity_annotation

# POWER
report_power
report_power -format json -digits 6 > $out.json
