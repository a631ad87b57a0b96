# The tree builder clocks the SRAMs about 80 ps ahead of their registers. Each
# SRAM's clock is moved later by delay buffers at its pin, by half the gap
# between the worst slacks on its output and input paths, so that both sides
# share the slack. A buffer adds 40 to 60 ps, so smaller shifts are left
# out. The buffers are kept out of repair's reach.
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

set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach sram [get_cells -filter "ref_name == $sram_master"] {
  set name [get_full_name $sram]
  set clock_pin [get_pins $name/clk]
  set in_slack [worst_slack_on [get_pins -of_objects $sram -filter "direction == input"]]
  set out_slack [worst_slack_on [get_pins -of_objects $sram -filter "direction == output"]]
  set shift [expr {min($sram_clock_shift_max, ($out_slack - $in_slack) / 2)}]
  set start [clock_arrival $clock_pin]
  set count 0
  if {$shift > $sram_clock_least_shift} {
    set box [[[$block findInst $name] findITerm clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    while {[clock_arrival $clock_pin] - $start < $shift - $sram_clock_least_shift / 2 && $count < 8} {
      set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $clock_pin] \
        -location [list $x $y] -buffer_name sram_clock_delay -net_name sram_clock_delay]
      set_dont_touch $buffer
      incr count
      estimate_parasitics -placement
    }
  }
  puts [format "SRAM CLOCK %s: in %.1f out %.1f ps, shift %.1f ps by %d buffers (arrival %.1f to %.1f)" \
    $name $in_slack $out_slack [expr {max(0, $shift)}] $count $start [clock_arrival $clock_pin]]
}
