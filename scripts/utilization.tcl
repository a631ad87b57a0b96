source scripts/layout_check.tcl

run_check "utilization" {
  load_layout

  # Sized for 62%, the core held 64.3% after placement and 66.7% after the
  # clock tree and hold repair. 70% leaves routing repair its margin, and a
  # layout past it has outgrown the floorplan.
  set limit [setting CHECK_MAX_UTILIZATION 70]

  # AREAS BY CLASS
  # Cells and macros count. Taps, fill and decap are left out, as at the
  # floorplan.
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDefUnits])}]
  set areas {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [expr {[$master isBlock] ? "BLOCK" : [$master getType]}]
    if {![dict exists $areas $type]} { dict set areas $type 0.0 }
    dict set areas $type [expr {[dict get $areas $type] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  set used 0.0
  dict for {type area} $areas {
    set counted [expr {$type ni {CORE_WELLTAP CORE_SPACER}}]
    if {$counted} { set used [expr {$used + $area}] }
    puts [format "%-8s %-14s %10.1f um2" [expr {$counted ? "counted" : "aside"}] $type $area]
  }

  # CORE
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
  puts [format "core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]
  set utilization [expr {100 * $used / $core_area}]
  puts [format "utilization %.1f%% (%.1f um2 of cells and macros, limit %s%%)" $utilization $used $limit]

  if {$utilization > $limit} {
    list 0 [format "cells and macros take %.1f%% of the core, over %s%%" $utilization $limit]
  } else {
    list 1 [format "cells and macros take %.1f%% of the core, at most %s%%" $utilization $limit]
  }
}
