source scripts/layout_check.tcl
source scripts/layout_figures.tcl

run_check "SLVT share" {
  load_layout
  set limit [setting CHECK_MAX_SLVT 32]

  set census [vt_census]
  dict with census {
    puts "standard cells $cells, of which $spares spares and $ties tie cells"
    dict for {type count} $aside { puts "aside $count of class $type" }
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "SLVT cells %d of %d (%.1f%%, limit %s%%)" $slvt $cells $share $limit]
  }

  if {$share > $limit} {
    list 0 [format "%.1f%% of the standard cells are SLVT, over %s%%" $share $limit]
  } else {
    list 1 [format "%.1f%% of the standard cells are SLVT, at most %s%%" $share $limit]
  }
}
