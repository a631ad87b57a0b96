source scripts/layout_check.tcl

set mode [setting CHECK_MODE ""]
set side_modes {idle shift}

# UNCONSTRAINED ENDPOINTS
# A line of check_setup that is neither the count nor an endpoint stops the
# check.
proc unconstrained_endpoints {} {
  set clean [with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }]
  if {$clean ni {0 1}} { error "check_setup: $clean" }
  set told 0
  set endpoints {}
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> told]} continue
    if {[regexp {^  (\S+)$} $line -> endpoint]} { lappend endpoints $endpoint; continue }
    error "check_setup printed '$line'"
  }
  if {$told != [llength $endpoints] || !$clean != ($told > 0)} {
    error "check_setup told $told unconstrained endpoints and listed [llength $endpoints]"
  }

  # check_setup counts only clocked arrivals, so it also lists a register
  # input reached from a raw reset pin alone, which the SDC bounds with
  # set_max_delay. An endpoint that the timer times against any check or
  # path delay is constrained.
  set unbounded {}
  foreach endpoint $endpoints {
    set pin [get_pins -quiet $endpoint]
    if {![llength $pin]} { set pin [get_ports -quiet $endpoint] }
    if {[llength $pin] && [llength [find_timing_paths -to $pin -path_delay max]]} continue
    lappend unbounded $endpoint
  }
  return $unbounded
}

# Whether a register's clock comes from a clock gate, through the tree's
# buffers and inverters
proc register_gated {cell} {
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
  for {set depth 0} {$depth < 64 && [llength $clock_pin]} {incr depth} {
    set net [get_nets -quiet -of_objects $clock_pin]
    if {![llength $net]} { return 0 }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} { return 0 }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} { return 1 }
    if {![regexp {^(BUF|INV|CKINV)} $master]} { return 0 }
    set clock_pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return 0
}

# An endpoint counts as behind a clock gate when its own register is, or
# when every register that reaches it is.
proc behind_clock_gate {endpoint} {
  set object [get_pins -quiet $endpoint]
  if {[llength $object] && [register_gated [get_cells -of_objects $object]]} { return 1 }
  if {![llength $object]} { set object [get_ports -quiet $endpoint] }
  if {![llength $object]} { return 0 }
  set registers 0
  foreach start [get_fanin -to $object -startpoints_only -flat] {
    if {[catch {get_cells -of_objects $start} cell] || ![llength $cell]} { return 0 }
    if {![register_gated $cell]} { return 0 }
    incr registers
  }
  return [expr {$registers > 0}]
}

# SIDE SESSIONS
# A mode's constraints cannot be taken back out of a timer session, so idle
# and shift are each read in a session of their own, which the main one
# starts and reads back from the tagged lines of its log.
if {$mode ne ""} {
  load_layout
  set ::clock_tree_built 1
  set faults [read_constraints $mode]

  set_propagated_clock [all_clocks]
  set endpoints [unconstrained_endpoints]

  # With SE held at 1 the timer drops the clock gates' only arc for a rising
  # clock, so the registers behind them lose their clock in shift. Sign-off
  # times them; here they are counted apart, and only other endpoints fail.
  if {$mode eq "shift"} {
    set gated {}
    set others {}
    foreach endpoint $endpoints {
      if {[behind_clock_gate $endpoint]} { lappend gated $endpoint } else { lappend others $endpoint }
    }
    puts "mode $mode gated [llength $gated]"
    set endpoints $others
  }
  puts "mode $mode unmatched [llength $faults]"
  foreach fault $faults { puts "mode $mode fault $fault" }
  puts "mode $mode unconstrained [llength $endpoints]"
  foreach endpoint [lrange $endpoints 0 4] { puts "mode $mode endpoint $endpoint" }
  puts "mode $mode peak [peak_memory]"
  puts "mode $mode done"
  exit 0
}

