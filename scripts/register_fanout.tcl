source scripts/layout_check.tcl
source scripts/layout_figures.tcl

run_check "register fanout" {
  load_layout
  source flow/fanout.tcl
  set limit [setting CHECK_MAX_SINKS $max_sinks]

  # COUNTED OUTPUTS
  # The scan chain's next flop is one of the sinks. Outputs that reach clock
  # pins are left to the clock tree, and those must all be clock gates, which
  # the timer does not take for registers.
  set counts [register_sink_counts]
  set registers {}
  foreach cell [all_registers -cells] { dict set registers [[sta::sta_to_db_inst $cell] getName] 1 }
  set counted {}
  foreach item $counts { dict set counted [lindex $item 1] 1 }
  set gates 0
  set hidden {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [dict exists $counted [$inst getName]]} continue
    set driving 0
    foreach iterm [signal_pins $inst output] { if {[$iterm getNet] ne "NULL"} { set driving 1 } }
    if {!$driving} continue
    if {[dict exists $registers [$inst getName]]} { lappend hidden [$inst getName] } else { incr gates }
  }
  puts "register outputs counted [llength $counts]"
  puts "clock-gate outputs to clock pins aside $gates"
  foreach name $hidden { puts "register reaching a clock pin, not counted: $name" }

  # SINKS
  set over [lmap item $counts { expr {[lindex $item 0] > $limit ? $item : [break]} }]
  foreach item [lrange $counts 0 [expr {max(4, min([llength $over], 20) - 1)}]] { puts [format "sinks %4d  %s" {*}$item] }
  if {[llength $over] > 20} { puts "and [expr {[llength $over] - 20}] more over the limit" }
  lassign [lindex $counts 0] most name
  puts "most sinks $most (limit $limit)"

  if {![llength $counts]} {
    list 0 "no register output found"
  } elseif {[llength $hidden]} {
    list 0 "registers that reach clock pins and were not counted: [llength $hidden]"
  } elseif {[llength $over]} {
    list 0 "register outputs over $limit sinks: [llength $over], most $most at $name"
  } else {
    list 1 "no register output reaches more than $limit sinks (most $most, at $name)"
  }
}
