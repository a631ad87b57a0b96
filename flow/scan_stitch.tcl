# Chains are stitched by place after global placement, each within one clock
# domain. A domain's scan flops are cut into strips from west to east, one a
# chain, and each chain runs north up the west half of its strip and back
# south down the east half, so that it starts and ends near its south-edge
# pins. Strips take the scan pins in the same west-to-east order.
source flow/fanout.tcl
set block [ord::get_db_block]
set band_height [expr {5 * [$block getDefUnits]}]

# The clock port behind a clock pin, through clock gates and repeaters.
proc clock_root {net} {
  while 1 {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [lindex [signal_pins $inst input] 0]}]
    set net [$input getNet]
    if {$net eq "NULL"} { return "" }
  }
}

# Removes a net that nothing reads, with the cells that only drive it.
proc drop_unread {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} return }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach input [signal_pins $inst input] { if {[$input getNet] ne "NULL"} { lappend inputs [$input getNet] } }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { drop_unread $input }
}

proc snake {flops upward} {
  global band_height
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {$y / $band_height}]
    if {!$upward} { set band [expr {-$band}] }
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match $scan_cells [[$inst getMaster] getName]]} continue
  dict lappend domains [clock_root [[$inst findITerm CLK] getNet]] $inst
}

set index 0
foreach {clock count} $scan_chains {
  set flops [lmap flop [dict get $domains $clock] { list [lindex [$flop getLocation] 0] $flop }]
  set flops [lmap item [lsort -integer -index 0 $flops] { lindex $item 1 }]
  puts "SCAN domain $clock: [llength $flops] flops in $count chains"
  set pins {}
  for {set chain $index} {$chain < $index + $count} {incr chain} {
    set pin [$block findBTerm scan_in\[$chain\]]
    lappend pins [list [[$pin getBBox] xMin] $chain]
  }
  set pins [lsort -integer -index 0 $pins]
  set size [expr {([llength $flops] + $count - 1) / $count}]
  foreach pin $pins {
    set chain [lindex $pin 1]
    set strip [lrange $flops 0 $size-1]
    set flops [lrange $flops $size end]
    set half [expr {[llength $strip] / 2}]
    set order [concat [snake [lrange $strip 0 $half-1] 1] [snake [lrange $strip $half end] 0]]

    # scan_in feeds the first flop, and each flop's output the next one's SI.
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$output getNet]
    }

    # scan_out leaves its constant driver for the last flop's output.
    set port [$block findBTerm scan_out\[$chain\]]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    drop_unread $tied
    puts "SCAN chain $chain on $clock: [llength $order] flops"
  }
  incr index $count
}
