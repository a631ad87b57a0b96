# Run from eco.tcl on the routed layout of route-7, before its repair. On that
# layout wb_ready's worst path at SS counts from a clock arrival of 347.4 ps
# and its slice register captures at 281.6 ps (route-6: 366.0 and 311.6 ps),
# and after repair wb_ready's paths into the slice missed the port aim by
# 6.4 ps.
global_route -start_incremental
set block [ord::get_db_block]

# SELECT BUFFER
# rebuffer5790 drives 33 of the slice's multiplexers. A second buffer takes
# the upper half of them by location.
set select_buffer [$block findInst rebuffer5790]
if {$select_buffer eq "NULL"} {
  error "writeback_paths: rebuffer5790 is not in this layout"
}
set select_source [[$select_buffer findITerm A] getNet]
set select_net [[$select_buffer findITerm Y] getNet]
set select_loads {}
foreach iterm [$select_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend select_loads [list [lindex [$iterm getAvgXY] 2] $iterm]
  }
}
set select_loads [lsort -real -index 0 $select_loads]
set moved_loads [lrange $select_loads [expr {[llength $select_loads] / 2}] end]

set select_twin [odb::dbInst_create $block [$select_buffer getMaster] slice_select_twin]
set select_twin_net [odb::dbNet_create $block slice_select_twin_net]
[$select_twin findITerm A] connect $select_source
[$select_twin findITerm Y] connect $select_twin_net
set sum_x 0
set sum_y 0
foreach entry $moved_loads {
  set iterm [lindex $entry 1]
  set box [[$iterm getInst] getBBox]
  incr sum_x [$box xMin]
  incr sum_y [$box yMin]
  $iterm disconnect
  $iterm connect $select_twin_net
}
$select_twin setLocation [expr {$sum_x / [llength $moved_loads]}] [expr {$sum_y / [llength $moved_loads]}]
$select_twin setPlacementStatus PLACED
global_connect
puts "writeback_paths: [llength $moved_loads] of [llength $select_loads] select loads moved to slice_select_twin"

# LEAF CLOCK BUFFERS
# Each leaf buffer ahead of the slice's registers becomes one size weaker,
# which delays them by about 10 ps at SS. Their clock pins then see about
# 40 ps of slew at SS.
set weaker_buffers {
  BUFx16f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
  BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
}
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match u_output.u_slice.* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} continue
  set leaf [[[$clock_pin getNet] getFirstOutput] getInst]
  if {[lsearch -exact $leaf_buffers $leaf] < 0} {
    lappend leaf_buffers $leaf
  }
}
foreach leaf $leaf_buffers {
  set master [[$leaf getMaster] getName]
  if {![dict exists $weaker_buffers $master]} {
    error "writeback_paths: leaf buffer [$leaf getName] is a $master"
  }
  $leaf swapMaster [[ord::get_db] findMaster [dict get $weaker_buffers $master]]
  puts "writeback_paths: [$leaf getName] $master to [dict get $weaker_buffers $master]"
}

detailed_placement
global_route -end_incremental
detailed_route -verbose 1
