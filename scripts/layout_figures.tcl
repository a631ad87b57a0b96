# PIPELINE STAGES
# Endpoints group by the pipeline stage in their register name (sN_). Stage 3
# ends at the banks' address pins, whose input latch is its register. The
# result is a dict of stage number to {worst setup slack, endpoint}.
proc stage_worst {} {
  set worst {}
  foreach pin [all_registers -data_pins] {
    if {[regexp {\.s([0-9]+)_} [get_full_name $pin] -> number]} { keep_worst worst $number $pin }
  }
  foreach pin [get_pins -hierarchical *u_coeff_select*u_macro/addr_in*] { keep_worst worst 3 $pin }
  return $worst
}

proc keep_worst {name number pin} {
  upvar $name worst
  set slack [get_property $pin slack_max]
  if {$slack eq "INF" || $slack > 1e20} return
  if {![dict exists $worst $number] || $slack < [lindex [dict get $worst $number] 0]} {
    dict set worst $number [list $slack [get_full_name $pin]]
  }
}

# THRESHOLD VOLTAGES
# Every instance counts as a standard cell, spares and tie cells included,
# except taps (CORE WELLTAP), fill and decap (CORE SPACER in ASAP7) and
# macros, which are counted apart by class.
proc vt_census {} {
  set census {cells 0 slvt 0 spares 0 ties 0}
  set aside {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
    if {$type in {BLOCK CORE_WELLTAP CORE_SPACER}} {
      dict incr aside $type
      continue
    }
    dict incr census cells
    if {[string match *_SL [$master getName]]} { dict incr census slvt }
    if {[string match spare_* [$inst getName]]} { dict incr census spares }
    if {$type in {CORE_TIEHIGH CORE_TIELOW}} { dict incr census ties }
  }
  dict set census aside $aside
  return $census
}

# REGISTER FANOUT
# Sinks of each register output, counted through buffers and inverters by
# flow/fanout.tcl, most first, as {count register}.
proc register_sink_counts {} {
  set counts [lmap output [register_outputs] {
    list [llength [net_sinks [$output getNet]]] [[$output getInst] getName]
  }]
  lsort -integer -decreasing -index 0 $counts
}
