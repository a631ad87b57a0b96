proc is_repeater {inst} {
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

proc signal_pins {inst direction} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} { lappend pins $iterm }
  }
  return $pins
}

# The cells that use the value at a load pin, followed through buffers and
# inverters.
proc pin_sinks {iterm} {
  set inst [$iterm getInst]
  if {![is_repeater $inst]} { return [list $iterm] }
  set net [[lindex [signal_pins $inst output] 0] getNet]
  if {$net eq "NULL"} { return {} }
  net_sinks $net
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks {*}[pin_sinks $iterm] }
  }
  return $sinks
}

# Output pins of the flip-flops that drive a net. Clock gates, whose outputs
# reach clock pins, are left to the clock tree.
proc register_outputs {} {
  set outputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    foreach iterm [signal_pins $inst output] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set clocks [lmap sink [net_sinks $net] { expr {[[$sink getMTerm] getSigType] eq "CLOCK" ? 1 : [continue]} }]
      if {![llength $clocks]} { lappend outputs $iterm }
    }
  }
  return $outputs
}