# The pipe is opened for writing because Tcl refuses to read from a command
# whose output is redirected. Closing it waits for the session to end.
proc start_mode {mode} {
  global work
  set log $work/check_flow_$mode.log
  set limit [setting CHECK_MODE_TIMEOUT 900]
  set saved [array get ::env CHECK_*]
  set ::env(CHECK_MODE) $mode
  set ::env(CHECK_THREADS) 1
  set channel [open |[list timeout $limit openroad -exit -no_init -no_splash -threads 1 [info script] >& $log] w]
  unset ::env(CHECK_MODE)
  array set ::env $saved
  return [list $channel $log]
}

# Returns {unmatched faults unconstrained examples}.
proc finish_mode {mode channel log} {
  if {[catch {close $channel} message]} { puts "session for $mode: $message" }
  if {![file readable $log]} { error "the $mode session left no log" }
  set text [read [set file [open $log]]]
  close $file
  set unmatched ""
  set unconstrained ""
  set faults {}
  set examples {}
  set done 0
  foreach line [split $text \n] {
    if {![regexp "^mode $mode (\\S+) ?(.*)$" $line -> key value]} continue
    switch -- $key {
      unmatched     { set unmatched $value }
      fault         { lappend faults $value }
      unconstrained { set unconstrained $value }
      endpoint      { lappend examples $value }
      peak          { puts "session for $mode: peak memory $value" }
      gated         { puts "session for $mode: $value endpoints behind clock gates held open by SE, timed by sign-off" }
      done          { set done 1 }
    }
  }
  if {!$done || $unmatched eq "" || $unconstrained eq ""} {
    set last [lindex [lsearch -all -inline -not -exact [split $text \n] ""] end]
    error "the $mode session ended early ($log: $last)"
  }
  list $unmatched $faults $unconstrained $examples
}

# MAIN SESSION
set threads [setting CHECK_THREADS 4]
set sessions {}
foreach side $side_modes { dict set sessions $side [start_mode $side] }
set corners {slow SS fast FF}
set report_dir [setting CHECK_RUN_DIR build/flow/run]
set pending_file [setting CHECK_PENDING signoff/pending]

# The side sessions hold a thread each until they are collected. That is
# done as time_layout reads func, after extraction, so that the timer gets
# every thread.
proc collect_sessions {} {
  global sessions results threads
  if {[info exists results]} return
  set results {}
  dict for {side session} $sessions {
    if {[catch {finish_mode $side {*}$session} result]} { set result $result } else { set result [list ok $result] }
    dict set results $side $result
  }
  set_thread_count $threads
}
rename read_constraints read_constraints_here
proc read_constraints {mode} {
  collect_sessions
  read_constraints_here $mode
}

# An item is {ok count text details}, and one whose body fails could not run.
proc judge {name body} {
  if {[catch {uplevel 1 $body} result] == 1} {
    set result [list 0 - "could not run: $result" {}]
  }
  dict set ::items $name $result
}

