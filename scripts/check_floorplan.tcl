# Holds a floorplan or placed DEF of the flow to the floorplan and scan
# targets, and exits 1 on any miss.
source flow/settings.tcl
set layout $::env(CHECK_DEF)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_list {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {SLVT SL LVT L RVT R} $vt]_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_def $layout

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set misses 0
proc check {ok text} {
  global misses
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "MISS  $text"
    incr misses
  }
}
proc um {value} { global dbu; expr {$value / $dbu} }

# OUTLINE AND UTILIZATION
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
check [expr {abs($ratio - $aspect_ratio) <= 0.05}] [format "core %.2f x %.2f um, aspect ratio %.3f (target %.2f)" \
  $core_width $core_height $ratio $aspect_ratio]
set placed 0
set area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} { lappend srams $inst } elseif {[$inst isPlaced]} { incr placed }
}
set utilization [expr {100 * $area / ($core_width * $core_height)}]
if {!$placed} {
  check [expr {abs($utilization - 100 * $utilization_target) <= 2}] \
    [format "floorplan utilization %.1f%% (target %.0f%% +/- 2)" $utilization [expr {100 * $utilization_target}]]
} else {
  puts [format "note  placed utilization %.1f%%" $utilization]
}

# SRAM COLUMNS
check [expr {[llength $srams] == 16}] "[llength $srams] SRAMs"
set columns {}
foreach inst $srams {
  dict lappend columns [expr {round([um [[$inst getBBox] xMin]] * 10)}] $inst
}
set column_x [lsort -integer [dict keys $columns]]
check [expr {[llength $column_x] == 8}] "[llength $column_x] SRAM columns"
set index 0
set expected {}
foreach {group pattern count} $sram_groups { lappend expected {*}[lrepeat $count $pattern] }
foreach x $column_x {
  set members [dict get $columns $x]
  set orient [expr {$index % 2 ? "R0" : "MY"}]
  set pattern [lindex $expected $index]
  set north 0
  set south 0
  foreach inst $members {
    set box [$inst getBBox]
    if {[$box yMax] >= [$core yMax] - 2.2 * $dbu} { incr north }
    if {[$box yMin] <= [$core yMin] + 2.2 * $dbu} { incr south }
    check [expr {[$inst getOrient] eq $orient}] "[$inst getName] orientation [$inst getOrient] (column $index wants $orient)"
    check [string match $pattern [$inst getName]] "[$inst getName] in column $index of $pattern"
  }
  check [expr {[llength $members] == 2 && $north == 1 && $south == 1}] "column $index holds one north and one south SRAM"
  incr index
}
for {set pair 0} {$pair < [llength $column_x] / 2} {incr pair} {
  set west [lindex [dict get $columns [lindex $column_x [expr {2 * $pair}]]] 0]
  set east [lindex [dict get $columns [lindex $column_x [expr {2 * $pair + 1}]]] 0]
  set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  check [expr {abs($channel - $channel_width) <= 0.5}] [format "channel of pair %d %.2f um (target %.1f)" $pair $channel $channel_width]
}

# KEEP-OUTS
set soft 0
foreach blockage [$block getBlockages] { if {[$blockage isSoft]} { incr soft } }
check [expr {$soft >= [llength $column_x]}] "$soft soft blockages at the channel mouths"
set closest 1e9
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $srams {
    set macro [$inst getBBox]
    if {[$box xMax] <= [$macro xMin] || [$box xMin] >= [$macro xMax]} {
      set gap_x [expr {max([$macro xMin] - [$box xMax], [$box xMin] - [$macro xMax])}]
    } else { set gap_x -1 }
    if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} {
      set gap_y [expr {max([$macro yMin] - [$box yMax], [$box yMin] - [$macro yMax])}]
    } else { set gap_y -1 }
    set closest [expr {min($closest, max($gap_x, $gap_y))}]
  }
}
check [expr {[um $closest] >= $macro_halo - 0.01}] [format "rows keep %.2f um from the SRAMs (halo %.2f)" [um $closest] $macro_halo]

# PINS
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set side ""
  if {[$box xMin] <= [$die xMin]} { set side left }
  if {[$box xMax] >= [$die xMax]} { set side right }
  if {[$box yMin] <= [$die yMin]} { set side bottom }
  if {[$box yMax] >= [$die yMax]} { set side top }
  set wanted ""
  foreach {edge patterns} $pin_sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $edge } }
  }
  if {$side ne $wanted} { check 0 "pin $name on the $side edge (wants $wanted)" } else { incr pins_ok }
}
check 1 "[incr pins_ok 0] pins on the edges of their prefixes"

# ROUTING LAYERS
set signal_top [lindex [split $signal_layers -] 1]
set top_level [[[$block getTech] findLayer $signal_top] getRoutingLevel]
check [expr {$top_level <= 7 && [lsearch $supply_layers M8] >= 0 && [lsearch $supply_layers M9] >= 0}] \
  "signals on $signal_layers, M8 and M9 for supply"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set supply_seen [[$box getTechLayer] getName] 1 }
    }
  }
}
check [expr {[dict exists $supply_seen M8] && [dict exists $supply_seen M9]}] \
  "supply straps on [lsort [dict keys $supply_seen]]"

# SCAN CHAINS
# The load pins and ports that a net reaches through buffers and inverters,
# the cells of one input and one output.
proc follow {net} {
  set pins {}
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set inputs 0
    set outputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      if {[$mterm getIoType] eq "INPUT"} { incr inputs } elseif {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    if {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [follow [$output getNet]] more_pins more_ports
          lappend pins {*}$more_pins
          lappend ports {*}$more_ports
        }
      }
    } else {
      lappend pins $iterm
    }
  }
  list $pins $ports
}

if {$placed} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match $scan_cells [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
  }
  set chains 0
  set expected_chains [tcl::mathop::+ {*}[dict values $scan_chains]]
  for {set chain 0} {$chain < $expected_chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set last ""
    while 1 {
      lassign [follow $net] pins ports
      set next [lmap pin $pins { if {[[$pin getMTerm] getName] eq "SI"} { $pin getInst } else continue }]
      if {[llength $next] != 1} break
      set next [lindex $next 0]
      dict set flops [$next getName] 1
      incr length
      set last [$next getName]
      set net [[$next findITerm QN] getNet]
    }
    set ends [expr {"scan_out\[$chain\]" in $ports}]
    set bad_end [llength [lmap pattern $scan_keep_out { if {[string match $pattern $last]} { set pattern } else continue }]]
    check [expr {$length > 0 && $ends && !$bad_end}] "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
    if {$length > 0 && $ends} { incr chains }
  }
  check [expr {$chains == $expected_chains}] "$chains scan chains (target $expected_chains)"
  set loose [llength [lmap {name seen} $flops { if {!$seen} { set name } else continue }]]
  check [expr {$loose == 0}] "$loose scan flops outside every chain"
  if {$loose} { puts "      such as [lrange [lmap {name seen} $flops { if {!$seen} { set name } else continue }] 0 4]" }
}

puts "$misses misses in $layout"
exit [expr {$misses > 0}]
