# SETTINGS
proc setting {variable default} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} { return $default }
  set value $::env($variable)
  if {[string is double -strict $default] && ![string is double -strict $value]} {
    error "$variable is '$value', not a number"
  }
  if {$default ne "" && $value ne $default} { puts "$variable = $value (default $default)" }
  return $value
}

set work [setting CHECK_WORK build/layoutchecks]
file mkdir $work

# LAYOUT
# setup.tcl reads the Liberty and sets the flow's own dont-use list, which
# needs a linked design, so it is read after the DEF. It also sets the flow's
# thread count, which the check then takes back to its own.
proc load_layout {} {
  uplevel #0 {
    source flow/settings.tcl
    set layout [setting CHECK_DEF ""]
    if {$layout eq ""} { error "CHECK_DEF names no layout" }
    if {![file readable $layout]} { error "no layout at $layout" }
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
      read_lef $platform/lef/asap7sc7p5t_28_[string map {SLVT SL LVT L RVT R} $vt]_1x_220121a.lef
    }
    read_lef $platform/lef/$sram_master.lef
    read_def $layout
    if {![info exists ::env(FLOW_RUN)]} { set ::env(FLOW_RUN) $work }
    source flow/setup.tcl
    set_thread_count [setting CHECK_THREADS 4]
    puts "layout $layout"
  }
}

# Signal nets of two or more pins, those among them that carry routing, and
# the names of the rest.
proc routed_nets {} {
  set total 0
  set routed 0
  set bare {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr total
    if {[$net getWire] ne "NULL"} { incr routed } else { lappend bare [$net getName] }
  }
  list $routed $total $bare
}

# CONSTRAINTS
# The object queries are wrapped while a mode's SDC is read, because one
# that matches nothing under -quiet leaves no message and most commands take
# its empty result without a word. The faults (each warning or error and each
# empty query) are returned and kept in ::constraint_faults by mode.
set object_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks}

proc read_constraints {mode} {
  global object_queries
  set ::empty_queries {}
  foreach query $object_queries {
    rename ::$query ::unwatched_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [uplevel 1 [list ::unwatched_QUERY {*}$args]]
      if {![llength $found]} { lappend ::empty_queries "QUERY $args ([file tail [info script]])" }
      return $found
    }]
  }
  utl::redirectStringBegin
  try {
    read_sdc [setting CHECK_SDC_DIR constraints]/$mode.sdc
  } finally {
    set messages [utl::redirectStringEnd]
    foreach query $object_queries {
      rename ::$query {}
      rename ::unwatched_$query ::$query
    }
    puts -nonewline $messages
  }
  set faults {}
  foreach line [split $messages \n] {
    if {[regexp {^(\[(WARNING|ERROR|CRITICAL) |Warning: |Error: )} $line]} { lappend faults $line }
  }
  foreach query $::empty_queries { lappend faults "nothing matches $query" }
  set ::constraint_faults($mode) $faults
  return $faults
}

# TIMING
# A routed layout is extracted with the platform's rules and timed with
# propagated clocks. Estimates from placement are taken only when asked for.
proc time_layout {} {
  global platform work layout
  set parasitics [setting CHECK_PARASITICS extracted]
  switch -- $parasitics {
    extracted {
      lassign [routed_nets] routed total
      if {$routed < $total} {
        error "[expr {$total - $routed}] of $total signal nets carry no routing, so nothing can be extracted (PARASITICS=placement estimates them)"
      }
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform/rcx_patterns.rules
      set spef $work/[file rootname [file tail $layout]].spef
      write_spef $spef

      # The port budgets count from the tree's mean arrival once it is built.
      # The SPEF is read again after the SDC, because a port load set after
      # extraction is timed wrongly until then.
      set ::clock_tree_built 1
      read_constraints func
      read_spef $spef
      set_propagated_clock [all_clocks]
      puts "parasitics extracted with rcx_patterns.rules ($spef), clocks propagated, SS, func"
    }
    placement {
      read_constraints func
      set_parasitics
      estimate_parasitics -placement
      puts "parasitics estimated from placement (PARASITICS=placement), clocks ideal, SS, func"
    }
    default { error "PARASITICS is '$parasitics'; it takes extracted or placement" }
  }
}

# VERDICT
proc peak_memory {} {
  set status [open /proc/self/status]
  set text [read $status]
  close $status
  if {![regexp {VmHWM:\s+([0-9]+) kB} $text -> kilobytes]} { return unknown }
  format "%.2f GB" [expr {$kilobytes / 1048576.0}]
}

# The body returns {ok summary}. A body that cannot finish fails.
proc run_check {name body} {
  set start [clock seconds]
  if {[catch {uplevel #0 $body} result]} {
    puts "FAIL $name: could not run: $result"
    exit 1
  }
  lassign $result ok summary
  puts "run time [expr {[clock seconds] - $start}] s, peak memory [peak_memory]"
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $summary"
  exit [expr {$ok ? 0 : 1}]
}
