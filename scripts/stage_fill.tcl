source scripts/layout_check.tcl
source scripts/layout_figures.tcl

run_check "stage fill" {
  load_layout
  time_layout

  # STAGE MAP
  # Stage 4 runs from the banks' input latch through the read and the mode
  # mux into the coefficient register. It is the bank-read stage, which is
  # held to no fill.
  set stages {1 2 3 4 5 6 7}
  set excepted 4
  set min_fill [setting CHECK_MIN_FILL 476]

  # WORST PATH OF EACH STAGE
  set period [get_property [get_clocks clk] period]
  set worst [stage_worst]
  set missing {}
  set unknown {}
  set short {}
  foreach number [lsort -integer -unique [concat $stages [dict keys $worst]]] {
    if {![dict exists $worst $number]} {
      puts [format "stage %d  no timed endpoint" $number]
      lappend missing $number
      continue
    }
    lassign [dict get $worst $number] slack endpoint
    set used [expr {$period - $slack}]
    if {$number == $excepted} {
      set status "bank read, excepted"
    } elseif {$number ni $stages} {
      set status "not in the stage map"
      lappend unknown $number
    } elseif {$used < $min_fill} {
      set status "under $min_fill ps"
      lappend short $number
    } else {
      set status "ok"
    }
    puts [format "stage %d  worst slack %6.1f ps  uses %5.1f of %.0f ps (%3.0f%%)  %s  %s" \
      $number $slack $used $period [expr {100 * $used / $period}] $status $endpoint]
  }

  set held [lsearch -all -inline -not -exact $stages $excepted]
  set faults {}
  if {[llength $short]} { lappend faults "stage [join $short {, }] under $min_fill ps of the [format %.0f $period] ps period" }
  if {[llength $missing]} { lappend faults "no timed endpoint in stage [join $missing {, }]" }
  if {[llength $unknown]} { lappend faults "stage [join $unknown {, }] not in the stage map" }
  if {[llength $faults]} {
    list 0 [join $faults {, and }]
  } else {
    list 1 "stages [join $held {, }] each use at least $min_fill ps of the [format %.0f $period] ps period (stage $excepted excepted)"
  }
}
