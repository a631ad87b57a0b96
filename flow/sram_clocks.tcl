# Each SRAM's clock is set from the worst slacks of its own input and output
# paths, after the first setup repair behind the tree, so that both sides
# share the slack. Moving the clock by d takes d from one side and gives it
# to the other, so a move is kept only where the worse of the two sides gains.
# - Later: delay buffers at the clock pin, by half the gap. A buffer adds 40
#   to 60 ps, so smaller shifts are left out.
# - Earlier: the pin is hung one level up the tree, on the net ahead of the
#   buffer that drives it, and that buffer goes if nothing else is left on
#   it. In run signoff-1 the stripe stores were clocked 80 ps after the row
#   buffer registers that capture their reads, and their read paths failed
#   while their input paths had 20 to 40 ps in hand.
# The delay buffers are kept out of repair's reach. The script runs behind
# the tree with both moves, and again on the global routes with the earlier
# move alone, since the read paths through the crowded band between the SRAM
# rows show their detours only there.
if {![info exists sram_clock_moves]} { set sram_clock_moves {later earlier} }
proc clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc worst_slack_on {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

# The buffer that drives a clock pin's net, or NULL if it is no buffer.
proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other getIoType] eq "OUTPUT"} {
      set inst [$other getInst]
      set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
      if {$cell ne "NULL" && $cell ne "" && [$cell is_buffer]} { return $inst }
      return NULL
    }
  }
  return NULL
}

proc buffer_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach sram [get_cells -filter "ref_name == $sram_master"] {
  set name [get_full_name $sram]
  set clock_pin [get_pins $name/clk]
  set clock_iterm [[$block findInst $name] findITerm clk]
  set in_slack [worst_slack_on [get_pins -of_objects $sram -filter "direction == input"]]
  set out_slack [worst_slack_on [get_pins -of_objects $sram -filter "direction == output"]]
  set shift [expr {min($sram_clock_shift_max, ($out_slack - $in_slack) / 2)}]
  set start [clock_arrival $clock_pin]
  set count 0
  set levels 0
  if {$shift > $sram_clock_least_shift && "later" in $sram_clock_moves} {
    set box [$clock_iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    while {[clock_arrival $clock_pin] - $start < $shift - $sram_clock_least_shift / 2 && $count < 8} {
      set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $clock_pin] \
        -location [list $x $y] -buffer_name sram_clock_delay -net_name sram_clock_delay]
      set_dont_touch $buffer
      incr count
      estimate_parasitics -placement
    }
  } elseif {$shift < 0 && "earlier" in $sram_clock_moves} {
    # Up the tree one level at a time while the worse side gains.
    while {$levels < 2} {
      set driver [clock_driver $clock_iterm]
      if {$driver eq "NULL" || [$driver isDoNotTouch]} break
      set old_net [$clock_iterm getNet]
      set new_net [buffer_input_net $driver]
      if {$new_net eq "NULL"} break
      set before [clock_arrival $clock_pin]
      $clock_iterm disconnect
      $clock_iterm connect $new_net
      estimate_parasitics -placement
      set gain [expr {$before - [clock_arrival $clock_pin]}]
      set now [expr {min($in_slack - ($start - $before), $out_slack + ($start - $before))}]
      set next [expr {min($in_slack - ($start - $before) - $gain, $out_slack + ($start - $before) + $gain)}]
      if {$next < $now + $sram_clock_least_gain} {
        $clock_iterm disconnect
        $clock_iterm connect $old_net
        estimate_parasitics -placement
        break
      }
      # The buffer goes if the SRAM was all that it drove.
      set loads [lmap iterm [$old_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {![llength $loads]} {
        foreach iterm [$driver getITerms] { $iterm disconnect }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        estimate_parasitics -placement
      }
      incr levels
    }
  }
  set moved [expr {[clock_arrival $clock_pin] - $start}]
  puts [format "SRAM CLOCK %s: in %.1f out %.1f ps, aim %+.1f ps, %d delay buffers, %d levels up, moved %+.1f ps (arrival %.1f to %.1f)" \
    $name $in_slack $out_slack $shift $count $levels $moved $start [clock_arrival $clock_pin]]
}