run_check "flow gate" {
  load_layout
  set_thread_count [expr {max(1, $threads - [dict size $sessions])}]
  set block [ord::get_db_block]
  set top [$block getName]

  # MACROS AND CELLS
  judge "illegal placement" {
    set tech [ord::get_db_tech]
    set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
    set core [$block getCoreArea]
    set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
    set expected 0
    foreach {group pattern columns} $sram_groups { incr expected [expr {2 * $columns}] }
    set faults {}
    if {[llength $srams] != $expected} { lappend faults "[llength $srams] SRAMs, $expected expected" }
    for {set index 0} {$index < [llength $srams]} {incr index} {
      set inst [lindex $srams $index]
      set name [$inst getName]
      set box [$inst getBBox]
      if {![$inst isPlaced]} { lappend faults "$name is [$inst getPlacementStatus]" }
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name reaches outside the core"
      }
      foreach edge {xMin yMin xMax yMax} {
        if {[$box $edge] % $grid} { lappend faults "$name $edge off the [expr {$grid / double([$block getDefUnits])}] um grid" }
      }
      foreach other [lrange $srams $index+1 end] {
        set far [$other getBBox]
        if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
          lappend faults "$name overlaps [$other getName]"
        }
      }
    }
    utl::redirectStringBegin
    set placement_failed [catch {check_placement -verbose} message]
    set told [utl::redirectStringEnd]
    if {$placement_failed} {
      lappend faults "check_placement: $message"
      foreach line [split $told \n] { if {[string match {*DPL*} $line]} { lappend faults "  $line" } }
    }
    set count [llength [lsearch -all -not -glob $faults "  *"]]
    list [expr {![llength $faults]}] $count \
      "[llength $srams] SRAMs, check_placement [expr {$placement_failed ? "fails" : "clean"}]" $faults
  }

  # SUPPLY PINS
  # Fill brings the final layout to about 900,000 instances, so the pins on
  # each supply net are only counted against the masters' pins. The slow pass
  # that names the offenders runs only when the two disagree.
  judge "unconnected supply pins" {
    set supply {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} { dict set supply [$net getSigType] $net }
    }
    foreach kind {POWER GROUND} {
      if {![dict exists $supply $kind]} { error "the layout has no net of type $kind" }
    }
    set per_master {}
    set expected 0
    set instances 0
    set bare {}
    foreach inst [$block getInsts] {
      incr instances
      set master [$inst getMaster]
      if {![dict exists $per_master $master]} {
        set pins {}
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND}} { lappend pins [$mterm getSigType] }
        }
        dict set per_master $master [llength $pins]
        if {"POWER" ni $pins || "GROUND" ni $pins} { lappend bare [$master getName] }
      }
      incr expected [dict get $per_master $master]
    }
    set connected 0
    dict for {kind net} $supply {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq $kind} { incr connected }
      }
    }
    set faults [lmap master $bare { set master "$master has no power or no ground pin" }]
    if {$connected != $expected} {
      foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
          set kind [[$iterm getMTerm] getSigType]
          if {$kind ni {POWER GROUND}} continue
          set net [$iterm getNet]
          if {$net eq "NULL" || $net ne [dict get $supply $kind]} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
          }
        }
      }
    }
    set missing [expr {$expected - $connected}]
    list [expr {!$missing && ![llength $bare]}] $missing \
      "of $expected supply pins on $instances instances" $faults
  }

  # ROUTING
  judge "unrouted nets" {
    lassign [routed_nets] routed total bare
    list [expr {$routed == $total}] [expr {$total - $routed}] "of $total signal nets of two or more pins" \
      [lmap net [lrange $bare 0 9] { set net "no wiring on $net" }]
  }

  # ROUTER VIOLATIONS
  # Each violation takes three lines (type, sources and box), and any other
  # line stops the check.
  judge "router DRC violations" {
    set report $report_dir/6_final.drc.rpt
    if {![file readable $report]} { error "no report at $report" }
    set file [open $report]
    set lines [split [read -nonewline $file] \n]
    close $file
    set types {}
    set step 0
    set number 0
    foreach line $lines {
      incr number
      set expected [lindex {{^violation type: (.+)$} {^\s+srcs:} {^\s+bbox = \(.*\) - \(.*\) on Layer \S+$}} $step]
      if {![regexp $expected $line -> type]} { error "line $number of $report reads '$line'" }
      if {$step == 0} { dict incr types $type }
      set step [expr {($step + 1) % 3}]
    }
    if {$step} { error "$report ends inside a violation" }
    set total [tcl::mathop::+ 0 {*}[dict values $types]]
    list [expr {!$total}] $total "in $report" [lmap {type count} $types { set type "$count $type" }]
  }

  # TIMING
  set timed [expr {![catch time_layout timing_fault]}]
  collect_sessions

  judge "negative slack" {
    if {!$timed} { error $timing_fault }
    set figures {}
    set negative 0
    foreach corner [dict keys $corners] {
      foreach {check side} {setup max hold min} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
        if {abs($slack) > 1e20} { error "no $check path is timed at $corner" }
        if {$slack < 0} { incr negative }
        lappend figures [format "%s %s %+.1f ps" $check $corner $slack]
      }
    }
    set key $top:slack
    set text "func, extracted: [join $figures {, }]"
    set listed 0
    set file [open $pending_file]
    foreach row [split [read $file] \n] {
      set row_key [lindex [regexp -inline {^\S+} $row] 0]
      if {$row_key eq $key || [string match $key:* $row_key]} { set listed 1 }
    }
    close $file
    set details {}
    if {$negative && $listed} { lappend details "the miss is listed in $pending_file as $key" }
    if {!$negative && $listed} { lappend details "slack meets, but $pending_file still lists $key" }
    list [expr {!$negative || $listed}] $negative $text $details
  }

  # CONSTRAINTS
  judge "unconstrained endpoints" {
    if {!$timed} { error $timing_fault }
    set endpoints [unconstrained_endpoints]
    set counts [list "func [llength $endpoints]"]
    set details [lmap endpoint [lrange $endpoints 0 4] { set endpoint "func $endpoint" }]
    set total [llength $endpoints]
    dict for {side result} $results {
      if {[lindex $result 0] ne "ok"} { error $result }
      lassign [lindex $result 1] unmatched faults unconstrained examples
      lappend counts "$side $unconstrained"
      incr total $unconstrained
      foreach example $examples { lappend details "$side $example" }
    }
    list [expr {!$total}] $total "([join $counts {, }])" $details
  }

  judge "unmatched constraints" {
    if {![info exists ::constraint_faults(func)]} { error $timing_fault }
    set counts [list "func [llength $::constraint_faults(func)]"]
    set details [lmap fault $::constraint_faults(func) { set fault "func $fault" }]
    set total [llength $::constraint_faults(func)]
    dict for {side result} $results {
      if {[lindex $result 0] ne "ok"} { error $result }
      lassign [lindex $result 1] unmatched faults
      lappend counts "$side $unmatched"
      incr total $unmatched
      foreach fault $faults { lappend details "$side $fault" }
    }
    list [expr {!$total}] $total "([join $counts {, }])" $details
  }

  # OPENS
  # A driver whose extracted network misses a load is counted as an open.
  judge "unrouted nets" {
    lassign [dict get $::items "unrouted nets"] ok count text details
    if {!$timed} {
      lappend details "opens not counted, timing could not run: $timing_fault"
      return [list 0 $count $text $details]
    }
    with_output_to_variable told { report_parasitic_annotation -report_unannotated }
    set section ""
    set partial {}
    foreach line [split $told \n] {
      if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers\.$} $line -> number section]} {
        if {$section ne ""} { set opens $number }
      } elseif {[regexp {^ (\S+)$} $line -> driver]} {
        if {$section ne ""} { dict set partial $driver {} }
      } elseif {$section ne "" && [dict size $partial] && [regexp {^  (\S+)$} $line -> load]} {
        dict lappend partial $driver $load
      } elseif {$line ne ""} {
        error "report_parasitic_annotation printed '$line'"
      }
    }
    if {![info exists opens] || $opens != [dict size $partial]} {
      error "report_parasitic_annotation did not list its partially annotated drivers"
    }
    dict for {driver loads} $partial { lappend details "open from $driver to [join $loads {, }]" }
    list [expr {$ok && !$opens}] [expr {$count + $opens}] "$text, $opens opens" $details
  }

  # VERDICT
  set order {"unconstrained endpoints" "unmatched constraints" "illegal placement" "unconnected supply pins"
    "unrouted nets" "router DRC violations" "negative slack"}
  set failed {}
  foreach name $order {
    lassign [dict get $::items $name] ok count text details
    set status [expr {$ok ? "pass" : "FAIL"}]
    if {$name eq "negative slack" && $ok && $count} { set status "listed" }
    puts [format "%-6s %-24s %6s  %s" $status $name $count $text]
    foreach line [lrange $details 0 9] { puts "         $line" }
    if {[llength $details] > 10} { puts "         and [expr {[llength $details] - 10}] more" }
    if {!$ok} { lappend failed $name }
  }
  if {[llength $failed]} {
    list 0 "[llength $failed] of [llength $order] items fail: [join $failed {, }] ($layout)"
  } else {
    list 1 "all [llength $order] items pass ($layout)"
  }
}
